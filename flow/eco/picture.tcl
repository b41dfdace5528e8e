set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $::env(SRAM_MASTERS) {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# MARKED CELLS
# Every instance that the start database lacks, fill aside, or the cells
# named in PICTURE_CELLS (the spares that a metal-only patch uses and the
# registers that it feeds), is marked on the zoomed picture afterwards. Its
# outline in the picture's pixels goes to a file, because the layout viewer
# cannot highlight without a window.
set marked {}
if {[info exists ::env(PICTURE_CELLS)]} {
  set channel [open $::env(PICTURE_CELLS)]
  foreach name [split [string trim [read $channel]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "picture: no instance $name"
    }
    lappend marked $inst
  }
  close $channel
} else {
  set channel [open $::env(PICTURE_START)]
  set start {}
  foreach name [split [read $channel] "\n"] {
    dict set start $name 1
  }
  close $channel
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
      lappend marked $inst
    }
  }
}
set xs {}
set ys {}
set boxes {}
foreach inst $marked {
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set unit [$block getDbUnitsPerMicron]
set margin 40
set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($unit) - $margin}] \
  [expr {[tcl::mathfunc::min {*}$ys] / double($unit) - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] / double($unit) + $margin}] \
  [expr {[tcl::mathfunc::max {*}$ys] / double($unit) + $margin}]]
puts "picture: [llength $boxes] cells marked within $area um"

lassign $area x0 y0 x1 y1
set width 2000
set scale [expr {$width / ($x1 - $x0) / $unit}]
set height [expr {round(($y1 - $y0) * $unit * $scale)}]
set channel [open $::env(PICTURE_MARKS) w]
foreach box $boxes {
  lassign $box left bottom right top
  set px0 [expr {round(($left - $x0 * $unit) * $scale) - 3}]
  set px1 [expr {round(($right - $x0 * $unit) * $scale) + 3}]
  set py0 [expr {$height - round(($top - $y0 * $unit) * $scale) - 3}]
  set py1 [expr {$height - round(($bottom - $y0 * $unit) * $scale) + 3}]
  puts $channel "rectangle $px0,$py0 $px1,$py1"
}
close $channel

# The grid would hide the cells, so supply nets and the top metals stay out.
set options {
  -display_option {Nets/Power false}
  -display_option {Nets/Ground false}
  -display_option {Layers/TopMetal1 false}
  -display_option {Layers/TopMetal2 false}
  -display_option {Layers/Metal5 false}
}
save_image -width 2000 {*}$options $::env(PICTURE_PNG)
save_image -width $width -area $area {*}$options $::env(PICTURE_ZOOM_PNG)
