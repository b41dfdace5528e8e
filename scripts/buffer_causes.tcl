# BUFFER CAUSES: READS OF THE CHECKPOINTS
# Two jobs for scripts/buffer_causes.py, which reads what they write. Neither
# changes a database.
#   CAUSES_JOB=stage: the instances of the checkpoint CAUSES_STAGE (name and
#     master), and with CAUSES_CONNECTIONS=1 also the place and the nets of
#     the pins of every instance (cells_<stage>.txt).
#   CAUSES_JOB=timing: on the finished database with its parasitics, in one
#     mode (CAUSES_MODE) at one corner (CAUSES_CORNER), for every cell listed
#     in CAUSES_DIR/cells.txt: worst setup and hold slack through its output,
#     the arrivals at its input and output, the slew at its output and the
#     capacitance of its input and output nets.
set job $::env(CAUSES_JOB)
set dir $::env(CAUSES_DIR)
set pnr_dir $::env(PNR_OUT)

proc pin_nets {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    set entry "[[$iterm getMTerm] getName]=[$net getName]"
    if {[$iterm isOutputSignal]} {
      lappend outputs $entry
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $entry
    }
  }
  return [list [join $inputs ,] [join $outputs ,]]
}

if {$job eq "stage"} {
  set stage $::env(CAUSES_STAGE)
  read_db $pnr_dir/$stage.odb
  set block [ord::get_db_block]
  set channel [open $dir/insts_$stage.txt w]
  set count 0
  foreach inst [$block getInsts] {
    puts $channel "[$inst getName] [[$inst getMaster] getName]"
    incr count
  }
  close $channel
  if {$count == 0} {
    error "buffer_causes: $stage.odb has no instances"
  }
  if {[info exists ::env(CAUSES_CONNECTIONS)] && $::env(CAUSES_CONNECTIONS)} {
    set channel [open $dir/cells_$stage.txt w]
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] x y
      lassign [pin_nets $inst] inputs outputs
      puts $channel "[$inst getName] [[$inst getMaster] getName] $x $y | $inputs | $outputs"
    }
    close $channel
  }
  puts "buffer_causes: $stage, $count instances"
  exit
}

if {$job ne "timing"} {
  error "buffer_causes: unknown job $job"
}

# CORNER AND MODE
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set corner $::env(CAUSES_CORNER)
set mode $::env(CAUSES_MODE)
switch $corner {
  slow { set cell_lib sg13g2_stdcell_slow_1p08V_125C; set sram_lib slow_1p08V_125C }
  fast { set cell_lib sg13g2_stdcell_fast_1p32V_m40C; set sram_lib fast_1p32V_m55C }
  default { error "buffer_causes: unknown corner $corner" }
}
read_liberty $platform_dir/lib/$cell_lib.lib
foreach master $::env(SRAM_MASTERS) {
  read_liberty $sram_dir/lib/${master}_$sram_lib.lib
}
read_db $::env(CAUSES_ODB)
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
read_spef $::env(CAUSES_SPEF)

# A slack or arrival that no path sets is written as none.
proc value {object property} {
  set result [get_property $object $property]
  if {$result eq "" || abs($result) > 1e6} {
    return none
  }
  return [format %.4f $result]
}

proc worst {object kind} {
  set values {}
  foreach edge {rise fall} {
    set result [value $object ${kind}_$edge]
    if {$result ne "none"} {
      lappend values $result
    }
  }
  if {![llength $values]} {
    return none
  }
  return [expr {[string match *max* $kind] ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

set channel [open $dir/cells.txt]
set names [split [string trim [read $channel]] \n]
close $channel
if {![llength $names]} {
  error "buffer_causes: $dir/cells.txt lists no cell"
}
set rows [list [join {cell setup_slack hold_slack in_arrival_max out_arrival_max in_arrival_min out_arrival_min out_slew in_cap out_cap} \t]]
foreach name $names {
  set cell [get_cells -quiet $name]
  if {![llength $cell]} {
    error "buffer_causes: no cell $name in the database"
  }
  set in_pin [get_pins -of_objects $cell -filter "direction == input"]
  set out_pin [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $in_pin] != 1 || [llength $out_pin] != 1} {
    error "buffer_causes: $name has [llength $in_pin] inputs and [llength $out_pin] outputs, not one of each"
  }
  # An unconnected pin gives the net NULL.
  set in_net [get_nets -quiet -of_objects $in_pin]
  set out_net [get_nets -quiet -of_objects $out_pin]
  set in_cap [expr {$in_net in {"" NULL} ? "none" : [format %.5f [get_property $in_net capacitance]]}]
  set out_cap [expr {$out_net in {"" NULL} ? "none" : [format %.5f [get_property $out_net capacitance]]}]
  lappend rows [join [list $name [value $out_pin slack_max] [value $out_pin slack_min] \
    [worst $in_pin arrival_max] [worst $out_pin arrival_max] [worst $in_pin arrival_min] [worst $out_pin arrival_min] \
    [value $out_pin slew_max] $in_cap $out_cap] \t]
}
set channel [open $dir/timing_${mode}_$corner.tsv w]
puts $channel [join $rows \n]
close $channel
puts "buffer_causes: $mode $corner, [expr {[llength $rows] - 1}] cells timed"
