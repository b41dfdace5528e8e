source [file join [file dirname [info script]] common.tcl]
read_libraries slow
set ::clock_tree_built 1
read_db $eco_dir/1_patch.odb
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# TOUCHED NETS
# The patch's nets lose their wires and are connected again inside the
# incremental session, so that the global router takes them as edited.
set touched [plan_field touched]
set channel [open $eco_dir/touched_nets.txt w]
puts $channel [join [lsort $touched] "\n"]
close $channel
puts "eco: [llength $touched] nets to route again"

global_route -start_incremental
foreach name $touched {
  set net [find_net $block $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  mark_edited $block $name
}
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

# DETAILED ROUTE
# Antennas are cured by metal bridges only, since a diode or a repeater
# would be a new cell.
detailed_route \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 \
  -bridge_antennas \
  -output_drc $eco_dir/3_route_drc.rpt \
  -verbose 1

set antennas [check_antennas -report_file $eco_dir/3_route_antennas.rpt]
detailed_route -check_only -output_drc $eco_dir/3_route_check.rpt
if {$antennas > 0} {
  error "eco route: $antennas antenna violations remain after the bridges"
}

write_db $eco_dir/3_route.odb
