set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set corner $::env(HOLD_CORNER)
set sram_masters $::env(SRAM_MASTERS)
if {![llength $sram_masters]} {
  error "sram_hold_report: SRAM_MASTERS names no SRAM master"
}

# CORNER
switch $corner {
  slow { set cell_lib sg13g2_stdcell_slow_1p08V_125C; set sram_lib slow_1p08V_125C }
  fast { set cell_lib sg13g2_stdcell_fast_1p32V_m40C; set sram_lib fast_1p32V_m55C }
  default { error "sram_hold_report: unknown corner $corner" }
}
read_liberty $platform_dir/lib/$cell_lib.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_lib.lib
}
read_db $::env(HOLD_ODB)
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
read_spef $::env(HOLD_SPEF)

# HOLD AT EVERY SRAM INPUT
# The worst hold path into each timed input pin, with the library's hold
# requirement and the delay cells that repair put on the path.
set rows [list [join {macro master pin hold_requirement slack delay_cells} \t]]
set misses 0
foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
  set macro [get_full_name $cell]
  set master [get_property $cell ref_name]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    if {![llength $ends]} {
      continue
    }
    set end [lindex $ends 0]
    set delay_cells 0
    foreach point [[$end path] pins] {
      set ref [get_property [get_cells -of_objects $point] ref_name]
      if {[string match sg13g2_dlygate* $ref] && [get_property $point direction] eq "output"} {
        incr delay_cells
      }
    }
    set slack [$end slack]
    if {$slack < 0} {
      incr misses
    }
    lappend rows [join [list $macro $master [get_property $pin lib_pin_name] \
      [format %.4f [expr {[$end margin] * 1e9}]] [format %.4f [expr {$slack * 1e9}]] $delay_cells] \t]
  }
}
set channel [open $::env(HOLD_FILE) w]
puts $channel [join $rows \n]
close $channel
puts "sram_hold_report: $corner corner, [expr {[llength $rows] - 1}] SRAM inputs, $misses with negative hold slack"
