source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_domains.tcl]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_verilog $::env(PNR_NETLIST)
link_design ilama_dpd
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl

# CORE SIZE
# Each design's outline is frozen with its RTL, and its core is the one
# derived in the specification (Floorplan, and Derivative ilama_dpd_ref64),
# so a later netlist change moves neither the macros nor the pins. The start
# utilization is only reported, and the placed design is held to 53% by the
# floorplan check.
lassign $::env(CORE_SIZE) core_width core_height
set margin_x 11.52
set margin_y 11.34
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Flops are counted at the area of their scan twin, because the swap follows
# right after this stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set master [$db findMaster [dict get $scan_twin $name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, %.1f%% before the layout adds cells" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $start_utilization]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The platform's tracks miss the cell grid, so every routing layer takes the
# cell pitches, which also routes faster.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# MACROS
set channel 40.0
set capture_channel 80.0
set ahb_corner 200.0
set south_channel 80.0
set core_x0 $margin_x
set core_y0 $margin_y

set banks [sram_banks $block]
set template_banks [dict get $banks template]
set reference_banks [dict get $banks reference]
set capture_banks [dict get $banks capture]

# Sizes are taken from each instance's own master.
proc bank_size {name} {
  set master [[$::block findInst $name] getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

# Positions are the lower-left corner of the placed outline in core
# coordinates, on a 0.01 um grid. A mirrored outline does not start at the
# instance origin, so the origin is moved by the difference.
proc place_macro_at {name x y orient} {
  set inst [$::block findInst $name]
  set target_x [expr {round(($::core_x0 + $x) * 100) * $::dbu / 100}]
  set target_y [expr {round(($::core_y0 + $y) * 100) * $::dbu / 100}]
  $inst setOrient $orient
  $inst setLocation $target_x $target_y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $target_x - [$box xMin]}] [expr {2 * $target_y - [$box yMin]}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-36s %-3s at %9.2f %9.2f" $name $orient \
    [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]]
}

# TEMPLATE ROW
# T0 and T1 stand at the west corner and T2 and T3 west of the AHB corner,
# with the chip pins between T1 and T2. They face south.
set template_x {}
set template_width {}
set template_height {}
foreach name $template_banks {
  lassign [bank_size $name] width height
  lappend template_width $width
  lappend template_height $height
}
set t1_x [expr {[lindex $template_width 0] + $channel}]
set t3_x [expr {$core_width - $ahb_corner - [lindex $template_width 3]}]
set t2_x [expr {$t3_x - $channel - [lindex $template_width 2]}]
set template_x [list 0 $t1_x $t2_x $t3_x]
set chip_gap [expr {$t2_x - $t1_x - [lindex $template_width 1]}]
if {$chip_gap < 2 * $channel} {
  error "floorplan: core too narrow, [format %.1f $chip_gap] um left for the chip pins between T1 and T2"
}
foreach name $template_banks x $template_x height $template_height {
  place_macro_at $name $x [expr {$core_height - $height}] R0
}
set north_y [expr {$core_height - [tcl::mathfunc::max {*}$template_height]}]

# REFERENCE ROW
# R0 stands at the south-west corner and the last bank at the south-east
# corner, a middle bank below T1. They are mirrored to face north, with the
# DAC pins between them.
set reference_count [llength $reference_banks]
set reference_x {}
set index 0
foreach name $reference_banks {
  lassign [bank_size $name] width height
  if {$index == 0} {
    set x 0
  } elseif {$index == $reference_count - 1} {
    set x [expr {$core_width - $width}]
  } else {
    set x [lindex $template_x $index]
  }
  lappend reference_x $x
  place_macro_at $name $x 0 MX
  incr index
}
lassign [bank_size [lindex $reference_banks end]] east_width east_height

# CAPTURE BANKS
# C1 stands above the south-east reference bank, mirrored, and C0 above C1.
lassign [bank_size [lindex $capture_banks 1]] c1_width c1_height
lassign [bank_size [lindex $capture_banks 0]] c0_width c0_height
set c1_y [expr {$east_height + $south_channel}]
set c0_y [expr {$c1_y + $c1_height + $capture_channel}]
if {$c0_y + $c0_height + $channel > $north_y} {
  error "floorplan: core too low for the capture banks"
}
place_macro_at [lindex $capture_banks 0] [expr {$core_width - $c0_width}] $c0_y R0
place_macro_at [lindex $capture_banks 1] [expr {$core_width - $c1_width}] $c1_y MX

# ROWS AND KEEP-OUTS
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

# The narrow channels between banks of a row take no logic in global
# placement, because their mouths would crowd the router. Buffers may still
# go there.
proc soft_blockage {x1 y1 x2 y2} {
  set box [odb::dbBlockage_create $::block \
    [expr {round(($::core_x0 + $x1) * $::dbu)}] [expr {round(($::core_y0 + $y1) * $::dbu)}] \
    [expr {round(($::core_x0 + $x2) * $::dbu)}] [expr {round(($::core_y0 + $y2) * $::dbu)}]]
  $box setSoft
}
soft_blockage [lindex $template_width 0] $north_y $t1_x $core_height
soft_blockage [expr {$t2_x + [lindex $template_width 2]}] $north_y $t3_x $core_height
foreach name [lrange $reference_banks 0 end-1] x [lrange $reference_x 0 end-1] next_x [lrange $reference_x 1 end] {
  lassign [bank_size $name] width height
  if {$next_x - $x - $width <= $channel + 0.01} {
    soft_blockage [expr {$x + $width}] 0 $next_x $height
  }
}

write_db $out_dir/1_floorplan.odb
