set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# SHARED TIE CELLS
# Neighbouring tied pins of one SRAM share a tie cell. The pins lie in one
# row on the macro's pin edge, 4 to 6 um apart, so a group that spans at most
# tie_span takes up to tie_fanout pins, the fanout limit, and its net stays a
# short comb along the edge with the cell in the middle. The nets are kept
# from the repair, which would give every pin a tie cell of its own again.
set tie_span 40.0
set tie_fanout 8
set tie_output {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
set tie_value {sg13g2_tielo 0 sg13g2_tiehi 1}

# CONSTANT LOADS
# Synthesis leaves one tie cell of each polarity, and global placement
# buffered their nets. Every pin behind them is collected with its value, and
# the buffers and inverters on the way are taken out.
set constant_loads {}
set tie_cells {}
set tree_cells {}
set tree_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $tie_output $master]} {
    continue
  }
  lappend tie_cells $inst
  set front [list [list [[$inst findITerm [dict get $tie_output $master]] getNet] [dict get $tie_value $master]]]
  while {[llength $front]} {
    set front [lassign $front item]
    lassign $item net value
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $load_master]} {
        set inverts [string match sg13g2_inv_* $load_master]
        set output [[$load findITerm [expr {$inverts ? "Y" : "X"}]] getNet]
        if {$output eq "NULL" || [llength [$output getBTerms]] == 0} {
          lappend tree_cells $load
          if {$output ne "NULL"} {
            lappend tree_nets $output
            lappend front [list $output [expr {$inverts ? 1 - $value : $value}]]
          }
          continue
        }
      }
      lappend constant_loads [list $iterm $value]
    }
  }
}

set start_ties [llength $tie_cells]
foreach inst $tree_cells {
  odb::dbInst_destroy $inst
}
foreach net $tree_nets {
  odb::dbNet_destroy $net
}

# GROUPS
set macro_pins {}
set other_loads {}
foreach entry $constant_loads {
  lassign $entry iterm value
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend macro_pins [list [$inst getName] $value] [list $x $y $iterm]
  } else {
    lappend other_loads $entry
  }
}

proc pin_distance {first second} {
  expr {double(abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])) / $::dbu}
}

set groups {}
dict for {key pins} $macro_pins {
  set pins [lsort -integer -index 1 [lsort -integer -index 0 $pins]]
  set group {}
  foreach pin $pins {
    if {[llength $group] == $tie_fanout || ([llength $group] && [pin_distance [lindex $group 0] $pin] > $tie_span)} {
      lappend groups [list {*}$key $group]
      set group {}
    }
    lappend group $pin
  }
  lappend groups [list {*}$key $group]
}

# NEW TIE CELLS
# Each cell starts at the middle of its pins, one row out from the macro's
# keep-out, and detailed placement puts it on the nearest free site.
set shared {}
set index_of {}
foreach group $groups {
  lassign $group macro_name value pins
  set macro [$block findInst $macro_name]
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  dict incr index_of $macro_name
  set index [expr {[dict get $index_of $macro_name] - 1}]
  set name "${macro_name}_tie_[expr {$value ? "hi" : "lo"}]_$index"
  set tie [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm [dict get $tie_output $master]] connect $net
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign $pin x y iterm
    $iterm disconnect
    $iterm connect $net
    lappend xs $x
    lappend ys $y
  }
  set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set macro_box [$macro getBBox]
  set pin_y [lindex $ys 0]
  set offset [expr {round(14.0 * $dbu)}]
  if {abs($pin_y - [$macro_box yMin]) < abs($pin_y - [$macro_box yMax])} {
    set tie_y [expr {[$macro_box yMin] - $offset}]
  } else {
    set tie_y [expr {[$macro_box yMax] + $offset}]
  }
  $tie setLocation $middle_x $tie_y
  $tie setPlacementStatus PLACED
  lappend shared [list $tie $net]
}

# OTHER LOADS
# Pins of cells keep one tie cell of their value, which the repair splits as
# before.
set kept {}
foreach inst $tie_cells {
  set master [[$inst getMaster] getName]
  set value [dict get $tie_value $master]
  if {![dict exists $kept $value]} {
    dict set kept $value [[$inst findITerm [dict get $tie_output $master]] getNet]
  }
}
foreach entry $other_loads {
  lassign $entry iterm value
  if {![dict exists $kept $value]} {
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie [odb::dbInst_create $block [$db findMaster $master] tie_[expr {$value ? "hi" : "lo"}]]
    set net [odb::dbNet_create $block [$tie getName]_net]
    [$tie findITerm [dict get $tie_output $master]] connect $net
    lassign [[$iterm getInst] getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend tie_cells $tie
    dict set kept $value $net
  }
  if {[$iterm getNet] ne [dict get $kept $value]} {
    $iterm disconnect
    $iterm connect [dict get $kept $value]
  }
}
set removed 0
foreach inst $tie_cells {
  set net [[$inst findITerm [dict get $tie_output [[$inst getMaster] getName]]] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}

global_connect
foreach pair $shared {
  lassign $pair tie net
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
}

set macro_count 0
dict for {key pins} $macro_pins {
  incr macro_count [llength $pins]
}
puts "ties: [llength $constant_loads] constant pins behind $start_ties tie cells and\
  [llength $tree_cells] buffers and inverters, which are removed"
puts "ties: $macro_count SRAM pins on [llength $shared] shared tie cells instead of one each, at most $tie_fanout pins\
  within $tie_span um; [expr {[llength $tie_cells] - $removed}] tie cells kept for [llength $other_loads] pins of cells"
