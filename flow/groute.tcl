set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set out_dir $::env(PNR_OUT)
set_thread_count $::env(PNR_THREADS)

# CORNERS
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $::env(SRAM_MASTERS) {
  read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# MODES
# As after the tree, func repairs setup and hold on the global routes, and
# capture and shift then repair the hold of their own paths.
set mode $::env(REPAIR_MODE)
if {$mode eq "func"} {
  read_db $out_dir/9_cts_repair.odb
} else {
  read_db $out_dir/10_groute.odb
}
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# LAYERS
# Metal1 is left to the cells' pins. Clocks stay off the crowded Metal2, and
# the trunks take Metal4 and Metal5 by their lower resistance. The lower
# layers keep more room in reserve, because detailed routing slows down most
# where Metal2 is full.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL ROUTE
if {$mode eq "func"} {
  global_route -congestion_report_file $out_dir/congestion.rpt -critical_nets_percentage 10 -verbose
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# REPAIR ON GLOBAL ROUTES
# The routes are updated in one incremental session around the repairs and
# their legalization.
global_route -start_incremental
if {$mode eq "func"} {
  # Electrical repair runs only when a limit is broken. On clean routes it
  # still gives some 300 nets of seven or eight loads behind a size-1 driver
  # a buffer each, for sharper edges that no limit asks for.
  set broken [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
  puts "groute: $broken slew, capacitance and fanout violations on the global routes"
  if {$broken} {
    repair_design
  }
  # Setup repair runs only on a miss of its margin. On met routes its finish
  # still put 588 buffers on paths with 0.2 ns to spare, for 3 ps.
  if {[worst_slack -max] < 0.02} {
    repair_timing -setup -setup_margin 0.02
  }
}
# The DAC port nets and their buffers are left alone in shift, where the
# tester's strobe gives them little hold slack of their own. Padding them
# there would come out of the func budget of the DAC bus.
set dac_port_buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports dac_data*]] -filter "direction == output"]]
set dac_port_nets [get_nets -of_objects [get_pins -of_objects $dac_port_buffers]]
if {$mode eq "shift"} {
  set_dont_touch $dac_port_nets
  set_dont_touch $dac_port_buffers
}
repair_timing -hold -hold_margin 0.1
if {$mode eq "shift"} {
  unset_dont_touch $dac_port_nets
  unset_dont_touch $dac_port_buffers
}
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair_$mode.rpt

# ANTENNAS
# A ratio margin keeps the detailed routes, which differ from the guides,
# under the limit. The last mode's pass repairs them once all cells stand.
if {$mode eq "shift"} {
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/congestion_antenna.rpt
}
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
source [file join [file dirname [info script]] fanout_trees.tcl]
check_fanout_trees

write_db $out_dir/10_groute.odb
