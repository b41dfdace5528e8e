source [file join [file dirname [info script]] common.tcl]
read_libraries slow
read_db $::env(ECO_START)
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# START CELLS
set channel [open $eco_dir/start_instances.txt w]
foreach inst [$block getInsts] {
  puts $channel [$inst getName]
}
close $channel

# LOGIC
# Dead gates go first, then the new nets, cells and connections, and last
# the nets that the dead gates drove.
set records [read_plan]
set removed_cells 0
foreach record $records {
  if {[lindex $record 0] eq "remove_inst"} {
    odb::dbInst_destroy [find_inst $block [lindex $record 1]]
    incr removed_cells
  }
}
set new_cells {}
foreach record $records {
  switch [lindex $record 0] {
    net {
      odb::dbNet_create $block [lindex $record 1]
    }
    inst {
      lassign $record kind name master_name x y
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend new_cells $inst
    }
  }
}
foreach record $records {
  switch [lindex $record 0] {
    pin -
    reconnect {
      connect_pin $block {*}[lrange $record 1 3]
    }
  }
}
foreach record $records {
  if {[lindex $record 0] eq "remove_net"} {
    set net [find_net $block [lindex $record 1]]
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
      error "eco: net [lindex $record 1] still has pins"
    }
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $new_cells] cells added, $removed_cells removed"

# FILL UNDER THE NEW CELLS
# Fill is taken out only around the new cells, so that they find free sites
# near their anchors and the rest of the fill stays as it was.
set window [expr {int($::env(ECO_FILL_WINDOW_UM) * [$block getDbUnitsPerMicron])}]
set boxes {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lappend boxes [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  set bbox [$inst getBBox]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$bbox xMax] > $x0 && [$bbox xMin] < $x1 && [$bbox yMax] > $y0 && [$bbox yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
puts "eco: $fill_removed fill cells removed around the new cells"

# PLACEMENT
place_new_cells $block
global_connect
check_placement -verbose

write_db $eco_dir/1_patch.odb
