source [file join [file dirname [info script]] common.tcl]

read_libraries {slow fast}

# MODES
# func repairs the new cells' limits, setup and hold; capture and shift then
# repair the hold of their own paths, as in the release flow.
set mode $::env(REPAIR_MODE)
if {$mode eq "func"} {
  read_db $eco_dir/1_patch.odb
} else {
  read_db $eco_dir/2_repair.odb
}
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# FROZEN CELLS AND NETS
# Start cells and the nets they drive are dont_touch. Only the nets that new
# cells drive and the nets that the patch loads beyond the fanout limit are
# open to repair.
set start [start_instances]
set open_nets {}
foreach inst [new_instances $block] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set open_nets [$net getName] 1
    }
  }
}
foreach name [plan_field full] {
  dict set open_nets $name 1
}
set frozen_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    lappend frozen_cells [$inst getName]
  }
}
set frozen_nets {}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]]} {
    lappend frozen_nets [$net getName]
  }
}
set_dont_touch [get_cells $frozen_cells]
set_dont_touch [get_nets $frozen_nets]
puts "eco: [llength $frozen_cells] cells and [llength $frozen_nets] nets frozen, [dict size $open_nets] nets open"

# REPAIR
lock_start_cells $block
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if {$mode eq "func"} {
  repair_design
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -skip_cell_moves
  }
}
repair_timing -hold -hold_margin 0.1 -skip_cell_moves
detailed_placement
unlock_start_cells
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

unset_dont_touch [get_cells $frozen_cells]
unset_dont_touch [get_nets $frozen_nets]
write_db $eco_dir/2_repair.odb
