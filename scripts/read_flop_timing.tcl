set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set odb $::env(READ_TIMING_ODB)
set sram_masters $::env(SRAM_MASTERS)
if {![llength $sram_masters]} {
  error "read_flop_timing: SRAM_MASTERS names no SRAM master"
}

# SLOW CORNER
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_db $odb

# PARASITICS
# A placed design is estimated with ideal clocks. A routed one is extracted
# and its clocks propagate, so its reads gain the SRAM clocks' lead.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::env(SDC_MODE) func
set ::clock_tree_built $routed
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
if {$routed} {
  set spef [file rootname $::env(READ_TIMING_FILE)].spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted parasitics, propagated clocks"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics, ideal clocks"
}
set period [get_property [get_clocks dac_clk] period]

# READ PATHS
# One path through each used output of a read port, port A of the
# single-port banks and port B of the two-port banks. The arrival at the
# output is taken from the path itself, so that its edge matches the
# endpoint's.
set rows [list [join {macro master pin endpoint slack output_arrival end_arrival setup} \t]]
set macros 0
foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {$master ni $sram_masters} {
    error "read_flop_timing: $name is $master, which SRAM_MASTERS does not name"
  }
  switch -glob $master {
    RM_IHPSG13_1P_* { set port A }
    RM_IHPSG13_2P_* { set port B }
    default { error "read_flop_timing: unknown macro $master" }
  }
  incr macros
  foreach pin [get_pins -quiet $name/${port}_DOUT*] {
    set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      continue
    }
    set end [lindex $ends 0]
    set output_arrival ""
    foreach point [get_property $end points] {
      if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
        set output_arrival [get_property $point arrival]
      }
    }
    if {$output_arrival eq ""} {
      error "read_flop_timing: the path through [get_full_name $pin] does not pass it"
    }
    lappend rows [join [list $name $master [lindex [split [get_full_name $pin] /] end] \
      [get_full_name [$end pin]] [format %.4f [get_property $end slack]] [format %.4f $output_arrival] \
      [format %.4f [expr {[[$end path] arrival] * 1e9}]] [format %.4f [expr {[$end margin] * 1e9}]]] \t]
  }
}
if {!$macros} {
  error "read_flop_timing: no SRAM found"
}

set channel [open $::env(READ_TIMING_FILE) w]
puts $channel "# $odb, func, slow corner, $parasitics, dac_clk period $period ns"
puts $channel [join $rows \n]
close $channel
puts "read_flop_timing: [expr {[llength $rows] - 1}] read paths, dac_clk period $period ns"
