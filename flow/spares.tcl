set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# SPARE CLUSTERS
# Each cluster holds what a metal fix usually needs: two-input NANDs and NORs,
# an AOI for an and-or term, a mux for a changed select, an inverter and a
# buffer for polarity and drive, and a scan flop of the block's own type for
# a missing register. Every input is tied, and the ties are shared so that
# none drives more than the fanout limit of 8 pins.
#
# The flop stays out of the scan chains. Its clock is tied low and its reset
# held inactive, so it cannot shift, and a chain through it would break. The
# chains were stitched in the previous stage, so the spares are added here.
set spare_cells {
  nand2_0 sg13g2_nand2_1   {A hi B hi}
  nand2_1 sg13g2_nand2_1   {A hi B hi}
  nor2_0  sg13g2_nor2_1    {A lo_0 B lo_0}
  nor2_1  sg13g2_nor2_1    {A lo_0 B lo_0}
  inv     sg13g2_inv_2     {A lo_0}
  buf     sg13g2_buf_2     {A lo_0}
  mux2    sg13g2_mux2_1    {A0 lo_0 A1 lo_0 S lo_1}
  a21oi   sg13g2_a21oi_1   {A1 hi A2 hi B1 hi}
  flop    sg13g2_sdfrbpq_1 {CLK lo_1 D lo_1 SCD lo_1 SCE lo_1 RESET_B hi}
}
set spare_ties {
  lo_0 {sg13g2_tielo L_LO}
  lo_1 {sg13g2_tielo L_LO}
  hi   {sg13g2_tiehi L_HI}
}

# Tie fanout
set fanout {}
foreach {suffix master pins} $spare_cells {
  foreach {pin tie} $pins {
    dict incr fanout $tie
  }
}
dict for {tie count} $fanout {
  if {$count > 8} {
    error "spares: tie $tie of a cluster drives $count pins"
  }
}

# GRID
# Cluster points lie on a regular grid over the core. A point is dropped where
# it has no row, over an SRAM or its keep-out, or within spare_margin of a
# clock controller, the DAC output row or a channel blockage.
set grid_columns 8
set grid_rows 6
set spare_margin [expr {round(20.0 * $dbu)}]
set search_rows 20
set core [$block getCoreArea]

