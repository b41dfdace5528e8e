source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_domains.tcl]
read_stage 5_place

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 32
set chain_limit 300
set and_master [$db findMaster sg13g2_and2_1]

# A synchronizer's first stage is stitched straight into its second, and no
# chain ends on it or on a reset synchronizer flop, because the crossing
# checks would take that scan output for a second reader of a metastable node.
set first_stage_pattern {*stage1*}
set no_end_patterns {*stage1* *stage2*}

# FLOPS BY DOMAIN
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set domain [scan_domain $inst]
  if {$domain eq ""} {
    error "scan_stitch: scan flop [$inst getName] has no scannable clock"
  }
  dict set flops [$inst getName] $domain
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

proc sync_partner {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set partners {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $::flops $name]} {
      lappend partners $name
    }
  }
  if {[llength $partners] == 1} {
    return [lindex $partners 0]
  }
  return ""
}

# UNITS
set glued {}
set units {}
foreach name [lsort -dictionary [dict keys $flops]] {
  if {![string match $first_stage_pattern $name]} {
    continue
  }
  set partner [sync_partner [$block findInst $name]]
  if {$partner ne "" && [dict get $flops $partner] eq [dict get $flops $name]} {
    lappend units [list $name $partner]
    dict set glued $name 1
    dict set glued $partner 1
  }
}
foreach name [lsort -dictionary [dict keys $flops]] {
  if {![dict exists $glued $name]} {
    lappend units [list $name]
  }
}

set per_domain {}
foreach unit $units {
  set domain [dict get $flops [lindex $unit 0]]
  set inst [$block findInst [lindex $unit 0]]
  lassign [$inst getLocation] x y
  dict lappend per_domain $domain [list $unit $x $y]
}

# CHAINS PER DOMAIN
# Every domain gets the chains that its limit needs, and the rest go one by
# one to the domain with the longest chains.
set chains_of {}
set flops_of {}
set used 0
dict for {domain entries} $per_domain {
  set count 0
  foreach entry $entries {
    incr count [llength [lindex $entry 0]]
  }
  dict set flops_of $domain $count
  dict set chains_of $domain [expr {($count + $chain_limit - 1) / $chain_limit}]
  incr used [dict get $chains_of $domain]
}
if {$used > $chain_count} {
  error "scan_stitch: $used chains needed, $chain_count available"
}
for {} {$used < $chain_count} {incr used} {
  set longest ""
  set length 0.0
  dict for {domain count} $flops_of {
    set average [expr {double($count) / [dict get $chains_of $domain]}]
    if {$average > $length} {
      set length $average
      set longest $domain
    }
  }
  dict incr chains_of $longest
}

# ORDER BY LOCATION
# A domain is cut into slabs from south to north, one a chain. Each chain
# runs east along the lower half of its slab and back west along the upper
# half, so it starts and ends near the test ports on the west edge.
proc slab_order {entries} {
  set entries [lsort -integer -index 2 $entries]
  set half [expr {[llength $entries] / 2}]
  set lower [lsort -integer -index 1 [lrange $entries 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $entries $half end]]
  return [concat $lower $upper]
}

set chains {}
dict for {domain entries} $per_domain {
  set entries [lsort -integer -index 2 $entries]
  set slabs [dict get $chains_of $domain]
  set total [dict get $flops_of $domain]
  set slab {}
  set done 0
  set index 1
  foreach entry $entries {
    lappend slab $entry
    incr done [llength [lindex $entry 0]]
    if {$done >= round(double($total) * $index / $slabs) && $index < $slabs} {
      lappend chains [list $domain [slab_order $slab]]
      set slab {}
      incr index
    }
  }
  lappend chains [list $domain [slab_order $slab]]
}

proc mean_y {chain} {
  set sum 0.0
  foreach entry [lindex $chain 1] {
    set sum [expr {$sum + [lindex $entry 2]}]
  }
  return [expr {$sum / max(1, [llength [lindex $chain 1]])}]
}
set ranked {}
foreach chain $chains {
  lappend ranked [list [mean_y $chain] $chain]
}
set chains {}
foreach item [lsort -real -index 0 $ranked] {
  lappend chains [lindex $item 1]
}

proc flop_names {entries} {
  set names {}
  foreach entry $entries {
    lappend names {*}[lindex $entry 0]
  }
  return $names
}

proc ends_badly {name} {
  foreach pattern $::no_end_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# STITCH
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return [$bterm getNet]
}

# The RTL ties scan_out low, so those drivers are removed before the chain
# takes over.
proc free_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set inst [$iterm getInst]
      $iterm disconnect
      set loads 0
      foreach other [$inst getITerms] {
        if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
      }
    }
  }
}

set order [open $out_dir/scan_chains.txt w]
puts $order "# chain position domain instance"
set total 0
set index 0
foreach chain $chains {
  lassign $chain domain entries
  set names [flop_names $entries]
  if {[ends_badly [lindex $names end]]} {
    for {set k [expr {[llength $entries] - 1}]} {$k >= 0} {incr k -1} {
      if {![ends_badly [lindex [lindex $entries $k 0] end]]} {
        set entries [concat [lreplace $entries $k $k] [list [lindex $entries $k]]]
        break
      }
    }
    set names [flop_names $entries]
    if {[ends_badly [lindex $names end]]} {
      error "scan_stitch: chain $index can only end on a synchronizer"
    }
  }
  if {[llength $names] > $chain_limit} {
    error "scan_stitch: chain $index holds [llength $names] flops"
  }

  set previous [port_net "scan_in\[$index\]"]
  set position 0
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $previous
    set previous [q_net $inst]
    puts $order "$index $position $domain $name"
    incr position
  }

  set output [port_net "scan_out\[$index\]"]
  free_output $output
  # The gate takes scan_en from the last flop's own branch of the scan_en
  # tree, because the port itself is held by case analysis and gets no buffers.
  set last [$block findInst [lindex $names end]]
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$last findITerm SCE] getNet]
  [$gate findITerm X] connect $output
  lassign [$last getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  puts "scan_stitch: chain $index $domain [llength $names] flops"
  incr total [llength $names]
  incr index
}
close $order
puts "scan_stitch: $total flops in $index chains"

global_connect
write_db $out_dir/6_scan_stitch.odb
