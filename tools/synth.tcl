set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]
set top ilama_dpd
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
file mkdir $out_dir

# LIBRARIES
# The cells come first because the first library sets the units.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $::env(SRAM_MASTERS) {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $::env(SRAM_MASTERS) {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}

# CELLS
# Scan flops are swapped in after the floorplan, and lgcp_1 is barred so that inferred gates take slgcp_1 like the RTL's own.
# The AOI22 is barred because the kit has it only inverted: each select of two AND terms took an AOI22 and an inverter
# behind it, 1,065 inverters in release 4.2's base, 721 of them the hold multiplexers of registers with an enable
# (run record buffers_01). A two-input multiplexer, or other gates, build these selects without the inverter.
set_dont_use {
  sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold
  sg13g2_dlygate4sd* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdf* sg13g2_a22oi_1
}
unset_dont_use sg13g2_slgcp_1
set_thread_count $threads

# REGISTERS AND CLOCK GATES
# Registers keep their names and polarity so that the sign-off RTL check and the equivalence proof can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

# HIERARCHY
# Units stay apart in the netlist's names only, so that cells can be counted by unit.
set units {
  dpd_tx dpd_ref_buf dpd_cap_wr dpd_cap_rd dpd_seq dpd_lms dpd_mask
  dpd_rec dpd_regs dpd_ahb dpd_occ dpd_clk_mux
}
set present {}
foreach source $sources {
  set channel [open $source]
  set text [read $channel]
  close $channel
  foreach unit $units {
    if {[regexp "(^|\n)\\s*module\\s+$unit\\M" $text]} {
      lappend present $unit
    }
  }
}
if {[llength $present]} {
  set_keep_hierarchy {*}$present
}

# DESIGN
# The design file's defines select the derivative.
set define_options {}
foreach define $::env(SYNTH_DEFINES) {
  lappend define_options -define $define
}
read_rtl -top $top {*}$define_options {*}$sources
set ::env(SDC_MODE) func
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# RESULTS
write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_cell_usage -flat > $out_dir/cell_usage_flat.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/cell_counts.txt
