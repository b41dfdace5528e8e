set platform_dir $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] .. flow spef_scale.tcl]
set sram_dir $::env(SRAM_DIR)
set sram_masters $::env(SRAM_MASTERS)
if {![llength $sram_masters]} {
  error "scan_en_windows: SRAM_MASTERS names no SRAM master"
}
set work_dir $::env(SCAN_EN_WORK)
set odb $::env(SCAN_EN_ODB)
file mkdir $work_dir

# SLOW CORNER
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_db $odb
set block [ord::get_db_block]

# SCAN_EN TREE
# The walk follows buffers and inverters from the port. The database escapes
# the brackets in instance names and the timer does not, so names are kept in
# the timer's form.
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  error "scan_en_windows: $odb has no port scan_en"
}
set front [list [$port getNet]]
set tree_nets {}
set tree_drivers {scan_en}
set tree_loads {}
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  if {[dict exists $tree_nets [$net getName]]} {
    continue
  }
  dict set tree_nets [$net getName] $net
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set inst_name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      dict set tree_loads $inst_name/[[$term getMTerm] getName] $master
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend front [$output getNet]
        lappend tree_drivers $inst_name/[[$output getMTerm] getName]
      }
    }
  }
}

# Routed layout only
set unrouted {}
dict for {name net} $tree_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "scan_en_windows: $odb is not routed: [llength $unrouted] of [dict size $tree_nets]\
    nets of the scan_en tree have no wires, such as [lrange $unrouted 0 4]"
}

# EXTRACTION
# The platform has one set of rules, so the slow corner scales the extracted
# capacitance by 1.12 in the SPEF header.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set extracted [file join $work_dir extracted.spef]
set spef [file join $work_dir slow.spef]
write_spef $extracted
write_scaled_spef $extracted $spef 1.12
file delete $extracted
read_spef $spef

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text]} {
  error "scan_en_windows: no count of unannotated drivers in the annotation report"
}
set bare {}
foreach line [split $text "\n"] {
  if {[lsearch -exact $tree_drivers [string trim $line]] >= 0} {
    lappend bare [string trim $line]
  }
}
if {[llength $bare]} {
  error "scan_en_windows: [llength $bare] drivers of the scan_en tree have no parasitics, such as [lrange $bare 0 4]"
}

# CONSTRAINTS
# The func mode gives the clocks, derates and input drive. scan_en is freed
# and launched at time 0 on a virtual clock, which only gives each sink its
# setup check. The timer warns that this clock shares no period with hclk,
# which leaves the arrivals and setup times used here unchanged.
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SCAN_EN_SDC)
set period [get_property [get_clocks dac_clk] period]
if {$period != [get_property [get_clocks adc_clk] period]} {
  error "scan_en_windows: dac_clk and adc_clk periods differ"
}
unset_case_analysis [get_ports scan_en]
create_clock -name scan_en_launch -period $period
set_input_delay 0.0 -clock scan_en_launch [get_ports scan_en]

# Bad input
if {[info exists ::env(SCAN_EN_PORT_LOAD)] && $::env(SCAN_EN_PORT_LOAD) > 0} {
  puts "scan_en_windows: $::env(SCAN_EN_PORT_LOAD) pF added on the port scan_en"
  set_load -pin_load $::env(SCAN_EN_PORT_LOAD) [get_ports scan_en]
}

# SINKS
# Every scan flop and every clock gate but the controllers' own two must take
# scan_en. Those two have their test enable tied low.
set classes {scan_flop clock_gate mux}
set sinks {scan_flop {} clock_gate {} mux {}}
set tied_gates {}

# A spare flop is outside every chain, with its clock tied low and its scan
# enable tied, so it is no sink. The name alone does not exempt a flop.
proc tie_driven {iterm masters} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [expr {[[[$other getInst] getMaster] getName] in $masters}]
    }
  }
  return 0
}

proc spare_flop {name} {
  if {![string match spare_* $name]} {
    return 0
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  set output [[$inst findITerm Q] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
    return 0
  }
  return [expr {[tie_driven [$inst findITerm CLK] sg13g2_tielo]
    && [tie_driven [$inst findITerm SCE] {sg13g2_tielo sg13g2_tiehi}]}]
}

set spare_flops {}
foreach pin [get_pins -quiet */SCE] {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {[string match sg13g2_sdf* $ref] && [spare_flop [get_full_name $cell]]} {
    lappend spare_flops [get_full_name $cell]
  } elseif {[string match sg13g2_sdf* $ref]} {
    dict lappend sinks scan_flop $pin
  } elseif {[string match sg13g2_slgcp_* $ref]} {
    if {[dict exists $tree_loads [get_full_name $pin]]} {
      dict lappend sinks clock_gate $pin
    } else {
      lappend tied_gates [get_full_name $cell]
    }
  }
}
if {[lsort $tied_gates] ne {u_adc_occ.u_gate.u_cell u_dac_occ.u_gate.u_cell}} {
  error "scan_en_windows: clock gates off the scan_en tree: $tied_gates"
}
foreach name {u_dac_occ.u_mux/S u_adc_occ.u_mux/S} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "scan_en_windows: no pin $name"
  }
  dict lappend sinks mux $pin
}
foreach class $classes {
  if {![llength [dict get $sinks $class]]} {
    error "scan_en_windows: no sinks of class $class"
  }
}

