source [file join [file dirname [info script]] setup.tcl]
read_stage 7_detail_place

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trunk_cell sg13g2_buf_16
set port_cell sg13g2_buf_8
set leaf_cell sg13g2_buf_4

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_centre {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Loads of a net and of the buffers behind it, with the buffers found on the way
proc loads_through_buffers {net} {
  set loads {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $buffers]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SCAN_CLK TRUNKS
# scan_clk enters beside dac_clk and reaches the adc_clk controller and the
# hclk mux over buffered trunks. In func it is no clock, so the repairs left
# buffers of their own on it; those are replaced by trunk buffers placed every
# trunk_step along an L from the pin, up the middle and then across.
set trunk_step 700.0
set scan_buffers [lindex [loads_through_buffers [[$block findBTerm scan_clk] getNet]] 1]
if {[llength $scan_buffers]} {
  remove_buffers {*}$scan_buffers
}

proc trunk_points {from to step} {
  lassign $from x0 y0
  lassign $to x1 y1
  set points {}
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set count [expr {int(ceil($length / $step))}]
  for {set i 1} {$i < $count} {incr i} {
    set along [expr {$length * $i / $count}]
    if {$along <= abs($y1 - $y0)} {
      lappend points [list $x0 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]]
    } else {
      set across [expr {$along - abs($y1 - $y0)}]
      lappend points [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $across}] $y1]
    }
  }
  return $points
}

set scan_origin [port_centre scan_clk]
set trunk_buffers {}
set trunk_index 0
foreach iterm [lindex [loads_through_buffers [[$block findBTerm scan_clk] getNet]] 0] {
  set target [$iterm getInst]
  if {[string match u_dac_occ.* [$target getName]]} {
    continue
  }
  set points [lreverse [trunk_points $scan_origin [inst_centre $target] $trunk_step]]
  lappend points [list [lindex $scan_origin 0] [expr {[lindex $scan_origin 1] + 15.0}]]
  set load [pin_name $iterm]
  foreach point $points {
    set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins $load -location $point \
      -buffer_name scan_clk_trunk_$trunk_index -net_name scan_clk_trunk_$trunk_index]
    set name [get_full_name $buffer]
    lappend trunk_buffers $name
    set load $name/A
    incr trunk_index
  }
  puts "cts: scan_clk trunk of [llength $points] buffers to [pin_name $iterm]"
}
set_dont_touch [get_cells $trunk_buffers]

# PORT BUFFERS
# The builder may leave a clock with few registers, such as a controller's
# own flops, on its raw port net. Every clock port gets a buffer ahead of the
# tree, so the tree is balanced with it.
foreach port {dac_clk adc_clk hclk scan_clk} {
  set net [[$block findBTerm $port] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set buffer [insert_buffer -buffer_cell $port_cell -net $port -buffer_name ${port}_port -net_name ${port}_port]
    set_dont_touch $buffer
    puts "cts: buffer [get_full_name $buffer] at port $port"
  }
}

# TREES
# The fanout limit of 8 binds clock nets too, so leaf clusters hold at most 8
# sinks. Without a skew bound the builder spends skew on timing, and the DAC
# port budget needs every dac_clk sink within a narrow window.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3

# SRAM CLOCK LEAD
# The builder ignores latency set on pins, so the lead of each SRAM clock pin
# over the flops that take its outputs is made here. A pin that is too late
# moves up its branch, one tree buffer at a time, and one that is too early
# gets a buffer of its own. A pin never joins the output net of a clock gate:
# the gate is a weak driver, and the wire to a far macro on that net delays
# every register of the gate's branch (1.07 ns at the derivative's template
# banks, whose pin registers take chip_valid). A pin that climbs that far
# takes a buffer of its own beside the gate instead, so that the long
# wire hangs on the buffer; left on the net below, four macros gave their
# small tree inverter 0.61 ns edges.
set lead_low 0.25
set lead_high 0.4
estimate_parasitics -placement

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Flops that take an SRAM port's outputs, through any buffers of the repairs
proc capture_arrival {macro port} {
  set arrivals {}
  foreach iterm [[$::block findInst $macro] getITerms] {
    if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [lindex [loads_through_buffers [$iterm getNet]] 0] {
      set clock_pin [get_pins -quiet -of_objects [get_cells [[$load getInst] getName]] -filter "is_register_clock == 1"]
      if {[llength $clock_pin]} {
        lappend arrivals [get_property $clock_pin arrival_max_rise]
      }
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

# The net one stage up the branch, past a buffer or a pair of inverters
proc upper_net {iterm} {
  set driver [driver_of $iterm]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return [[$inst findITerm A] getNet]
  }
  if {![string match sg13g2_inv_* $master]} {
    return ""
  }
  set first [driver_of [$inst findITerm A]]
  if {$first eq "" || ![string match sg13g2_inv_* [[[$first getInst] getMaster] getName]]} {
    return ""
  }
  return [[[$first getInst] findITerm A] getNet]
}

set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match {[AB]_CLK} $pin] && [$iterm getNet] ne "NULL"
        && [capture_arrival [$inst getName] [string index $pin 0]] ne ""} {
      lappend sram_clock_pins $iterm
    }
  }
}

proc lead_of {iterm} {
  set target [capture_arrival [[$iterm getInst] getName] [string index [[$iterm getMTerm] getName] 0]]
  return [expr {$target - [pin_arrival [pin_name $iterm]]}]
}

