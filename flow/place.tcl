source [file join [file dirname [info script]] setup.tcl]
read_stage 4_pdn

# CLOCK CONTROLLERS
# Each clock controller, and the hclk test mux, is held in a small region
# at its clock pin, so the tree starts there and the insertion delay budget
# of the DAC port holds.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set region_width [expr {round(60 * $dbu)}]
set region_depth [expr {round(22.68 * $dbu)}]

# The controller is the clock mux that the port reaches, directly or through
# the controller's clock gate, with the rest of the mux's own hierarchy.
proc controller_mux {port} {
  set nets [list [[$::block findBTerm $port] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_mux2* $master]} {
        return [$inst getName]
      }
      if {[string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  error "place: no clock mux behind $port"
}

foreach port {dac_clk adc_clk hclk} {
  set mux [controller_mux $port]
  set prefix [join [lrange [split $mux .] 0 end-1] .]
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$port eq "adc_clk"} {
    set box [list [expr {[$core xMax] - $region_width}] [expr {$y - $region_depth / 2}] [$core xMax] [expr {$y + $region_depth / 2}]]
  } elseif {$y < [$core yMin]} {
    set box [list [expr {$x - $region_width / 2}] [$core yMin] [expr {$x + $region_width / 2}] [expr {[$core yMin] + $region_depth}]]
  } else {
    set box [list [expr {$x - $region_width / 2}] [expr {[$core yMax] - $region_depth}] [expr {$x + $region_width / 2}] [$core yMax]]
  }
  lassign $box x1 y1 x2 y2
  set box [list [expr {max($x1, [$core xMin])}] [expr {max($y1, [$core yMin])}] \
    [expr {min($x2, [$core xMax])}] [expr {min($y2, [$core yMax])}]]
  set region [odb::dbRegion_create $block ${port}_controller]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${port}_controller]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst getName] eq $mux || ($prefix ne "" && [string first "$prefix." [$inst getName]] == 0)} {
      $group addInst $inst
      incr members
    }
  }
  puts "place: $members cells with $mux held at $port"
}

# DAC OUTPUT ROW
# The flops that drive the DAC bus sit in a band right behind its pins, above
# the dac_clk controller, to keep the port paths within their budget.
proc driving_flop {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set row_depth [expr {round(30.24 * $dbu)}]
set row_flops {}
set row_left [$core xMax]
set row_right [$core xMin]
foreach bterm [$block getBTerms] {
  if {![string match {dac_data\[*} [$bterm getName]]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set row_left [expr {min($row_left, [$pin xMin])}]
  set row_right [expr {max($row_right, [$pin xMax])}]
  set flop [driving_flop [$bterm getNet]]
  if {$flop eq ""} {
    error "place: no flop drives [$bterm getName]"
  }
  lappend row_flops $flop
}
set region [odb::dbRegion_create $block dac_output_row]
odb::dbBox_create $region $row_left [expr {[$core yMin] + $region_depth}] $row_right [expr {[$core yMin] + $region_depth + $row_depth}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region dac_output_row]
foreach flop [lsort -unique $row_flops] {
  $group addInst $flop
}
puts "place: [llength [lsort -unique $row_flops]] DAC output flops held behind the DAC pins"

# The row's own clock gate stands in the band with it.
set dac_gates {}
foreach flop [lsort -unique $row_flops] {
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend dac_gates [$iterm getInst]
    }
  }
}
set dac_gates [lsort -unique $dac_gates]
if {[llength $dac_gates] != 1 || ![string match sg13g2_slgcp* [[[lindex $dac_gates 0] getMaster] getName]]} {
  error "place: the DAC output flops are not clocked by one clock gate of their own"
}
$group addInst [lindex $dac_gates 0]
puts "place: [[lindex $dac_gates 0] getName] held with them"

# SRAM READ FLOPS
# The first flop behind every SRAM output is placed at its pin, in the rows
# just outside the macro's halo, and held there through global placement.
# The read leaves too little of the cycle for any wire beyond the pin edge.
proc first_flop {net} {
  set nets [list $net]
  set flops {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend nets [[output_iterm_of $inst] getNet]
      } elseif {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      } else {
        error "place: [$current getName] reaches [$inst getName] ($master) before a flop"
      }
    }
  }
  return $flops
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set read_taken [dict create]

# The free position in a row nearest to x, for a cell of the given width
proc row_slot {row_entry x width} {
  lassign $row_entry row x_min y x_max orient
  set x [expr {$x_min + round(double($x - $x_min) / $::site_width) * $::site_width}]
  set x [expr {max($x_min, min($x, $x_max - $width))}]
  set taken [expr {[dict exists $::read_taken $y] ? [dict get $::read_taken $y] : {}}]
  set best ""
  foreach candidate [concat [list $x] [lmap span $taken {lindex $span 1}] [lmap span $taken {expr {[lindex $span 0] - $width}}]] {
    if {$candidate < $x_min || $candidate + $width > $x_max} {
      continue
    }
    set free 1
    foreach span $taken {
      if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || abs($candidate - $x) < abs($best - $x))} {
      set best $candidate
    }
  }
  return $best
}

proc output_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set read_count 0
set read_flops {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[AB]_DOUT\[} $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set flops [first_flop [$iterm getNet]]
    if {![llength $flops]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set facing_up [expr {abs($pin_y - [$macro_box yMax]) < abs($pin_y - [$macro_box yMin])}]
    foreach flop $flops {
      set width [[$flop getMaster] getWidth]
      set height [[$flop getMaster] getHeight]
      set best ""
      foreach row_entry $rows {
        set y [lindex $row_entry 2]
        set gap [expr {$facing_up ? $y - [$macro_box yMax] : [$macro_box yMin] - ($y + $height)}]
        if {$gap < 0 || $gap > 40 * $dbu} {
          continue
        }
        if {[lindex $row_entry 1] > $pin_x || [lindex $row_entry 3] < $pin_x} {
          continue
        }
        set x [row_slot $row_entry [expr {$pin_x - $width / 2}] $width]
        if {$x eq ""} {
          continue
        }
        set cost [expr {abs($x + $width / 2 - $pin_x) + $gap}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y [lindex $row_entry 4]]
        }
      }
      if {$best eq ""} {
        error "place: no row left at the pin edge of [$macro getName] for [$flop getName]"
      }
      lassign $best cost x y orient
      dict lappend read_taken $y [list $x [expr {$x + $width}]]
      $flop setOrient $orient
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      lappend read_flops $flop
      incr read_count
    }
  }
}
puts "place: $read_count SRAM read flops placed at their pins"

# GLOBAL PLACEMENT
# The repair inside timing-driven placement leaves the tie nets and the two
# static trees alone. Their chains would only be taken out again, by the tie
# repair and by the planned trees at detailed placement.
source [file join [file dirname [info script]] fanout_trees.tcl]
set static_nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    lappend static_nets [[[output_iterm $inst] getNet] getName]
  }
}
foreach root [list [scan_enable_root] [dac_reset_root]] {
  lappend static_nets [$root getName] {*}[lmap net [lindex [tree_loads $root] 2] {$net getName}]
}
set_dont_touch [get_nets $static_nets]
global_placement -timing_driven -density 0.62 -random_seed 1
unset_dont_touch [get_nets $static_nets]
estimate_parasitics -placement
report_design_area

# The read flops may move again in legalization.
foreach flop $read_flops {
  $flop setPlacementStatus PLACED
}

write_db $out_dir/5_place.odb
