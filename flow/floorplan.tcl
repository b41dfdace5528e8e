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
# The outline is frozen with the RTL. The core is the one derived in the
# floorplan section of the specification (4362 sites by 369 rows), so a later
# netlist change moves neither the macros nor the pins. The start utilization
# is only reported, and the placed design is held to 53% by the floorplan check.
set core_width 2093.76
set core_height 1394.82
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

set sp_master [$db findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set tp_master [$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set sp_width [expr {double([$sp_master getWidth]) / $dbu}]
set sp_height [expr {double([$sp_master getHeight]) / $dbu}]
set tp_width [expr {double([$tp_master getWidth]) / $dbu}]
set tp_height [expr {double([$tp_master getHeight]) / $dbu}]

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

set north_y [expr {$core_height - $sp_height}]
set t1_x [expr {$sp_width + $channel}]
set t3_x [expr {$core_width - $ahb_corner - $sp_width}]
set t2_x [expr {$t3_x - $channel - $sp_width}]
set chip_gap [expr {$t2_x - $t1_x - $sp_width}]
if {$chip_gap < 2 * $channel} {
  error "floorplan: core too narrow, [format %.1f $chip_gap] um left for the chip pins between T1 and T2"
}
set c1_y [expr {$sp_height + $south_channel}]
set c0_y [expr {$c1_y + $tp_height + $capture_channel}]
if {$c0_y + $tp_height + $channel > $north_y} {
  error "floorplan: core too low for the capture banks"
}

# Template banks face south, reference banks and C1 are mirrored to face north.
place_macro_at [lindex $template_banks 0] 0 $north_y R0
place_macro_at [lindex $template_banks 1] $t1_x $north_y R0
place_macro_at [lindex $template_banks 2] $t2_x $north_y R0
place_macro_at [lindex $template_banks 3] $t3_x $north_y R0
place_macro_at [lindex $reference_banks 0] 0 0 MX
place_macro_at [lindex $reference_banks 1] $t1_x 0 MX
place_macro_at [lindex $reference_banks 2] [expr {$core_width - $sp_width}] 0 MX
place_macro_at [lindex $capture_banks 0] [expr {$core_width - $tp_width}] $c0_y R0
place_macro_at [lindex $capture_banks 1] [expr {$core_width - $tp_width}] $c1_y MX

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
soft_blockage $sp_width $north_y $t1_x $core_height
soft_blockage [expr {$t2_x + $sp_width}] $north_y $t3_x $core_height
soft_blockage $sp_width 0 $t1_x $sp_height

write_db $out_dir/1_floorplan.odb
