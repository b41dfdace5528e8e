# usage: SPARES_ODB=DB SPARES_BAD_DIR=WORK_DIR, in a layout session
# Each case leaves NAME.used (the used list), NAME.expect (the problem that
# the spare check must name) and, where it changes the database, NAME.odb.
set odb $::env(SPARES_ODB)
set work_dir $::env(SPARES_BAD_DIR)
file mkdir $work_dir
read_db $odb
set block [ord::get_db_block]

proc write_case {name used expect} {
  set channel [open [file join $::work_dir $name.used] w]
  puts -nonewline $channel $used
  close $channel
  set channel [open [file join $::work_dir $name.expect] w]
  puts $channel $expect
  close $channel
  puts "spares_untied: $name: $expect"
}

proc find {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    error "spares_untied: no [string tolower $kind] $name in $::odb"
  }
  return $object
}

# The first two clusters by name
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_tie_hi$} [$inst getName] -> prefix]} {
    lappend clusters $prefix
  }
}
set clusters [lsort -dictionary $clusters]
if {[llength $clusters] < 2} {
  error "spares_untied: fewer than two spare clusters in $odb"
}
lassign $clusters first second

# UNUSED SPARE WITHOUT DONT_TOUCH
set mux [find Inst ${first}_mux2]
$mux setDoNotTouch 0
write_db [file join $work_dir untouched_spare.odb]
$mux setDoNotTouch 1
write_case untouched_spare "" "unused spare ${first}_mux2 is not dont_touch"

# TIE NET WITHOUT DONT_TOUCH
set tie_net [find Net ${second}_tie_lo_1_net]
$tie_net setDoNotTouch 0
write_db [file join $work_dir untouched_tie_net.odb]
$tie_net setDoNotTouch 1
write_case untouched_tie_net "" "tie net ${second}_tie_lo_1_net is not dont_touch"

# SELECT MOVED TO THE OTHER LOW TIE
# The mux select still sees a logic 0, so only the pin-to-tie map tells
# this copy from the placed one. The flags are cleared for the rewiring
# only, because dont_touch objects cannot be reconnected.
set low_0 [find Net ${second}_tie_lo_0_net]
set low_1 [find Net ${second}_tie_lo_1_net]
set select [[find Inst ${second}_mux2] findITerm S]
foreach object [list [find Inst ${second}_mux2] $low_0 $low_1] {
  $object setDoNotTouch 0
}
$select disconnect
$select connect $low_0
foreach object [list [find Inst ${second}_mux2] $low_0 $low_1] {
  $object setDoNotTouch 1
}
write_db [file join $work_dir moved_input.odb]
write_case moved_input "" \
  "unused spare ${second}_mux2 has its input S on ${second}_tie_lo_0_net, expected on ${second}_tie_lo_1_net"

# SPARE LISTED AS USED WITHOUT A LOAD
# The database is left as it is, so the case has no copy.
write_case used_unconnected "${first}_inv\n" "used spare ${first}_inv drives nothing on Y"
