source [file join [file dirname [info script]] setup.tcl]
read_stage 6_scan_stitch

# TIES AND SPARES
# The ties come first, because they rebuild every constant net but the
# spares' own.
source [file join [file dirname [info script]] ties.tcl]
source [file join [file dirname [info script]] spares.tcl]

# REPAIR
# The stitch loads the scan_en branches with the output gates and adds long
# scan nets, which are repaired before the cells are legalized.
estimate_parasitics -placement
repair_design

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

write_db $out_dir/7_detail_place.odb
write_def $out_dir/7_detail_place.def
