# LIMITS
# Skew and insertion are the specification's. Utilization has the target and
# tolerance of the floorplan check. The DAC budget's derate and port path
# give the insertion bound of the DAC output flops (Budgets).
set skew_limit 0.6
set insertion_limit 2.7
set dac_derate 1.05
set dac_port_path 0.57
set utilization_target 53.0
set utilization_tolerance 2.0

# MODE AND CORNER
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set sram_masters $::env(SRAM_MASTERS)
if {![llength $sram_masters]} {
  error "clock report: SRAM_MASTERS names no SRAM master"
}
if {$corner eq "slow"} {
  set cell_lib sg13g2_stdcell_slow_1p08V_125C
  set sram_suffix slow_1p08V_125C
} elseif {$corner eq "fast"} {
  set cell_lib sg13g2_stdcell_fast_1p32V_m40C
  set sram_suffix fast_1p32V_m55C
} else {
  error "clock report: unknown corner '$corner'"
}

# DESIGN
read_liberty $platform_dir/lib/$cell_lib.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
}
read_db $::env(CLOCK_DB)
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl

# PARASITICS
# A routed design is extracted, and a placed one estimated.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file join [file dirname $::env(CLOCK_OUT)] [file rootname [file tail $::env(CLOCK_OUT)]].spef]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}
set grade [expr {[info exists ::env(SDC_GRADE)] ? $::env(SDC_GRADE) : "unset"}]
set lines [list [format "info %s %s parasitics %s, grade %s, dac_clk period %.4f ns" $mode $corner $parasitics \
  $grade [get_property [get_clocks dac_clk] period]]]
set misses 0

proc record {line pass} {
  lappend ::lines "[expr {$pass ? "pass" : "MISS"}] $line"
  if {!$pass} {
    incr ::misses
  }
}

# SINKS
# Register clock pins and SRAM clock pins that each clock reaches. The
# controllers' own flops are registers of the raw clock, so they count too.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match {[AB]_CLK} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend macro_clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

# INSERTION AND SKEW
# Insertion is the latest late arrival at a sink, from the clock port, derates
# included. Skew is the spread of the late arrivals over the clock's sinks.
# Where two clocks reach one sink, its arrival is the later of the two.
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set sinks {}
  foreach pin [concat [all_registers -clock $clock -edge_triggered -clock_pins] [get_pins $macro_clock_pins]] {
    foreach reaching [get_property $pin clocks] {
      if {[get_name $reaching] eq $clock} {
        lappend sinks $pin
      }
    }
  }
  set arrivals {}
  set named {}
  foreach sink $sinks {
    set arrival [get_property $sink arrival_max_rise]
    if {$arrival ne "" && $arrival > -1e20 && $arrival < 1e20} {
      lappend arrivals $arrival
      lappend named [list [get_full_name $sink] $arrival]
    }
  }
  if {[llength $arrivals] == 0 || [llength $arrivals] != [llength $sinks]} {
    record [format "%s %s %s: %d sinks, %d with an arrival" $mode $corner $clock [llength $sinks] [llength $arrivals]] 0
    continue
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]
  record [format "%s %s %s: %d sinks, insertion %.3f ns (limit %.1f), mean %.3f ns" \
    $mode $corner $clock [llength $arrivals] $latest $insertion_limit $mean] [expr {$latest <= $insertion_limit}]
  set named [lsort -real -index 1 $named]
  record [format "%s %s %s: skew %.3f ns (limit %.1f), earliest %.3f ns at %s, latest at %s" \
    $mode $corner $clock $skew $skew_limit $earliest [lindex $named 0 0] [lindex $named end 0]] [expr {$skew <= $skew_limit}]
}

# BUDGETS
# Figures of the DAC port, SRAM reads and SRAM inputs, reported beside the
# clocks and not judged here, since the timing checks hold them to the limits.
# Only the insertion of the DAC output flops is judged.
proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc arrival_range {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    return "nowhere"
  }
  return [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Cells that take a net's value, through any buffers of the repairs
proc capture_cells {net} {
  set cells {}
  set nets $net
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach load [get_pins -quiet -of_objects $current -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend cells $cell
      }
    }
  }
  return $cells
}

