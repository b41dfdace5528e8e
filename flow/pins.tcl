source [file join [file dirname [info script]] setup.tcl]
read_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set banks [sram_banks $block]
set die [$block getDieArea]

proc edge_of {name side} {
  set box [[$::block findInst $name] getBBox]
  return [expr {double([$box $side]) / $::dbu}]
}
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set die_right [expr {double([$die xMax]) / $dbu}]
set clearance 5.0

# NORTH
# Chip port between T1 and T2, AHB east of T3.
set chip_from [expr {[edge_of [lindex [dict get $banks template] 1] xMax] + $clearance}]
set chip_to [expr {[edge_of [lindex [dict get $banks template] 2] xMin] - $clearance}]
set chip_pins [concat chip_valid chip_ready [bus chip_data 8] chip_set chip_pre chip_last]
set_io_pin_constraint -pin_names $chip_pins -region top:$chip_from-$chip_to

set ahb_from [expr {[edge_of [lindex [dict get $banks template] 3] xMax] + $clearance}]
set ahb_pins [concat hclk hresetn hsel [bus haddr 16] [bus htrans 2] hwrite [bus hsize 3] \
  [bus hwdata 32] hready hreadyout [bus hrdata 32] hresp]
set_io_pin_constraint -pin_names $ahb_pins -region top:$ahb_from-[expr {$die_right - $clearance}]

# SOUTH
# The DAC bus is spread evenly about the die's middle, lane 0 to the west,
# with dac_clk and scan_clk in the centre beside the clock controller. These
# pins are fixed here, so place_pins leaves them alone.
set dac_bits [bus dac_data 80]
set dac_pins [concat [lrange $dac_bits 0 39] dac_clk scan_clk [lrange $dac_bits 40 79]]
set dac_from [expr {[edge_of [lindex [dict get $banks reference] 1] xMax] + $clearance}]
set dac_to [expr {[edge_of [lindex [dict get $banks reference] 2] xMin] - $clearance}]
set die_middle [expr {double([$die xMax] + [$die xMin]) / 2 / $dbu}]
set half_room [expr {min($die_middle - $dac_from, $dac_to - $die_middle)}]
set dac_pitch [expr {min(4.8, 0.48 * floor(2 * $half_room / [llength $dac_pins] / 0.48))}]
if {$dac_pitch < 0.96} {
  error "pins: no room for the DAC bus between R1 and R2"
}
set dac_x [expr {0.48 * round(($die_middle - $dac_pitch * ([llength $dac_pins] - 1) / 2.0) / 0.48)}]
foreach pin $dac_pins {
  place_pin -pin_name $pin -layer Metal2 -location [list $dac_x 0] -force_to_die_boundary
  set dac_x [expr {$dac_x + $dac_pitch}]
}

# EAST
# The ADC bus enters the channel between C1 and C0.
set adc_from [expr {[edge_of [lindex [dict get $banks capture] 1] yMax] + $clearance}]
set adc_to [expr {[edge_of [lindex [dict get $banks capture] 0] yMin] - $clearance}]
set adc_bits [bus adc_data 64]
set adc_pins [concat [lrange $adc_bits 0 31] adc_clk [lrange $adc_bits 32 63]]
set_io_pin_constraint -pin_names $adc_pins -region right:$adc_from-$adc_to
set_io_pin_constraint -pin_names $adc_pins -group -order

# WEST
set test_from [expr {[edge_of [lindex [dict get $banks reference] 0] yMax] + $clearance}]
set test_to [expr {[edge_of [lindex [dict get $banks template] 0] yMin] - $clearance}]
set test_pins [concat dac_rst_n adc_rst_n test_mode scan_en [bus scan_in 32] [bus scan_out 32]]
set_io_pin_constraint -pin_names $test_pins -region left:$test_from-$test_to

# Chain i starts and ends beside its own pair of ports, and the chains are
# numbered from south to north when they are stitched.
set chain_pins {}
for {set i 0} {$i < 32} {incr i} {
  lappend chain_pins "scan_in\[$i\]" "scan_out\[$i\]"
}
set_io_pin_constraint -pin_names $chain_pins -group -order

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance $clearance

write_db $out_dir/2_pins.odb
