# MODE
# Sign-off names the mode in SIGNOFF_MODE. Synthesis and the layout flow set SDC_MODE, or get func.
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift capture}} {
  error "constraints: unknown mode '$sdc_mode'"
}
set test_mode_value [expr {$sdc_mode ne "func"}]

# SPEED GRADE
# One file serves both grades of the specification (Clocks).
# Sign-off names the grade in SDC_GRADE among its variables; synthesis and the
# layout flow export it. Without it the constraints take the 124.8 MHz grade.
# dac_clk and adc_clk take the grade's period, and the DAC output delay is 65%
# of it, as the specification states it (5.2 and 4.96 ns). The ADC, chip port,
# AHB and tester delays are absolute and the same in both grades.
set sdc_grade 124.8
if {[info exists ::env(SDC_GRADE)]} {
  set sdc_grade $::env(SDC_GRADE)
}
switch -- $sdc_grade {
  124.8   { set sample_period 8.0128; set dac_output_max 5.2 }
  131.04  { set sample_period 7.6312; set dac_output_max 4.96 }
  default { error "constraints: unknown speed grade '$sdc_grade' (124.8 or 131.04)" }
}

# CLOCKS
create_clock -name dac_clk -period $sample_period [get_ports dac_clk]
create_clock -name adc_clk -period $sample_period [get_ports adc_clk]
if {$test_mode_value} {
  create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
} else {
  create_clock -name hclk -period 20.0 [get_ports hclk]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.24 [get_clocks {dac_clk adc_clk}]
if {$test_mode_value} {
  set_clock_uncertainty -setup 0.24 [get_clocks scan_clk]
} else {
  set_clock_uncertainty -setup 0.6 [get_clocks hclk]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST INPUTS
# Both test inputs are fixed in every mode. They select the controllers' clock muxes, the hclk test mux and the reset bypass.
switch $sdc_mode {
  func    { set scan_en_value 0 }
  shift   { set scan_en_value 1 }
  capture { set scan_en_value 0 }
}
set_case_analysis $test_mode_value [get_ports test_mode]
set_case_analysis $scan_en_value [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT GROUPS
set chip_inputs [get_ports {chip_valid chip_data* chip_set chip_pre chip_last}]
set chip_outputs [get_ports chip_ready]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set reset_inputs [get_ports {dac_rst_n adc_rst_n}]
set test_inputs [get_ports {test_mode scan_en}]

proc port_delays {direction reference min max ports} {
  set_${direction}_delay {*}$reference -max $max $ports
  set_${direction}_delay {*}$reference -min $min $ports
}

source /opt/signoff/sdc.tcl

# DAC AND ADC BUSES
# The DAC retimes and the ADC launches on the clock at this block's pins.
if {$sdc_mode ne "shift"} {
  port_delays output {-clock dac_clk} -0.5 $dac_output_max [get_ports dac_data*]
  port_delays input {-clock adc_clk} 1.0 3.6 [get_ports adc_data*]
}

# CHIP PORT
if {$sdc_mode ne "shift"} {
  set dac_outside [at_mean_arrival dac_clk]
  port_delays input $dac_outside 0.0 3.2 $chip_inputs
  port_delays output $dac_outside 0.0 3.2 $chip_outputs
}

# AHB PORT
# hresetn is released on hclk, so its delay times recovery and removal at the hclk flops.
if {$sdc_mode eq "func"} {
  set hclk_outside [at_mean_arrival hclk]
  port_delays input $hclk_outside 0.0 10.0 $ahb_inputs
  port_delays output $hclk_outside 0.0 10.0 $ahb_outputs
}

# SCAN INPUTS IN FUNC
# The tester holds scan_in still in func, and scan_en=0 deselects the scan data pins but leaves their arcs, so the chain inputs
# only need a bound. The input delay on dac_clk makes the first scan data pins constrained endpoints; the bound then applies. Before the chains are stitched scan_in drives nothing and needs no constraint.
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]
if {$sdc_mode eq "func" && [llength $scan_loads]} {
  port_delays input {-clock dac_clk} 0.0 0.0 [get_ports scan_in*]
  set_max_delay $sample_period -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
}

# DOMAIN RESETS IN FUNC
# dac_rst_n and adc_rst_n are asserted at any time and released through their synchronizers, so only a bound applies.
if {$sdc_mode eq "func"} {
  set_max_delay $sample_period -ignore_clock_latency -from $reset_inputs
  set_false_path -hold -from $reset_inputs
}

# TESTER PORTS
# The tester drives and strobes the scan ports against the scan_clk pin, and every other port on scan_clk.
if {$test_mode_value} {
  port_delays input {-clock scan_clk} 0.0 16.0 [get_ports scan_in*]
  port_delays output {-clock scan_clk} 0.0 16.0 [get_ports scan_out*]

  set scan_outside [at_mean_arrival scan_clk]
  port_delays input $scan_outside 0.0 16.0 $ahb_inputs
  port_delays output $scan_outside 0.0 16.0 $ahb_outputs
  port_delays input $scan_outside 0.0 16.0 $reset_inputs
  port_delays input $scan_outside 0.0 16.0 $test_inputs
  if {$sdc_mode eq "shift"} {
    port_delays input $scan_outside 0.0 16.0 [concat $chip_inputs [get_ports adc_data*]]
    port_delays output $scan_outside 0.0 16.0 [concat $chip_outputs [get_ports dac_data*]]
  }
}

# DOMAIN RESETS IN CAPTURE
# Test mode bypasses the reset synchronizers, so the tester's resets reach dac_clk and adc_clk flops whose pulses are not aligned
# to scan_clk. The tester changes them up to 16 ns after its edge, and they must settle within one dac_clk period after that.
if {$sdc_mode eq "capture"} {
  set_max_delay [expr {16.0 + $sample_period}] -ignore_clock_latency -from $reset_inputs
  set_false_path -hold -from $reset_inputs
}

# SCAN INPUTS IN CAPTURE
# scan_en=0 deselects the scan data pins in capture as in func, and the tester changes scan_in up to 16 ns after its edge, so
# the chain inputs need only settle within one dac_clk period after that.
if {$sdc_mode eq "capture" && [llength $scan_loads]} {
  set_max_delay [expr {16.0 + $sample_period}] -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
}

# HCLK AND DAC_CLK CROSSINGS
# The AHB access crosses on a two-flop synchronizer each way, with address, data and response held, so its paths only need a bound.
# In capture the hclk flops run on scan_clk, which takes the place of hclk.
if {$sdc_mode ne "shift"} {
  set ahb_clock [expr {$sdc_mode eq "func" ? "hclk" : "scan_clk"}]
  set_max_delay $sample_period -ignore_clock_latency -from [get_clocks $ahb_clock] -to [get_clocks dac_clk]
  set_false_path -hold -from [get_clocks $ahb_clock] -to [get_clocks dac_clk]
  set_max_delay $sample_period -ignore_clock_latency -from [get_clocks dac_clk] -to [get_clocks $ahb_clock]
  set_false_path -hold -from [get_clocks dac_clk] -to [get_clocks $ahb_clock]
}

# DAC_CLK AND ADC_CLK CROSSINGS
# The capture request, its completion and the in-reset flags cross on two-flop synchronizers.
if {$sdc_mode ne "shift"} {
  set_max_delay $sample_period -ignore_clock_latency -from [get_clocks dac_clk] -to [get_clocks adc_clk]
  set_false_path -hold -from [get_clocks dac_clk] -to [get_clocks adc_clk]
  set_max_delay $sample_period -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks dac_clk]
  set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks dac_clk]
}