# DAC OUTPUT FLOPS
# The flop behind each dac_data pin, through the port buffers. At the slow
# corner their insertion L must meet 1.05 (L + 0.57) <= P - OD - U, where
# P - OD - U is the required time of the port paths under the loaded
# constraints. The arrivals carry the late derate, so the latest one is
# divided by it before the comparison.
proc dac_flop {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [string map {\\ {}} [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

if {$mode ne "shift"} {
  set dac_flop_pins {}
  set dac_missing {}
  set dac_ports 0
  foreach bterm [$block getBTerms] {
    if {![string match {dac_data\[*} [$bterm getName]]} {
      continue
    }
    incr dac_ports
    set flop [get_cells -quiet [dac_flop [$bterm getNet]]]
    set clock_pin {}
    if {[llength $flop] == 1} {
      set clock_pin [get_pins -quiet -of_objects $flop -filter "is_register_clock == 1"]
    }
    if {[llength $clock_pin] != 1} {
      lappend dac_missing [$bterm getName]
      continue
    }
    dict set dac_flop_pins [get_full_name $clock_pin] $clock_pin
  }
  set dac_clock_pins [dict values $dac_flop_pins]
  lappend lines [format "info %s %s dac_data: setup slack %s ns, hold slack %s ns, %d output flops clocked at %s" \
    $mode $corner [worst_slack max -to [get_ports dac_data*]] [worst_slack min -to [get_ports dac_data*]] \
    [llength $dac_clock_pins] [arrival_range $dac_clock_pins]]
  if {$corner eq "slow"} {
    set ends [find_timing_paths -to [get_ports dac_data*] -path_delay max -group_path_count $dac_ports -endpoint_path_count 1]
    set required {}
    foreach end $ends {
      lappend required [expr {[$end required] * 1e9}]
    }
    set latest {}
    foreach pin $dac_clock_pins {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        lappend dac_missing [get_full_name $pin]
      } elseif {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
      }
    }
    if {!$dac_ports || [llength $dac_missing] || [llength $dac_clock_pins] != $dac_ports
        || [llength $required] != $dac_ports || $latest eq ""} {
      record [format "%s %s dac_data: %d ports, %d output flops with a clock, %d timed, no clocked flop for %s" \
        $mode $corner $dac_ports [llength $dac_clock_pins] [llength $required] [lrange $dac_missing 0 3]] 0
    } else {
      set pin_to_pin [tcl::mathfunc::min {*}$required]
      set bound [expr {$pin_to_pin / $dac_derate - $dac_port_path}]
      lassign $latest arrival pin
      set insertion [expr {$arrival / $dac_derate}]
      record [format "%s %s dac_data: latest output flop clock %.3f ns, %.3f ns before derate (limit %.3f from %.3f ns pin to pin) at %s" \
        $mode $corner $arrival $insertion $bound $pin_to_pin $pin] [expr {$insertion <= $bound}]
    }
  }
}

set macros [get_cells -quiet [lsort -unique [lmap pin $macro_clock_pins {lindex [split $pin /] 0}]]]
foreach macro $macros {
  set name [get_full_name $macro]
  foreach port {A B} {
    set clock_pin [get_pins -quiet $name/${port}_CLK]
    set outputs [get_pins -quiet $name/${port}_DOUT*]
    set inputs [get_pins -quiet $name/${port}_* -filter "direction == input"]
    if {![llength $clock_pin] || ![llength [get_property $clock_pin clocks]]} {
      continue
    }
    set capture_pins {}
    foreach output $outputs {
      foreach cell [capture_cells [get_nets -quiet -of_objects $output]] {
        lappend capture_pins {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
      }
    }
    set read "no read flops"
    if {[llength $capture_pins]} {
      set read [format "read flops at %s, read setup slack %s ns" [arrival_range $capture_pins] \
        [worst_slack max -through $outputs]]
    }
    lappend lines [format "info %s %s %s/%s_CLK at %.3f ns, %s, input hold slack %s ns" $mode $corner $name $port \
      [get_property $clock_pin arrival_max_rise] $read [worst_slack min -to $inputs]]
  }
}

# UTILIZATION
# Cells and macros over the core, fill excluded, held to the floorplan's target.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used / $core_area}]
record [format "%s %s utilization %.1f%% (target %.0f%% within %.0f points)" \
  $mode $corner $utilization $utilization_target $utilization_tolerance] \
  [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]

# RESULT
set out [open $::env(CLOCK_OUT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {$misses} {
  puts "clock report: $misses misses"
  exit 1
}
