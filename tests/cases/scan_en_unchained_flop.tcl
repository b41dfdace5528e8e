# usage: UNCHAINED_ODB=DB UNCHAINED_CHAINS=CHAIN_FILE UNCHAINED_DIR=WORK_DIR, in a layout session
set odb $::env(UNCHAINED_ODB)
set chains $::env(UNCHAINED_CHAINS)
set work_dir $::env(UNCHAINED_DIR)
set chain 0
set position 1
set sram_masters $::env(SRAM_MASTERS)
if {![llength $sram_masters]} {
  error "unchained_flop: SRAM_MASTERS names no SRAM master"
}
file mkdir $work_dir

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $::env(SRAM_DIR)/lib/${master}_slow_1p08V_125C.lib
}
read_db $odb
set block [ord::get_db_block]

# The copy rewires cells of the planned scan_en tree, which the layout keeps
# dont_touch.
foreach inst [$block getInsts] {
  if {[string match scan_en_tree_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[string match scan_en_tree_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# CHAIN
set entries {}
set handle [open $chains]
foreach line [split [read $handle] "\n"] {
  if {[string match #* $line] || [llength $line] != 4 || [lindex $line 0] != $chain} {
    continue
  }
  lappend entries [list [lindex $line 1] [lindex $line 3]]
}
close $handle
set names {}
foreach entry [lsort -integer -index 0 $entries] {
  lappend names [lindex $entry 1]
}
if {[llength $names] < $position + 2} {
  error "unchained_flop: chain $chain holds [llength $names] flops"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "unchained_flop: no instance $name"
  }
  return $inst
}
set flop [find_inst [lindex $names $position]]
set after [find_inst [lindex $names [expr {$position + 1}]]]

# TIE NET
# The spares' ties are under dont_touch, so the net of another tie is taken.
set tie_net ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tielo" && ![[[$inst findITerm L_LO] getNet] isDoNotTouch]} {
    set tie_net [[$inst findITerm L_LO] getNet]
    break
  }
}
if {$tie_net eq ""} {
  error "unchained_flop: no sg13g2_tielo outside the spares in $odb"
}

# UNCHAIN
# The flop's successor takes its scan data, and its own scan input and
# enable are tied low as on a spare flop. Its clock and output stay
# functional, so neither copy may be exempted, the renamed one included.
# The touched nets are routed again, because a pin left on the metal of its
# old net would stop the extraction.
set scan_data [[$flop findITerm SCD] getNet]
set touched [list $scan_data $tie_net [[$flop findITerm Q] getNet] [[$flop findITerm SCE] getNet]]
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect $scan_data
foreach pin {SCD SCE} {
  [$flop findITerm $pin] disconnect
  [$flop findITerm $pin] connect $tie_net
}
foreach net $touched {
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc [file join $work_dir route_drc.rpt]

proc write_copy {case inst} {
  write_db [file join $::work_dir $case.odb]
  set handle [open [file join $::work_dir $case.flop] w]
  puts $handle [string map {\\ {}} [$inst getName]]
  close $handle
  puts "unchained_flop: $case.odb with [$inst getName] out of chain $::chain"
}
write_copy unchained $flop

set spare_name spare_[regsub -all {[^A-Za-z0-9_]} [$flop getName] _]
$flop rename $spare_name
write_copy renamed $flop
