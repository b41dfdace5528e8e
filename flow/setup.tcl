# LIBRARIES
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set out_dir $::env(PNR_OUT)
set sram_masters $::env(SRAM_MASTERS)

set_thread_count $::env(PNR_THREADS)

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}

# STAGE CHECKPOINTS
proc read_stage {name} {
  read_db $::out_dir/$name.odb
  read_sdc $::env(PNR_SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# SRAM BANKS
# A bank's role follows its instance path: template banks in the transmit
# path, reference banks in the reference buffer and the capture banks. Each
# list is ordered by name, so T0 and R0 come first.
proc sram_banks {block} {
  set template {}
  set reference {}
  set capture {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::sram_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set name [$inst getName]
    if {[string match {u_tx.g_bank*} $name]} {
      lappend template $name
    } elseif {[regexp {^u_ref_buf\.u_r[0-9]} $name]} {
      lappend reference $name
    } elseif {[regexp {^u_c[01]\.} $name]} {
      lappend capture $name
    } else {
      error "SRAM $name has no role by its path"
    }
  }
  set banks [dict create \
    template [lsort -dictionary $template] \
    reference [lsort -dictionary $reference] \
    capture [lsort -dictionary $capture]]
  if {[llength $template] != 4 || [llength $reference] < 1 || [llength $capture] != 2} {
    error "expected 4 template banks, reference banks and 2 capture banks, found\
      [llength $template], [llength $reference], [llength $capture]"
  }
  return $banks
}
