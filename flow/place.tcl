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

write_db $out_dir/5_place.odb
