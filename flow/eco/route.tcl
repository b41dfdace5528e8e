source [file join [file dirname [info script]] common.tcl]
read_libraries slow
set ::clock_tree_built 1
read_db $eco_dir/2_repair.odb
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# LAYERS
# As in the release flow's global route
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# TOUCHED NETS
# The patch's nets and every net of a new cell lose their wires. Their pins
# are connected again inside the incremental session so that the global
# router takes them as edited.
set touched {}
foreach name [plan_field touched] {
  dict set touched $name 1
}
foreach inst [new_instances $block] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set channel [open $eco_dir/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
puts "eco: [dict size $touched] nets to route again"

global_route -start_incremental
foreach name [dict keys $touched] {
  set net [find_net $block $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

# DETAILED ROUTE
detailed_route \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 \
  -output_drc $eco_dir/3_route_drc.rpt \
  -verbose 1

# ANTENNAS
# Each round adds diodes beside the new cells only and routes again.
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 30
  place_new_cells $block
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    -output_drc $eco_dir/3_route_drc.rpt \
    -verbose 1
}
check_antennas
detailed_route -check_only -output_drc $eco_dir/3_route_check.rpt

write_db $eco_dir/3_route.odb
