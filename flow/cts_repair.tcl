set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set out_dir $::env(PNR_OUT)
set_thread_count $::env(PNR_THREADS)

# CORNERS
# Setup is repaired at the slow corner and hold at both, so each corner gets
# its own libraries here rather than the slow set of the earlier stages.
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $::env(SRAM_MASTERS) {
  read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# MODES
# One session repairs one mode, so the constraints are read as sign-off reads
# them. Every pass repairs hold. Setup is repaired in func and in capture,
# where the reset bypass reaches every flop through the reset tree.
set mode $::env(REPAIR_MODE)
if {$mode eq "func"} {
  read_db $out_dir/8_cts.odb
} else {
  read_db $out_dir/9_cts_repair.odb
}

# PORT BUFFERS
# Every port that switches in some mode gets a buffer. They are put in before
# the constraints are read, because the case analysis of func holds the scan
# outputs still and the buffering would leave them out.
if {$mode eq "func"} {
  buffer_ports
}

# PORT BUDGETS
# The port delays count from the mean clock arrival, which is only known once
# the tree stands, so the constraints are read again with the tree built.
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ELECTRICAL
# The tree adds nets that the earlier repair did not see, such as the
# branches of scan_en at new flop positions.
if {$mode eq "func"} {
  repair_design
}

# SETUP AND HOLD
# SRAM inputs need hold delay of almost a nanosecond at the slow corner, and a
# margin of 0.1 ns keeps it after extraction. In capture the scan inputs still
# reach the scan data pins of dac_clk and adc_clk flops 16 ns into an 8 ns
# cycle, which no repair can meet.
# Setup repair sizes no cell down. Sizing down for area in func left weak
# drivers on the reset paths that only capture times (dac_rst_n to the
# template bank addresses, 0.7 ns short), so that capture then resized some
# 2,000 cells, and on nets that the repair on global routes split again.
# Capture shares the func logic and is repaired only when it misses the
# margin. On a clean design the repair still moves cells off the sagging
# rails, which stretched SRAM output nets past their 64 fF limit.
set setup_margin 0.05
if {$mode eq "func" || ($mode eq "capture" && [worst_slack -max] < $setup_margin)} {
  repair_timing -setup -setup_margin $setup_margin -skip_size_down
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

# LEGALIZE
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $out_dir/9_cts_repair.odb
