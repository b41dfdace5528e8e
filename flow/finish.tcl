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

read_db $out_dir/11_droute.odb
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl

# FILL
# Plain fill cells only, because the decap cells break the kit's Metal1 rule
# M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# CHECKS
check_antennas
detailed_route -check_only -output_drc $out_dir/12_finish_drc.rpt
report_design_area

# OUTPUTS
# Extraction drops the router's patches, so the layout is written first.
write_db $out_dir/12_finish.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# TIMING
# Extracted wires reach the timer only through a SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/12_finish.spef
read_spef -corner slow $out_dir/12_finish.spef
read_spef -corner fast $out_dir/12_finish.spef
report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 1 -digits 3
  report_checks -path_delay min -corner $corner -group_path_count 1 -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
