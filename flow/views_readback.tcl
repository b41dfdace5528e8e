set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set sram_masters $::env(SRAM_MASTERS)
if {![llength $sram_masters]} {
  error "readback: SRAM_MASTERS names no SRAM master"
}

set_thread_count $::env(VIEW_THREADS)

# ONE CORNER
# The session loads a single corner, as the timing views were written.
set corner_views {
  slow {cells sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C}
  typ  {cells sg13g2_stdcell_typ_1p20V_25C   sram typ_1p20V_25C}
  fast {cells sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
  error "readback: unknown corner $corner"
}
set views [dict get $corner_views $corner]
read_liberty $platform_dir/lib/[dict get $views cells].lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_[dict get $views sram].lib
}
read_db $::env(VIEW_DB)
read_spef [file join $::env(VIEW_OUT) ilama_dpd_$corner.spef]

# CONSTRAINTS
# The copy without set_driving_cell is the one the timing views were written
# from, so every port switches with zero slew, the first index of each table.
set ::env(SDC_MODE) $mode
set ::env(SDC_GRADE) $::env(VIEW_GRADE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
puts [format "readback: grade %s, dac_clk period %.4f ns" $::env(VIEW_GRADE) [get_property [get_clocks dac_clk] period]]

# PORTS BY INTERFACE
set interfaces {
  dac  output {dac_data[0] dac_data[79]}
  adc  input  {adc_data[0] adc_data[63]}
  chip input  {chip_data[0] chip_valid}
  chip output {chip_ready}
  ahb  input  {haddr[0] hwdata[31]}
  ahb  output {hrdata[0]}
  scan input  {scan_in[0] scan_in[29]}
  scan output {scan_out[0] scan_out[29]}
}

# The tester clocks every port in shift. The scan ports are timed in shift
# only, because func and capture bound scan_in by set_max_delay alone.
switch $mode {
  func    { set clock_of {dac dac_clk adc adc_clk chip dac_clk ahb hclk} }
  capture { set clock_of {dac dac_clk adc adc_clk chip dac_clk ahb scan_clk} }
  shift   { set clock_of {dac scan_clk adc scan_clk chip scan_clk ahb scan_clk scan scan_clk} }
  default { error "readback: unknown mode $mode" }
}

proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "readback: no timed path for $args"
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc net_capacitance {port} {
  with_output_to_variable text {report_net -digits 6 $port}
  if {![regexp {Total capacitance:\s+(\S+)} $text -> value] || ![string is double -strict $value]} {
    error "readback: no total capacitance for $port: [string trim $text]"
  }
  return $value
}

# Every value is taken from the port's edge at time zero, as a Liberty arc
# counts it, so the port delays are set to zero on the interface clock and
# the uncertainty is taken out.
set_clock_uncertainty 0 [all_clocks]

set rows {}
proc add_row {interface port clock arc transition port_slew clock_slew load value pin} {
  lappend ::rows [join [list $::mode $::corner $interface $port $clock $arc $transition \
    [format %.6f $port_slew] [format %.6f $clock_slew] [format %.6f $load] [format %.6f $value] $pin] "\t"]
}

# CONSTRAINT ARCS
# Setup and hold keep the SDC's derates, which the model holds in its checks.
foreach {interface kind ports} $interfaces {
  if {$kind ne "input" || ![dict exists $clock_of $interface]} {
    continue
  }
  set clock [dict get $clock_of $interface]
  set period [get_property [get_clocks $clock] period]
  set late_slew [get_property [get_ports $clock] slew_max_rise]
  set early_slew [get_property [get_ports $clock] slew_min_rise]
  foreach port $ports {
    set_input_delay 0 -clock $clock [get_ports $port]
    foreach transition {rise fall} {
      set path [worst_path -${transition}_from [get_ports $port] -rise_to [get_clocks $clock] -path_delay max]
      add_row $interface $port $clock setup $transition [get_property [get_ports $port] slew_max_$transition] \
        $early_slew 0 [expr {$period - [get_property $path slack]}] [get_full_name [get_property $path endpoint]]
      set path [worst_path -${transition}_from [get_ports $port] -rise_to [get_clocks $clock] -path_delay min]
      add_row $interface $port $clock hold $transition [get_property [get_ports $port] slew_min_$transition] \
        $late_slew 0 [expr {-[get_property $path slack]}] [get_full_name [get_property $path endpoint]]
    }
  }
}

# DELAY ARCS
# The model's clock-to-output tables leave out the OCV derate, so these arcs
# are timed with the derate at 1. A top level has to derate them itself.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach {interface kind ports} $interfaces {
  if {$kind ne "output" || ![dict exists $clock_of $interface]} {
    continue
  }
  set clock [dict get $clock_of $interface]
  set period [get_property [get_clocks $clock] period]
  set late_slew [get_property [get_ports $clock] slew_max_rise]
  set early_slew [get_property [get_ports $clock] slew_min_rise]
  foreach port $ports {
    set_output_delay 0 -clock $clock [get_ports $port]
    set load [net_capacitance $port]
    foreach transition {rise fall} {
      set path [worst_path -rise_from [get_clocks $clock] -${transition}_to [get_ports $port] -path_delay max]
      add_row $interface $port $clock late $transition 0 $late_slew $load \
        [expr {$period - [get_property $path slack]}] [get_full_name [get_property $path startpoint]]
      set path [worst_path -rise_from [get_clocks $clock] -${transition}_to [get_ports $port] -path_delay min]
      add_row $interface $port $clock early $transition 0 $early_slew $load \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]
    }
  }
}

set channel [open $::env(READBACK_FILE).part w]
puts $channel [join {mode corner interface port clock arc transition port_slew clock_slew load sta pin} "\t"]
puts $channel [join $rows "\n"]
close $channel
file rename -force $::env(READBACK_FILE).part $::env(READBACK_FILE)
puts "readback: $mode $corner at $::env(VIEW_GRADE) MHz, [llength $rows] arcs timed"