set excluded {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend excluded [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend excluded [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc in_excluded {x1 y1 x2 y2} {
  foreach box $::excluded {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 + $::spare_margin && $x2 > $bx1 - $::spare_margin
        && $y1 < $by2 + $::spare_margin && $y2 > $by1 - $::spare_margin} {
      return 1
    }
  }
  return 0
}

# ROWS AND THEIR OCCUPANCY
# Rows are indexed by their bottom edge. Cells from global placement are not
# yet on sites, so each one marks every row that it overlaps.
set site_width 0
set row_height 0
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [$row getSpacing]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_bottoms [lsort -integer [dict keys $segments]]
set first_row [lindex $row_bottoms 0]

set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set low [expr {([$box yMin] - $first_row) / $row_height}]
  set high [expr {([$box yMax] - 1 - $first_row) / $row_height}]
  for {set level $low} {$level <= $high} {incr level} {
    dict lappend occupied [expr {$first_row + $level * $row_height}] [list [$box xMin] [$box xMax]]
  }
}
dict for {bottom spans} $occupied {
  dict set occupied $bottom [lsort -integer -index 0 $spans]
}

proc occupy {bottom x1 x2} {
  dict lappend ::occupied $bottom [list $x1 $x2]
  dict set ::occupied $bottom [lsort -integer -index 0 [dict get $::occupied $bottom]]
}

# FREE SITES
# The nearest free span of a row for a cell of the given width, as
# {distance x orient}, or an empty list.
proc free_spot {bottom target width} {
  set best {}
  set spans {}
  if {[dict exists $::occupied $bottom]} {
    set spans [dict get $::occupied $bottom]
  }
  foreach segment [dict get $::segments $bottom] {
    lassign $segment left right orient
    set start $left
    foreach span [concat $spans [list [list $right $right]]] {
      lassign $span used_left used_right
      if {$used_right <= $start} {
        continue
      }
      set end [expr {min($used_left, $right)}]
      if {$end - $start >= $width} {
        set x [expr {min(max($target - $width / 2, $start), $end - $width)}]
        set x [expr {$left + (($x - $left + $::site_width - 1) / $::site_width) * $::site_width}]
        if {$x + $width <= $end && ![in_excluded $x $bottom [expr {$x + $width}] [expr {$bottom + $::row_height}]]} {
          set distance [expr {abs($x + $width / 2 - $target)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $orient]
          }
        }
      }
      set start [expr {max($start, $used_right)}]
      if {$start >= $right} {
        break
      }
    }
  }
  return $best
}

proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set row_index [expr {($y - $::first_row) / $::row_height}]
  set best {}
  for {set offset -$::search_rows} {$offset <= $::search_rows} {incr offset} {
    set bottom [expr {$::first_row + ($row_index + $offset) * $::row_height}]
    if {![dict exists $::segments $bottom]} {
      continue
    }
    set spot [free_spot $bottom $x $width]
    if {$spot eq ""} {
      continue
    }
    set cost [expr {[lindex $spot 0] + abs($bottom + $::row_height / 2 - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost [lindex $spot 1] $bottom [lindex $spot 2]]
    }
  }
  if {$best eq ""} {
    error "spares: no free site near [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] for [$inst getName]"
  }
  lassign $best cost left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  occupy $bottom $left [expr {$left + $width}]
}

proc on_row {x y} {
  set bottom [expr {$::first_row + (($y - $::first_row) / $::row_height) * $::row_height}]
  if {![dict exists $::segments $bottom]} {
    return 0
  }
  foreach segment [dict get $::segments $bottom] {
    if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
      return 1
    }
  }
  return 0
}

# CLUSTERS
set cell_count [llength [$block getInsts]]
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set clusters 0
set spares {}
set spare_nets {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $width / $grid_columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $height / $grid_rows)}]
    if {![on_row $x $y] || [in_excluded $x $y $x $y]} {
      continue
    }
    set prefix spare_${column}_${row}
    set cluster {}
    set tie_nets {}
    dict for {tie entry} $spare_ties {
      lassign $entry master pin
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie_$tie]
      set net [odb::dbNet_create $block ${prefix}_tie_${tie}_net]
      [$inst findITerm $pin] connect $net
      dict set tie_nets $tie $net
      lappend cluster [list [[$inst getMaster] getWidth] $inst]
    }
    foreach {suffix master pins} $spare_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$suffix]
      foreach {pin tie} $pins {
        [$inst findITerm $pin] connect [dict get $tie_nets $tie]
      }
      lappend cluster [list [[$inst getMaster] getWidth] $inst]
    }

    # Widest first, so the flop gets the nearest free span. Outputs get no
    # net at all, because the clock tree stage removes every buffer whose
    # output net has no load.
    foreach item [lsort -integer -decreasing -index 0 $cluster] {
      set inst [lindex $item 1]
      place_near $inst $x $y
      lappend spares $inst
    }
    lappend spare_nets {*}[dict values $tie_nets]
    incr clusters
  }
}

# The cells and their tie nets are kept from the repairs by dont_touch.
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

# Spares are held to 1% of the cells, counted before the repairs add theirs.
if {[llength $spares] > 0.01 * $cell_count} {
  error "spares: [llength $spares] spare cells are over 1% of $cell_count cells"
}
puts "spares: $clusters clusters of [expr {[llength $spares] / $clusters}] cells, [llength $spares] of $cell_count cells\
  ([format %.2f [expr {100.0 * [llength $spares] / $cell_count}]]%)"