# Moving one pin changes the load on the nets it leaves and joins, and so the
# arrivals at its neighbours, so every pin is tuned twice.
set lead_index 0
set gate_buffer_index 0
foreach pass {1 2} {
  foreach iterm $sram_clock_pins {
    for {set step 0} {$step < 6 && [lead_of $iterm] < $lead_low} {incr step} {
      set own_driver [driver_of $iterm]
      if {$own_driver ne "" && [string match sram_clock_gate_* [[$own_driver getInst] getName]]} {
        break
      }
      set upper [upper_net $iterm]
      if {$upper eq ""} {
        puts "cts: [pin_name $iterm] has no tree buffer left to climb"
        break
      }
      if {[llength [$upper getITerms]] > 8} {
        puts "cts: [pin_name $iterm] stays below [$upper getName], which drives 8 pins already"
        break
      }
      set upper_driver [driver_of_net $upper]
      if {$upper_driver eq ""} {
        puts "cts: [pin_name $iterm] stays below [$upper getName], which has no driver"
        break
      }
      if {![regexp {^sg13g2_(buf|inv)_} [[[$upper_driver getInst] getMaster] getName]]} {
        set gate [$upper_driver getInst]
        $iterm disconnect
        $iterm connect $upper
        insert_buffer -buffer_cell $leaf_cell -load_pins [pin_name $iterm] -location [inst_centre $gate] \
          -buffer_name sram_clock_gate_$gate_buffer_index -net_name sram_clock_gate_${gate_buffer_index}_net
        incr gate_buffer_index
        estimate_parasitics -placement
        puts "cts: [pin_name $iterm] takes a buffer of its own beside [$gate getName]"
        break
      }
      $iterm disconnect
      $iterm connect $upper
      estimate_parasitics -placement
    }
    if {[lead_of $iterm] > $lead_high} {
      insert_buffer -buffer_cell $leaf_cell -load_pins [pin_name $iterm] \
        -buffer_name sram_clock_delay_$lead_index -net_name sram_clock_delay_${lead_index}_net
      incr lead_index
      estimate_parasitics -placement
    }
  }
}

# DAC OUTPUT BRANCH
# The clock gate above the DAC output flops moves up its branch until they
# meet the insertion target of the DAC port budget. Its whole branch then
# arrives ahead of the rest of the domain, within the skew limit.
set dac_target 1.70
set dac_clock_pins {}
set dac_flops {}
foreach bterm [$block getBTerms] {
  if {![string match {dac_data\[*} [$bterm getName]]} {
    continue
  }
  set driver [driver_of_net [$bterm getNet]]
  while {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of_net [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq ""} {
    error "cts: no flop drives [$bterm getName]"
  }
  lappend dac_clock_pins "[[$driver getInst] getName]/CLK"
  lappend dac_flops [$driver getInst]
}
proc dac_arrival {} {
  return [tcl::mathfunc::max {*}[lmap pin $::dac_clock_pins {pin_arrival $pin}]]
}

# The gate is found from the first DAC flop, up through the tree.
set gate_driver [driver_of_net [[[lindex $dac_flops 0] findITerm CLK] getNet]]
while {$gate_driver ne "" && [regexp {^sg13g2_(buf|inv)_} [[[$gate_driver getInst] getMaster] getName]]} {
  set gate_driver [driver_of_net [[[$gate_driver getInst] findITerm A] getNet]]
}
if {$gate_driver eq "" || ![string match sg13g2_slgcp* [[[$gate_driver getInst] getMaster] getName]]} {
  error "cts: no clock gate above the DAC output flops"
}
set dac_gate [$gate_driver getInst]
# A step that puts them more than dac_lead_max ahead of the domain's mean
# arrival is taken back, because the tester strobes the DAC bus in shift
# against the mean of scan_clk, and their hold there loses what their setup
# gains. At the fast corner the lead shrinks to about 0.45 of its slow
# estimate, and the tester's hold slack is about 0.136 ns less that share: a
# lead of 0.12 ns held +0.074 ns (release 5.0) and one of 0.33 ns -0.007 ns,
# so 0.22 ns keeps about 0.03 ns.
set dac_lead_max 0.22
set dac_domain_pins {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] && [lsearch [get_property $clocks full_name] dac_clk] >= 0} {
    lappend dac_domain_pins $pin
  }
}
proc dac_lead {} {
  set arrivals [lmap pin $::dac_domain_pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [dac_arrival]}]
}
set dac_clock [$dac_gate findITerm CLK]
for {set step 0} {$step < 4 && [dac_arrival] > $dac_target} {incr step} {
  set upper [upper_net $dac_clock]
  if {$upper eq "" || [llength [$upper getITerms]] > 8} {
    puts "cts: [$dac_gate getName]/CLK stays where it is"
    break
  }
  set lower [$dac_clock getNet]
  $dac_clock disconnect
  $dac_clock connect $upper
  estimate_parasitics -placement
  if {[dac_lead] > $dac_lead_max} {
    $dac_clock disconnect
    $dac_clock connect $lower
    estimate_parasitics -placement
    puts [format "cts: one more step would put the DAC output flops more than %.2f ns ahead of the dac_clk mean" $dac_lead_max]
    break
  }
}
puts [format "cts: DAC output flops at %.3f ns, %.3f ns ahead of the dac_clk mean, after %d steps of %s up the tree (target %.2f ns)" \
  [dac_arrival] [dac_lead] $step [$dac_gate getName] $dac_target]

# Buffers that drive nothing, such as a tree buffer that a climbing pin has
# left, are taken out, branch by branch.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc has_loads {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    set output [output_net $inst]
    if {![has_loads $output]} {
      puts "cts: [$inst getName] drives nothing and is removed"
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set removed 1
    }
  }
}

# LEGALIZE
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach iterm $sram_clock_pins {
  puts [format "cts: %s lead %.3f ns over its capture flops" [pin_name $iterm] [lead_of $iterm]]
}
report_clock_latency
report_design_area

write_db $out_dir/8_cts.odb
