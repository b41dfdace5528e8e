# LIBRARIES
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set out_dir $::env(PNR_OUT)
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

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
# Template banks are the single-port SRAMs outside the reference buffer,
# ordered by name, so T0 is the first.
proc sram_banks {block} {
  set template {}
  set reference {}
  set capture {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
      lappend capture $name
    } elseif {$master eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
      if {[string match -nocase *ref* $name]} {
        lappend reference $name
      } else {
        lappend template $name
      }
    }
  }
  set banks [dict create \
    template [lsort -dictionary $template] \
    reference [lsort -dictionary $reference] \
    capture [lsort -dictionary $capture]]
  if {[llength $template] != 4 || [llength $reference] != 3 || [llength $capture] != 2} {
    error "expected 4 template, 3 reference and 2 capture banks, found\
      [llength $template], [llength $reference], [llength $capture]"
  }
  if {![string match *u_c0* [lindex $capture 0]] || ![string match *u_c1* [lindex $capture 1]]} {
    error "capture banks not found as u_c0 and u_c1: $capture"
  }
  return $banks
}
