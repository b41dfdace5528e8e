set tree_fanout 8

set tree_levels 6

# In sparse corners eight sinks spread far, so leaf and second-level groups
# wider than tree_span (half perimeter, um) are cut again. Each size drives
# at most a sixteenth of its Liberty load limit (pF). Repair no longer cures
# these nets of coupling noise, and both rules keep the long reset branches
# that it would flag down to one or two.
set tree_span 600.0
set tree_cells {sg13g2_buf_2 0.0375 sg13g2_buf_4 0.075 sg13g2_buf_8 0.15 sg13g2_buf_16 0.3}
set tree_inverter sg13g2_inv_4
set wire_capacitance 0.000173 ;# pF per um, the platform's signal wire

# NETS
# scan_en from its port, and the dac_clk domain reset from the test mux that
# follows the synchronizer
proc scan_enable_root {} {
  set bterm [[ord::get_db_block] findBTerm scan_en]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "fanout_trees: no net on the port scan_en"
  }
  return [$bterm getNet]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc dac_reset_root {} {
  set block [ord::get_db_block]
  set flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_dac_rst_sync.stage2*]
  if {[llength $flops] != 1} {
    error "fanout_trees: expected one second stage in u_dac_rst_sync, found [llength $flops]"
  }
  set nets [list [[[$block findInst [lindex $flops 0]] findITerm Q] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
        return [[output_iterm $inst] getNet]
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
  }
  error "fanout_trees: no test mux behind u_dac_rst_sync.stage2"
}

# Loads of a net through buffers and inverters, each with its polarity, the
# repeaters and nets passed on the way and the most repeaters on one path
proc tree_loads {root} {
  set sinks {}
  set repeaters {}
  set nets {}
  set depth 0
  set front [list [list $root 0 0]]
  while {[llength $front]} {
    set front [lassign $front item]
    lassign $item net inverted level
    set depth [expr {max($depth, $level)}]
    if {$net ne $root} {
      lappend nets $net
      if {[llength [$net getBTerms]]} {
        error "fanout_trees: [$root getName] reaches the port [[lindex [$net getBTerms] 0] getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend repeaters $inst
        set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
        lappend front [list [[output_iterm $inst] getNet] [expr {$inverted ^ $flip}] [expr {$level + 1}]]
      } else {
        lappend sinks [list $iterm $inverted]
      }
    }
  }
  return [list $sinks $repeaters $nets $depth]
}

# GEOMETRY
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items are {x y payload}. The set is cut across its wider side, with each
# part taking whole groups, until a group holds tree_fanout items or fewer
# and, with a span, is no wider than that.
proc clusters {items {span 0}} {
  set count [llength $items]
  if {$count <= 1} {
    return [list $items]
  }
  set groups [expr {($count + $::tree_fanout - 1) / $::tree_fanout}]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$groups <= 1 && $span > 0 && $width + $height > $span * [[ord::get_db_block] getDefUnits]} {
    set groups 2
  }
  if {$groups <= 1} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set lower_groups [expr {$groups / 2}]
  set cut [expr {int(round(double($count) * $lower_groups / $groups))}]
  return [concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $span] [clusters [lrange $sorted $cut end] $span]]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

# Input capacitance of the loads and a wire of one and a half times the half
# perimeter of the group with its driver
proc group_load {items location} {
  set load 0.0
  set xs [list [lindex $location 0]]
  set ys [list [lindex $location 1]]
  foreach item $items {
    set iterm [lindex $item 2]
    set pin [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin]} {
      set load [expr {$load + [get_property [lindex $pin 0] capacitance]}]
    }
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set dbu [[ord::get_db_block] getDefUnits]
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  return [expr {$load + 1.5 * $span * $::wire_capacitance}]
}

proc cell_for {load} {
  foreach {cell limit} $::tree_cells {
    if {$load <= $limit} {
      return $cell
    }
  }
  return $cell
}

