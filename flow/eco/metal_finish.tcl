source [file join [file dirname [info script]] common.tcl]

read_libraries {slow fast}
read_db $eco_dir/3_route.odb
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# CHECKS
# Fill and every other cell stay as in the start database, so no fill is
# placed again.
set start [start_instances]
if {[llength [$block getInsts]] != [dict size $start]} {
  error "eco finish: the number of cells changed"
}
check_placement -verbose
set antennas [check_antennas]
if {$antennas > 0} {
  error "eco finish: $antennas antenna violations"
}
detailed_route -check_only -output_drc $eco_dir/4_finish_drc.rpt
report_design_area

# OUTPUTS
write_db $eco_dir/4_finish.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/4_finish.spef
read_spef -corner slow $eco_dir/4_finish.spef
read_spef -corner fast $eco_dir/4_finish.spef
report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 1 -digits 3
  report_checks -path_delay min -corner $corner -group_path_count 1 -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Paths through the patch
foreach name [plan_field touched] {
  if {[string match spare_*_tie_* $name]} {
    continue
  }
  foreach corner {slow fast} {
    report_checks -through [get_nets $name] -path_delay max -corner $corner -digits 3 -format end
    report_checks -through [get_nets $name] -path_delay min -corner $corner -digits 3 -format end
  }
}
