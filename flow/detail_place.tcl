source [file join [file dirname [info script]] setup.tcl]
read_stage 6_scan_stitch

# TIES AND SPARES
# The ties come first, because they rebuild every constant net but the
# spares' own.
source [file join [file dirname [info script]] ties.tcl]
source [file join [file dirname [info script]] spares.tcl]

# REPAIR
# scan_en and the dac_clk reset get planned trees in place of the chains
# that repair had built, and no later repair touches them. The stitch adds
# long scan nets, which are repaired before the cells are legalized.
source [file join [file dirname [info script]] fanout_trees.tcl]
build_fanout_tree [scan_enable_root] scan_en_tree
build_fanout_tree [dac_reset_root] dac_reset_tree
global_connect
estimate_parasitics -placement
repair_design

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area
estimate_parasitics -placement
check_fanout_trees

write_db $out_dir/7_detail_place.odb
write_def $out_dir/7_detail_place.def