proc net_driver {root} {
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc port_point {net} {
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# BUILD
# A new cell stands centred on its point, inside the core, and is legalized
# with the rest.
proc place_cell {master_name name location net items} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  lassign $location x y
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $net
  [output_iterm $inst] connect $output
  foreach item $items {
    [lindex $item 2] disconnect
    [lindex $item 2] connect $output
  }
  return $inst
}

proc build_fanout_tree {root prefix} {
  lassign [tree_loads $root] sinks repeaters nets depth
  if {![llength $sinks]} {
    error "fanout_trees: [$root getName] has no loads"
  }

  # Old repeaters go, and the sinks are taken off their nets.
  set items {0 {} 1 {}}
  foreach sink $sinks {
    lassign $sink iterm inverted
    lassign [inst_centre [$iterm getInst]] x y
    dict lappend items $inverted [list $x $y $iterm]
    $iterm disconnect
  }
  foreach inst [lsort -unique $repeaters] {
    odb::dbInst_destroy $inst
  }
  foreach net [lsort -unique $nets] {
    odb::dbNet_destroy $net
  }

  # Levels are counted from the sinks. Sinks of inverted polarity get
  # inverters at the first level, which then join the buffers above.
  set tree_insts {}
  set tree_nets [list $root]
  set level 1
  set index 0
  set next {}
  foreach inverted {0 1} {
    foreach group [clusters [dict get $items $inverted] $::tree_span] {
      if {![llength $group]} {
        continue
      }
      set location [centroid $group]
      set master [expr {$inverted ? $::tree_inverter : [cell_for [group_load $group $location]]}]
      set name ${prefix}_${level}_$index
      set inst [place_cell $master $name $location $root $group]
      lappend tree_insts $inst
      lappend tree_nets [[output_iterm $inst] getNet]
      lappend next [list {*}[inst_centre $inst] [$inst findITerm A]]
      incr index
    }
  }
  set counts [list $index]

  # Upper levels, up to the root buffer beside the driver
  set driver [net_driver $root]
  set root_point [expr {$driver eq "" ? [port_point $root] : [inst_centre [$driver getInst]]}]
  while {1} {
    incr level
    set index 0
    set items $next
    set next {}
    set last [expr {[llength $items] <= $::tree_fanout}]
    set groups [expr {$last ? [list $items] : [clusters $items [expr {$level == 2 ? $::tree_span : 0}]]}]
    foreach group $groups {
      set point [expr {$last ? $root_point : [centroid $group]}]
      set name ${prefix}_${level}_$index
      set inst [place_cell [cell_for [group_load $group $point]] $name $point $root $group]
      lappend tree_insts $inst
      lappend tree_nets [[output_iterm $inst] getNet]
      lappend next [list {*}[inst_centre $inst] [$inst findITerm A]]
      incr index
    }
    lappend counts $index
    if {$last} {
      break
    }
  }

  set_dont_touch [get_cells [lmap inst $tree_insts {$inst getName}]]
  set_dont_touch [get_nets [lmap net $tree_nets {$net getName}]]
  puts "fanout_trees: [$root getName] drives [llength $sinks] sinks through $level levels\
    ([join [lreverse $counts] { + }] = [llength $tree_insts] cells) in place of [llength [lsort -unique $repeaters]] repeaters"
  return $tree_nets
}

# CHECK
# Repair no longer looks after these nets, so depth, slew and capacitance
# are checked here on every net of both trees. Case analysis hides the slews
# of scan_en, so it is lifted for the check, which comes last in its stage.
proc check_fanout_trees {} {
  unset_case_analysis [get_ports scan_en]
  set failed {}
  set worst_slew 0.0
  set worst_load 0.0
  set nets {}
  set depths {}
  foreach root [list [scan_enable_root] [dac_reset_root]] {
    lassign [tree_loads $root] sinks repeaters tree depth
    lappend depths $depth
    if {$depth > $::tree_levels} {
      lappend failed "[$root getName] has $depth levels"
    }
    lappend nets [$root getName] {*}[lmap net $tree {$net getName}]
  }
  foreach net $nets {
    if {![[[ord::get_db_block] findNet $net] isDoNotTouch]} {
      lappend failed "$net is not dont_touch"
    }
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -net $net}
    set cut [string first "max capacitance" $report]
    set slews [regexp -all -inline {\S+\s+[\d.]+\s+([\d.]+)\s+-?[\d.]+ \((?:MET|VIOLATED)\)} [string range $report 0 $cut]]
    set loads [regexp -all -inline {\S+\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \((?:MET|VIOLATED)\)} [string range $report $cut end]]
    if {$cut < 0 || ![llength $slews] || ![llength $loads]} {
      lappend failed "no slew or capacitance check on $net"
      continue
    }
    if {[string match *VIOLATED* $report]} {
      lappend failed "$net breaks its slew or capacitance limit"
    }
    foreach {all slew} $slews {
      set worst_slew [expr {max($worst_slew, $slew)}]
    }
    foreach {all limit load} $loads {
      set worst_load [expr {max($worst_load, $load / $limit)}]
    }
  }
  puts [format "fanout_trees: %s levels, %d nets checked, worst slew %.2f ns, worst load %.0f%% of its limit" \
    [join $depths " and "] [llength $nets] $worst_slew [expr {100 * $worst_load}]]
  if {[llength $failed]} {
    error "fanout_trees: [llength $failed] faults, such as [lrange $failed 0 4]"
  }
}
