source [file join [file dirname [info script]] common.tcl]

# METAL-ONLY CHECK BEFORE ROUTING
# No repair may run, since repairs add and resize cells. The patched nets get
# new global routes, and every mode is timed on global-route parasitics at the
# slow and fast corners. Any slew, capacitance, fanout, setup or hold
# violation fails the stage; a net over a limit is split by a spare buffer in
# the plan instead.
read_libraries {slow fast}
read_db $eco_dir/1_patch.odb
set ::env(SDC_MODE) $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -start_incremental
foreach name [plan_field touched] {
  mark_edited $block $name
}
global_route -end_incremental
estimate_parasitics -global_routing

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]

# Paths through the patch
foreach name [plan_field touched] {
  if {[string match spare_*_tie_* $name]} {
    continue
  }
  report_checks -through [get_nets $name] -path_delay max -digits 3 -format end
  report_checks -through [get_nets $name] -path_delay min -digits 3 -format end
}

puts "eco check $::env(CHECK_MODE): setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, $limits limit violations"
if {$setup < 0 || $hold < 0 || $limits > 0} {
  error "eco check $::env(CHECK_MODE): the patched design breaks a limit or a slack before routing"
}
