# usage: SHORT_ODB=DB SHORT_DIR=WORK_DIR with the ECO stages' environment, in a layout session
source [file join [file dirname [info script]] .. .. flow eco common.tcl]
set work_dir $::env(SHORT_DIR)
set plain_master sg13g2_buf_1
file mkdir $work_dir

read_libraries {slow fast}
read_db $::env(SHORT_ODB)
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set db [ord::get_db]
set block [ord::get_db_block]

# DELAY CELLS OF THE WORST HOLD PATHS THAT HAVE ANY
# Every delay cell on the 50 worst hold paths of each path group. The worst
# path with delay cells alone may keep its hold without them, since the
# repair can put in more delay than a path needs (0.084 ns left on release
# 5.0's derivative), so all of them go.
set delays {}
set paths 0
set slack ""
foreach end [find_timing_paths -path_delay min -group_path_count 50 -sort_by_slack] {
  set found 0
  foreach pin [[$end path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && [string match sg13g2_dlygate* [get_property $inst ref_name]]} {
      lappend delays [get_full_name $inst]
      set found 1
    }
  }
  if {$found} {
    incr paths
    if {$slack eq ""} {
      set slack [sta::format_time [$end slack] 3]
    }
  }
}
if {$delays eq ""} {
  error "short_hold: no delay cell on the 50 worst hold paths of any path group"
}

# PLAIN BUFFERS IN THEIR PLACE
set nets {}
foreach name [lsort -unique $delays] {
  set inst [$block findInst $name]
  lappend nets [[[$inst findITerm X] getNet] getName]
  if {![$inst swapMaster [$db findMaster $plain_master]]} {
    error "short_hold: $name cannot take $plain_master"
  }
}
write_db $work_dir/1_patch.odb

set channel [open $work_dir/plan.tsv w]
foreach net $nets {
  puts $channel "touched\t$net"
}
close $channel
puts "short_hold: the [llength [lsort -unique $delays]] delay cells of $paths hold paths, 50 at most in each path group, the worst of slack $slack ns, are $plain_master in $work_dir/1_patch.odb"
