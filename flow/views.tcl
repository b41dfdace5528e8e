set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set out_dir $::env(VIEW_OUT)
set view $::env(VIEW)
set sram_masters $::env(SRAM_MASTERS)
if {![llength $sram_masters]} {
  error "views: SRAM_MASTERS names no SRAM master"
}
source [file join [file dirname [info script]] spef_scale.tcl]

set_thread_count $::env(VIEW_THREADS)

# CORNERS
# Cell and SRAM views of each corner. The platform ships one set of
# extraction rules, so the slow and fast corners scale its capacitance by
# 1.12 and 0.88, the spread at which the block is signed off.
set corner_views {
  slow {cells sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C capacitance 1.12}
  typ  {cells sg13g2_stdcell_typ_1p20V_25C   sram typ_1p20V_25C   capacitance 1.0}
  fast {cells sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C capacitance 0.88}
}

proc spef_of {corner} {
  return [file join $::out_dir ilama_dpd_$corner.spef]
}

# A timing session holds exactly one corner, because with several loaded the
# fast view takes the slow corner's clock-to-output.
proc load_corner {corner} {
  set views [dict get $::corner_views $corner]
  read_liberty $::platform_dir/lib/[dict get $views cells].lib
  foreach master $::sram_masters {
    read_liberty $::sram_dir/lib/${master}_[dict get $views sram].lib
  }
  read_db $::env(VIEW_DB)
  read_spef [spef_of $corner]
}

# VIEW_GRADE is required, because the committed SDC falls back to 124.8 MHz
# without a grade. scripts/check_views.py same-arcs reads the grade line.
proc read_mode_sdc {} {
  set ::env(SDC_MODE) $::env(VIEW_MODE)
  set ::env(SDC_GRADE) $::env(VIEW_GRADE)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  puts [format "views: grade %s, dac_clk period %.4f ns" $::env(VIEW_GRADE) [get_property [get_clocks dac_clk] period]]
}

# Worst setup and hold slack and the total negative slack, in ns
proc slack_figures {} {
  set figures {}
  foreach {command pattern} {
    {report_worst_slack -max -digits 4} {worst slack max\s+(\S+)}
    {report_worst_slack -min -digits 4} {worst slack min\s+(\S+)}
    {report_tns -digits 4} {tns max\s+(\S+)}
  } {
    with_output_to_variable text $command
    if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
      error "views: no figure in the output of '$command': [string trim $text]"
    }
    lappend figures $value
  }
  return $figures
}

proc slack_file {mode} {
  return [file join $::out_dir work $::env(VIEW_GRADE) ilama_dpd_$mode.slack]
}

# Every net with a load must carry extracted parasitics. The unused SRAM
# outputs drive no net and are the only drivers that may go without.
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "views: no count of unannotated drivers in the annotation report"
  }
  set lines [lrange [split [string trim $text] "\n"] 1 end]
  set listed 0
  set loaded {}
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      error "views: unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend loaded $name
    }
  }
  if {$listed != $count} {
    error "views: the annotation report counts $count unannotated drivers but lists $listed"
  }
  if {[regexp {Found (\d+) partially unannotated} $text -> partial] && $partial} {
    error "views: $partial drivers are partly without parasitics"
  }
  if {[llength $loaded]} {
    error "views: [llength $loaded] loaded nets have no parasitics, such as [lrange $loaded 0 4]"
  }
  puts "views: every loaded net is annotated ($count unloaded drivers left out)"
}

switch $view {
  abstract {
    read_db $::env(VIEW_DB)
    set block [ord::get_db_block]

    # LEF ABSTRACT
    # Every layer in use is blocked over the whole die, so the top level
    # routes no wire across the block and meets it only at its pins.
    set lef [file join $out_dir work ilama_dpd.lef]
    write_abstract_lef -bloat_occupied_layers $lef
    set channel [open $lef]
    set text [read $channel]
    close $channel
    set missing {}
    foreach term [$block getBTerms] {
      if {![regexp "\n\\s*PIN [string map {\[ \\\[ \] \\\]} [$term getName]]\\s*\n" $text]} {
        lappend missing [$term getName]
      }
    }
    if {[llength $missing]} {
      error "views: the abstract lacks [llength $missing] ports: [lrange $missing 0 9]"
    }
    if {![regexp {\n\s*OBS\s*\n} $text]} {
      error "views: the abstract has no obstructions"
    }
    file rename -force $lef [file join $out_dir ilama_dpd.lef]

    # PARASITICS
    # The typical SPEF is the extraction itself.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef [spef_of typ]
    foreach corner {slow fast} {
      write_scaled_spef [spef_of typ] [spef_of $corner] [dict get $corner_views $corner capacitance]
    }
  }

  constraints {
    # CONSTRAINTS OF ONE MODE
    # Written at the slow corner, where the port budgets take their reference
    # registers.
    load_corner slow
    read_mode_sdc
    check_annotation
    set mode $::env(VIEW_MODE)
    set grade $::env(VIEW_GRADE)
    set channel [open [slack_file $mode] w]
    puts $channel [slack_figures]
    close $channel
    set written [file join $out_dir work $grade ilama_dpd_$mode.written.sdc]
    write_sdc -map_hpins -digits 4 $written
    set source [open $written]
    set target [open [file join $out_dir $grade ilama_dpd_$mode.sdc] w]
    puts $target "# Generated by flow/views.tcl from constraints/ilama_dpd.sdc, $mode mode, $grade MHz grade, on the routed ilama_dpd; do not edit."
    fcopy $source $target
    close $source
    close $target
  }

  timing {
    # LIBERTY VIEW OF ONE MODE AND CORNER
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    load_corner $corner
    read_mode_sdc
    check_annotation
    write_timing_model -library_name ilama_dpd_${mode}_$corner -cell_name ilama_dpd \
      [file join $::env(VIEW_LIB_DIR) ilama_dpd_${mode}_$corner.lib]
  }

  replay {
    # STAND-ALONE CONSTRAINTS
    # A written SDC is read alone, without the mode, the tree flag or the
    # sign-off command's SDC procedures, and must give the slacks that the
    # committed SDC gave at the same grade.
    set mode $::env(VIEW_MODE)
    load_corner slow
    read_sdc $::env(VIEW_SDC)
    set channel [open [slack_file $mode]]
    set expected [string trim [read $channel]]
    close $channel
    set found [slack_figures]
    puts "views: $mode slacks $found, from the committed SDC at $::env(VIEW_GRADE) MHz $expected"
    foreach name {setup hold tns} want $expected got $found {
      if {abs($want - $got) > 0.0005} {
        error "views: $::env(VIEW_SDC) gives $name $got ns where the committed SDC at $::env(VIEW_GRADE) MHz gives $want ns"
      }
    }
  }

  default {
    error "views: unknown view '$view'"
  }
}