# Other loads of the tree
foreach pin [concat {*}[dict values $sinks]] {
  set name [get_full_name $pin]
  if {![dict exists $tree_loads $name]} {
    error "scan_en_windows: $name is not driven by the scan_en tree"
  }
  dict unset tree_loads $name
}
set other_loads {}
dict for {name master} $tree_loads {
  dict incr other_loads $master/[lindex [split $name /] end]
}

proc in_ns {seconds what} {
  if {![string is double -strict $seconds]} {
    error "scan_en_windows: no figure for $what ('$seconds')"
  }
  return [expr {$seconds * 1e9}]
}

# ARRIVAL AND SETUP
# Each sink is held to the later of its two transitions, arrival plus setup,
# in both windows. Flops and gates take the setup of their check against
# their clock. The mux select has no check.
set found {}
set test_pins [concat [dict get $sinks scan_flop] [dict get $sinks clock_gate]]
foreach transition {rise fall} {
  set ends [find_timing_paths -from [get_ports scan_en] -${transition}_to $test_pins -path_delay max \
    -group_path_count [expr {[llength $test_pins] + 1}] -endpoint_path_count 1]
  foreach end $ends {
    set name [get_full_name [$end pin]]
    if {![$end is_check] || [get_full_name [get_property $end startpoint]] ne "scan_en"} {
      error "scan_en_windows: the path to $name is not a setup check from scan_en"
    }
    set arrival [in_ns [[$end path] arrival] "the arrival at $name"]
    set setup [in_ns [$end margin] "the setup of $name"]
    dict set found $name $transition [list $arrival $setup]
  }
}
foreach pin [dict get $sinks mux] {
  set name [get_full_name $pin]
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
    if {$path eq "NULL"} {
      error "scan_en_windows: no $transition arrival at $name"
    }
    dict set found $name $transition [list [in_ns [$path arrival] "the arrival at $name"] 0.0]
  }
}

set worst {}
foreach class $classes {
  set late {}
  foreach pin [dict get $sinks $class] {
    set name [get_full_name $pin]
    foreach transition {rise fall} {
      if {![dict exists $found $name $transition]} {
        error "scan_en_windows: no $transition path from scan_en to $name"
      }
      lassign [dict get $found $name $transition] arrival setup
      if {$late eq "" || $arrival + $setup > [lindex $late 0] + [lindex $late 1]} {
        set late [list $arrival $setup $name]
      }
    }
  }
  dict set worst $class $late
}

# WINDOWS
# Fall: the controller's first synchronizer flop samples scan_en on the raw
# functional clock. Its second flop and first_pulse follow on the next two
# edges, and the gate passes the edge after that, so the launch edge comes
# three periods after the first edge that samples scan_en low. That edge is
# taken to reach the flop at the fall itself, which leaves out the delay of
# scan_en to the flop and covers a change inside its aperture that resolves
# low. The edge left the clock pin one synchronizer clock latency earlier, and
# the window is shortened by that latency. The launch edge's own latency to
# each sink is left out, which only adds margin.
set sync_latency 0.0
foreach controller {u_dac_occ u_adc_occ} {
  set pin [get_pins -quiet $controller.u_scan_en_sync.stage1*/CLK]
  if {[llength $pin] != 1} {
    error "scan_en_windows: no single first synchronizer flop in $controller"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "scan_en_windows: no clock arrival at [get_full_name $pin]"
  }
  set latency [in_ns [$path arrival] "the clock arrival at [get_full_name $pin]"]
  set sync_latency [expr {max($sync_latency, $latency)}]
}
set fall_window [expr {3 * $period - $sync_latency}]

# Rise: the tester raises scan_en a quarter of the 40 ns scan_clk period
# before the next scan_clk edge at the pin. That edge's latency is left out.
# The hclk flops take scan_clk in capture, and the tester's spacing of the
# fall from that clock is not modelled here.
set rise_window 10.0

# REPORT
set lines {}
set grade [expr {[info exists ::env(SDC_GRADE)] ? $::env(SDC_GRADE) : "unset"}]
lappend lines "scan_en windows on $odb, slow corner, extracted capacitance x1.12, grade $grade"
lappend lines [format "fall window 3 x %.4f ns - %.3f ns synchronizer clock latency = %.3f ns, rise window %.3f ns" \
  $period $sync_latency $fall_window $rise_window]
lappend lines "scan_en tree: [dict size $tree_nets] nets, [expr {[llength $tree_drivers] - 1}] buffers and inverters"
lappend lines "other loads, held to no window: $other_loads"
lappend lines "controller gates with SCE tied low, left out: [lsort $tied_gates]"
lappend lines "spare flops outside the chains, CLK and SCE tied, left out: [llength $spare_flops]"
lappend lines ""
lappend lines [format "%-10s %-5s %6s %8s %6s %8s %8s  %-7s %s" class edge count arrival setup window margin result "worst pin"]
set failed 0
foreach class $classes {
  lassign [dict get $worst $class] arrival setup name
  foreach edge {fall rise} window [list $fall_window $rise_window] {
    set margin [expr {$window - $arrival - $setup}]
    set result met
    if {$margin < 0} {
      set result late
      set failed 1
    }
    lappend lines [format "%-10s %-5s %6d %8.3f %6.3f %8.3f %8.3f  %-7s %s" \
      $class $edge [llength [dict get $sinks $class]] $arrival $setup $window $margin $result $name]
  }
}
lappend lines ""
lappend lines [expr {$failed ? "SCAN_EN FAIL" : "SCAN_EN PASS"}]

set channel [open [file join $work_dir scan_en_windows.rpt] w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {$failed} {
  exit 1
}
