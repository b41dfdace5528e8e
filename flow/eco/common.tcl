set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set sram_masters $::env(SRAM_MASTERS)
set eco_dir $::env(ECO_OUT)
set_thread_count $::env(PNR_THREADS)

# LIBRARIES
# The slow corner alone, or the slow and fast corners for hold and the final
# timing.
proc read_libraries {corners} {
  if {$corners eq "slow"} {
    read_liberty $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach master $::sram_masters {
      read_liberty $::sram_dir/lib/${master}_slow_1p08V_125C.lib
    }
    return
  }
  define_corners slow fast
  read_liberty -corner slow $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach master $::sram_masters {
    read_liberty -corner slow $::sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $::sram_dir/lib/${master}_fast_1p32V_m55C.lib
  }
}
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# PLAN
# Records of the derived patch, one per line, fields split by tabs.
proc read_plan {} {
  set records {}
  set channel [open $::eco_dir/plan.tsv]
  while {[gets $channel line] >= 0} {
    if {$line ne ""} {
      lappend records [split $line "\t"]
    }
  }
  close $channel
  return $records
}

proc plan_field {kind} {
  set values {}
  foreach record [read_plan] {
    if {[lindex $record 0] eq $kind} {
      lappend values [lindex $record 1]
    }
  }
  return $values
}

# START CELLS
# The release database's instances, written by the patch stage before it
# changes anything. Every other instance is new.
proc start_instances {} {
  set channel [open $::eco_dir/start_instances.txt]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  set start {}
  foreach name $names {
    dict set start $name 1
  }
  return $start
}

proc new_instances {block} {
  set start [start_instances]
  set result {}
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
      lappend result $inst
    }
  }
  return $result
}

# Start cells are locked through every step that may place or move cells,
# and take their own status again before the database is written.
proc lock_start_cells {block} {
  set start [start_instances]
  set ::unlock_list {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
      set status [$inst getPlacementStatus]
      if {$status ni {LOCKED FIXED COVER}} {
        lappend ::unlock_list $inst $status
        $inst setPlacementStatus LOCKED
      }
    }
  }
}

proc unlock_start_cells {} {
  foreach {inst status} $::unlock_list {
    $inst setPlacementStatus $status
  }
  set ::unlock_list {}
}

proc place_new_cells {block} {
  lock_start_cells $block
  detailed_placement
  unlock_start_cells
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name not found"
  }
  return $net
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name not found"
  }
  return $inst
}

proc connect_pin {block inst_name pin net_name} {
  set inst [find_inst $block $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [find_net $block $net_name]
}

# Marks a net as edited inside an incremental global-route session by
# connecting its pins again. Pins of dont_touch cells are left alone, except
# the driver's. The flags of that driver and of the net are cleared for the
# reconnection and set again.
proc mark_edited {block name} {
  set net [find_net $block $name]
  set net_flag [$net isDoNotTouch]
  $net setDoNotTouch 0
  set marked 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set flag [$inst isDoNotTouch]
    if {$flag && ![$iterm isOutputSignal]} {
      continue
    }
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $flag
    incr marked
  }
  $net setDoNotTouch $net_flag
  if {$marked == 0} {
    error "eco: no pin of $name could be connected again"
  }
}
