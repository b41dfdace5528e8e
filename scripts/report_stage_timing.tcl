source [file join [file dirname [info script]] .. flow setup.tcl]
set stage $::env(REPORT_STAGE)
read_stage $stage
estimate_parasitics -placement

puts "stage $stage mode $::env(SDC_MODE)"
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts [format "%-9s %-5s no path" $name $kind]
      continue
    }
    set path [lindex $paths 0]
    puts [format "%-9s %-5s %8.3f ns  %s" $name $kind [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
report_tns
report_wns
