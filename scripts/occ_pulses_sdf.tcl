set corner $::env(SDF_CORNER)
set platform_dir $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] .. flow spef_scale.tcl]
set sram_dir $::env(SRAM_DIR)
set sram_masters $::env(SRAM_MASTERS)
if {![llength $sram_masters]} {
  error "occ_pulses_sdf: SRAM_MASTERS names no SRAM master"
}

# LIBRARIES OF THE CORNER
dict set corner_suffix slow {slow_1p08V_125C slow_1p08V_125C 1.12}
dict set corner_suffix fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
if {![dict exists $corner_suffix $corner]} {
  error "occ_pulses_sdf: unknown corner $corner"
}
lassign [dict get $corner_suffix $corner] cell_suffix sram_suffix capacitance_scale
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
}

# EXTRACTION
# Only a routed layout gives delays worth simulating, so an unrouted one stops
# here. No constraints are read, because case analysis would drop the arcs of
# the controllers' muxes.
read_db $::env(SDF_ODB)
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "occ_pulses_sdf: $::env(SDF_ODB) has no routed wires"
}
# The platform has one set of rules, so each corner scales the extracted
# capacitance in the SPEF header, as the sign-off corners do.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set spef [file rootname $::env(SDF_FILE)].spef
write_spef $spef.extracted
write_scaled_spef $spef.extracted $spef $capacitance_scale
file delete $spef.extracted
read_spef $spef

write_sdf -divider . -compute_unused_arcs $::env(SDF_FILE)
