source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 10_groute

# SRAM EDGES
# The SRAMs draw wide Metal1 along their edges, which needs 0.22 um to a
# parallel wire (M1.e). The router's rules give it only the narrow spacing,
# and tie nets shared along a pin edge ran Metal1 at 0.21 um from it. Metal1
# wires therefore stay out of a 1 um ring around every macro, where no cell
# stands since the rows keep a 10 um halo.
set block [ord::get_db_block]
set metal1 [[[ord::get_db] getTech] findLayer Metal1]
set ring [expr {round(1.0 * [$block getDefUnits])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  odb::dbObstruction_create $block $metal1 [expr {$x1 - $ring}] [expr {$y2}] [expr {$x2 + $ring}] [expr {$y2 + $ring}]
  odb::dbObstruction_create $block $metal1 [expr {$x1 - $ring}] [expr {$y1 - $ring}] [expr {$x2 + $ring}] $y1
  odb::dbObstruction_create $block $metal1 [expr {$x1 - $ring}] $y1 $x1 $y2
  odb::dbObstruction_create $block $metal1 $x2 $y1 [expr {$x2 + $ring}] $y2
}

# DETAILED ROUTE
# Signals stay on Metal1 to Metal5. The supply grid owns TopMetal1 and
# TopMetal2.
detailed_route \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 \
  -output_drc $out_dir/11_droute_drc.rpt \
  -verbose 1

# WHAT THE ROUTE LEFT
# A route that does not close leaves its last violations where a pin had no
# room, such as a mux4's output pin at its right edge beside an abutting
# cell, and then skips its antenna cure. Each cell that the report names is
# moved one site into free room beside it, away from the cell it abuts; the
# incremental global route takes the wires of its nets away, and the route
# runs again on them and cures the antennas. Antenna violations that are
# still left then get bridges on the detailed routes, and the route runs
# once more. A route that closes with no antenna violation is left as it is.
proc route_violation_cells {report} {
  set channel [open $report]
  set cells {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match inst:* $source]} {
          lappend cells [string range $source 5 end]
        }
      }
    }
  }
  close $channel
  return [lsort -unique $cells]
}

proc site_free {block inst x} {
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set core [$block getCoreArea]
  if {$x < [$core xMin] || $x + $width > [$core xMax]} {
    return 0
  }
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]
        && [$other_box xMin] < $x + $width && [$other_box xMax] > $x} {
      return 0
    }
  }
  return 1
}

proc route_again {out_dir} {
  detailed_route \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    -output_drc $out_dir/11_droute_drc.rpt \
    -verbose 1
}

set cells [route_violation_cells $out_dir/11_droute_drc.rpt]
if {[llength $cells]} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  global_route -start_incremental
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ni {PLACED}} {
      error "droute: the route left a violation at $name, which can't be moved"
    }
    lassign [$inst getLocation] x y
    set moved 0
    foreach step [list $site_width [expr {-$site_width}]] {
      if {[site_free $block $inst [expr {$x + $step}]]} {
        $inst setLocation [expr {$x + $step}] $y
        puts "droute: $name moved by [expr {double($step) / [$block getDefUnits]}] um, out of a violation the route left"
        set moved 1
        break
      }
    }
    if {!$moved} {
      error "droute: the route left a violation at $name, with no free site beside it"
    }
  }
  global_route -end_incremental
  route_again $out_dir
}
if {[check_antennas]} {
  repair_antennas sg13g2_antennanp -jumper_only
  route_again $out_dir
}

# CHECKS
check_antennas
detailed_route -check_only -output_drc $out_dir/11_droute_check.rpt

write_db $out_dir/11_droute.odb
