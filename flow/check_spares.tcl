set odb $::env(SPARES_ODB)
set used_list ""
if {[info exists ::env(SPARES_USED)]} {
  set used_list $::env(SPARES_USED)
}
set problems {}

# SPARE TABLES
# The cells and their pin-to-tie map are read from the placement script
# itself, so that the check follows any change there. Only the two table
# assignments are run.
set channel [open [file join [file dirname [info script]] spares.tcl]]
set command ""
foreach line [split [read $channel] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[regexp {^\s*set\s+(spare_cells|spare_ties)\s} $command]} {
      eval $command
    }
    set command ""
  }
}
close $channel
if {![info exists spare_cells] || ![info exists spare_ties]} {
  error "check_spares: no spare_cells or spare_ties table in spares.tcl"
}

# USED SPARES
# One instance name a line, with blank lines and # comments ignored. An
# empty SPARES_USED means that no spare is used.
set used {}
if {$used_list ne ""} {
  set channel [open $used_list]
  foreach line [split [read $channel] "\n"] {
    set name [string trim [regsub {#.*} $line ""]]
    if {$name ne ""} {
      dict set used $name 0
    }
  }
  close $channel
}

read_db $odb
set block [ord::get_db_block]

# CLUSTERS
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> prefix]} {
    dict set clusters $prefix 1
  }
}
set clusters [lsort -dictionary [dict keys $clusters]]
if {![llength $clusters]} {
  error "check_spares: no spare clusters in $odb"
}
if {[info exists ::env(SPARES_CLUSTERS)] && $::env(SPARES_CLUSTERS) ne ""
    && [llength $clusters] != $::env(SPARES_CLUSTERS)} {
  lappend problems "[llength $clusters] spare clusters, expected $::env(SPARES_CLUSTERS)"
}

set cells 0
set gates 0
set used_count 0
set unused_count 0
foreach prefix $clusters {

  # Ties
  set tie_nets {}
  dict for {tie entry} $spare_ties {
    lassign $entry master pin
    set name ${prefix}_tie_$tie
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is missing"
      continue
    }
    incr cells
    if {[[$inst getMaster] getName] ne $master} {
      lappend problems "$name is a [[$inst getMaster] getName], not a $master"
    }
    if {![$inst isDoNotTouch]} {
      lappend problems "$name is not dont_touch"
    }
    set net [$block findNet ${name}_net]
    if {$net eq "NULL"} {
      lappend problems "${name}_net is missing"
      continue
    }
    dict set tie_nets $tie $net
    if {![$net isDoNotTouch]} {
      lappend problems "tie net ${name}_net is not dont_touch"
    }
    set output [$inst findITerm $pin]
    if {$output eq "NULL" || [$output getNet] ne $net} {
      lappend problems "tie net ${name}_net is not driven by $name/$pin"
    }
    if {[llength [$net getBTerms]]} {
      lappend problems "tie net ${name}_net reaches a port"
    }
  }

  # Loads that the tie nets may have: any input of the cluster's spares that
  # the table puts there
  set allowed {}
  foreach {suffix master pins} $spare_cells {
    foreach {pin tie} $pins {
      dict set allowed ${prefix}_$suffix/$pin $tie
    }
  }
  dict for {tie net} $tie_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set term [$inst getName]/[[$iterm getMTerm] getName]
      if {[$inst getName] eq "${prefix}_tie_$tie"} {
        continue
      }
      if {![dict exists $allowed $term] || [dict get $allowed $term] ne $tie} {
        lappend problems "tie net [$net getName] reaches $term"
      }
    }
  }

  # Gates
  foreach {suffix master pins} $spare_cells {
    set name ${prefix}_$suffix
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is missing"
      continue
    }
    incr cells
    incr gates
    if {[[$inst getMaster] getName] ne $master} {
      lappend problems "$name is a [[$inst getMaster] getName], not a $master"
    }
    set is_used [dict exists $used $name]
    if {$is_used} {
      dict set used $name 1
      incr used_count
    } else {
      incr unused_count
    }
    if {!$is_used && ![$inst isDoNotTouch]} {
      lappend problems "unused spare $name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$is_used} {
          if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            lappend problems "used spare $name drives nothing on $pin"
          }
        } elseif {$net ne "NULL"} {
          lappend problems "unused spare $name has its output $pin on net [$net getName]"
        }
        continue
      }
      if {![dict exists $pins $pin]} {
        lappend problems "$name/$pin is not in the spare table"
        continue
      }
      if {$is_used} {
        if {$net eq "NULL"} {
          lappend problems "used spare $name has its input $pin unconnected"
        }
        continue
      }
      set tie [dict get $pins $pin]
      set expected ${prefix}_tie_${tie}_net
      if {$net eq "NULL"} {
        lappend problems "unused spare $name has its input $pin unconnected, expected on $expected"
      } elseif {[$net getName] ne $expected} {
        lappend problems "unused spare $name has its input $pin on [$net getName], expected on $expected"
      }
    }
  }
}

dict for {name found} $used {
  if {!$found} {
    lappend problems "$name is in the used list but is no spare gate"
  }
}

if {[llength $problems]} {
  foreach problem [lrange $problems 0 49] {
    puts "check_spares: $problem"
  }
  error "check_spares: [llength $problems] problems in $odb"
}
puts "check_spares: [llength $clusters] clusters, $cells spare cells, $gates gates:\
  $used_count used, $unused_count unused, all unused dont_touch and tied"
