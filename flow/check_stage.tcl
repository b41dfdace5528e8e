source [file join [file dirname [info script]] setup.tcl]
set stage $::env(CHECK_STAGE)
set problems {}

# CONSTRAINTS
# A get_* that matches nothing is only a warning while the SDC is read, so
# the SDC is read here with every such warning counted. One mode a run.
set mode $::env(SDC_MODE)
read_db $::out_dir/$stage.odb
set log [file join $::out_dir check_$stage.$mode.sdc.log]
sta::redirect_file_begin $log
read_sdc $::env(PNR_SDC)
sta::redirect_file_end
set channel [open $log]
foreach line [split [read $channel] "\n"] {
  if {[regexp -nocase {not found|matches nothing|no match|warning} $line]} {
    lappend problems "$mode: $line"
  }
}
close $channel
source $::platform_dir/setRC.tcl
estimate_parasitics -placement

set log [file join $::out_dir check_$stage.$mode.setup.log]
sta::redirect_file_begin $log
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set channel [open $log]
set text [string trim [read $channel]]
close $channel

# A spare flop's clock is tied low, so it is an unclocked register by design.
# Its pin is let through only where the flop is named spare_*, a tie cell
# drives its clock and its output drives nothing, so a functional flop that
# lost its clock is still reported.
proc tied_spare_clock {pin} {
  if {![regexp {^(spare_[^/]+)/CLK$} $pin -> name]} {
    return 0
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  set clock [[$inst findITerm CLK] getNet]
  set output [$inst findITerm Q]
  if {$clock eq "NULL" || ([$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1)} {
    return 0
  }
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tielo [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set kept {}
set spares 0
set unclocked {}
foreach line [split $text "\n"] {
  if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
    set unclocked $line
    continue
  }
  if {$unclocked ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {[tied_spare_clock $pin]} {
      incr spares
    } else {
      lappend kept "  $pin (unclocked)"
    }
    continue
  }
  set unclocked ""
  lappend kept $line
}
puts "check_stage: $mode: $spares tied spare flops left out of the unclocked registers"
set text [string trim [join $kept "\n"]]
if {$text ne ""} {
  lappend problems "$mode: check_setup reports:\n$text"
}

# MACROS
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro [$inst getName] lies outside the core"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend problems "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "power grid $net: $message"
  }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  lappend problems "check_placement: $message"
}

if {[llength $problems]} {
  foreach problem [lrange $problems 0 49] {
    puts "check_stage: $problem"
  }
  error "check_stage: [llength $problems] problems in $stage"
}
puts "check_stage: $stage clean in $mode"
