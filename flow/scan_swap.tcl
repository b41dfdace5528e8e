source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_domains.tcl]
read_stage 2_pins

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

# SWAP
# The scan flops have two more pins, which swapMaster refuses, so each flop
# is rebuilt under its own name with its connections.
proc replace_master {inst master} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $name]} {
    continue
  }
  set domain [scan_domain $inst]
  if {$domain eq ""} {
    lappend kept [$inst getName]
    continue
  }
  set inst [replace_master $inst [$db findMaster [dict get $scan_twin $name]]]
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
  dict incr per_domain $domain
}
puts "scan_swap: $swapped flops swapped, [llength $kept] kept plain"
dict for {domain count} $per_domain {
  puts "scan_swap: $domain $count"
}
foreach name $kept {
  puts "scan_swap: kept $name"
}
if {$swapped == 0} {
  error "scan_swap: no flop was swapped"
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates that it infers low. Every gate
# that clocks flops directly takes scan_en, so shift reaches all flops; the
# controllers' gates feed a clock mux, not flops, and keep their tie.
set gates_tied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_pin [$inst findITerm SCE]
  if {[$test_pin getNet] eq $scan_enable} {
    continue
  }
  set clocks_flops 0
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    set sink_master [[[$sink getInst] getMaster] getName]
    if {[[$sink getMTerm] getName] eq "CLK" && $sink_master in $scan_masters} {
      set clocks_flops 1
      break
    }
  }
  if {$clocks_flops} {
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr gates_tied
  }
}
puts "scan_swap: $gates_tied inferred clock gates take scan_en"

write_db $out_dir/3_scan_swap.odb
