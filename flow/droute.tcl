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

# CHECKS
check_antennas
detailed_route -check_only -output_drc $out_dir/11_droute_check.rpt

write_db $out_dir/11_droute.odb
