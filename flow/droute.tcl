source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 10_groute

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
