source [file join [file dirname [info script]] setup.tcl]
read_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PINS OF RELEASE 1.1
# The chip top is built around the pins of release 1.1, so every signal pin
# goes exactly where that release has it. The pin placer of release 1.0
# followed the netlist's wiring and would move them for a new netlist.
set pin_list $::env(PIN_LIST)
set channel [open $pin_list]
set placed {}
set pin ""
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set pin [lindex $words 1]
      set use [lindex $words 3]
    }
    SHAPE {
      if {$use ne "SIGNAL" && $use ne "CLOCK"} {
        continue
      }
      if {[lsearch -exact $placed $pin] >= 0} {
        error "pins: $pin has more than one shape in $pin_list"
      }
      lassign [lrange $words 2 5] x1 y1 x2 y2
      place_pin -pin_name $pin -layer [lindex $words 1] \
        -location [list [expr {($x1 + $x2) / 2.0 / 1000}] [expr {($y1 + $y2) / 2.0 / 1000}]] \
        -pin_size [list [expr {($x2 - $x1) / 1000.0}] [expr {($y2 - $y1) / 1000.0}]]
      lappend placed $pin
    }
  }
}
close $channel

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: [llength $missing] ports are not in $pin_list: [lrange $missing 0 9]"
}
puts "pins: [llength $placed] pins placed from $pin_list"

write_db $out_dir/2_pins.odb
