source [file join [file dirname [info script]] common.tcl]
read_libraries slow
read_db $::env(ECO_START)
set block [ord::get_db_block]

# START CELLS
set channel [open $eco_dir/start_instances.txt w]
foreach inst [$block getInsts] {
  puts $channel [$inst getName]
}
close $channel

# USED SPARES
# Only the spares that the plan uses and the tie nets that they leave lose
# dont_touch, and they take it again once connected. A used spare must be an
# unconnected one of the finished database.
set records [read_plan]
set spares {}
set ties {}
foreach record $records {
  switch [lindex $record 0] {
    spare {
      set inst [find_inst $block [lindex $record 1]]
      if {[[$inst getMaster] getName] ne [lindex $record 2]} {
        error "eco: [$inst getName] is not a [lindex $record 2]"
      }
      if {![$inst isDoNotTouch]} {
        error "eco: spare [$inst getName] is not dont_touch in the start database"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          error "eco: spare [$inst getName] already drives [[$iterm getNet] getName]"
        }
      }
      lappend spares $inst
    }
    tie {
      set net [find_net $block [lindex $record 1]]
      if {![$net isDoNotTouch]} {
        error "eco: tie net [$net getName] is not dont_touch in the start database"
      }
      lappend ties $net
    }
  }
}
foreach inst $spares {
  $inst setDoNotTouch 0
}
foreach net $ties {
  $net setDoNotTouch 0
}

# CONNECTIONS
set nets_created 0
set pins_connected 0
foreach record $records {
  if {[lindex $record 0] eq "net"} {
    odb::dbNet_create $block [lindex $record 1]
    incr nets_created
  }
}
foreach record $records {
  switch [lindex $record 0] {
    output -
    connect -
    reconnect {
      connect_pin $block {*}[lrange $record 1 3]
      incr pins_connected
    }
  }
}

foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $ties {
  $net setDoNotTouch 1
}

# No cell may come or go in a metal-only patch.
set start [start_instances]
if {[llength [$block getInsts]] != [dict size $start]} {
  error "eco: the patch changed the number of cells"
}
puts "eco: [llength $spares] spares used, $nets_created nets created, $pins_connected pins connected, no cell added"

write_db $eco_dir/1_patch.odb
