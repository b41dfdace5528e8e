# usage: DAC_DELAY_ODB=DB DAC_DELAY_DIR=WORK_DIR, in a layout session
set odb $::env(DAC_DELAY_ODB)
set work_dir $::env(DAC_DELAY_DIR)
set port {dac_data[0]}
set delay_master sg13g2_dlygate4sd3_1
file mkdir $work_dir

read_db $odb
set db [ord::get_db]
set block [ord::get_db_block]

# OUTPUT FLOP OF THE PORT
set bterm [$block findBTerm $port]
if {$bterm eq "NULL"} {
  error "dac_delay: no port $port"
}
set net [$bterm getNet]
set flop ""
while {$net ne "NULL" && $flop eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "dac_delay: [$net getName] has no driver"
  }
  if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  } else {
    set flop $driver
  }
}
set clock_pin [$flop findITerm CLK]
if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
  error "dac_delay: [$flop getName] has no clocked CLK pin"
}

# DELAY CELL AHEAD OF ITS CLOCK PIN
# The cell sits on the flop, which only an unrouted database allows, since
# extraction refuses the overlap.
set leaf [$clock_pin getNet]
if {[$leaf getWire] ne "NULL"} {
  error "dac_delay: $odb is routed"
}
$leaf setDoNotTouch 0
$flop setDoNotTouch 0
set master [$db findMaster $delay_master]
if {$master eq "NULL"} {
  error "dac_delay: no master $delay_master"
}
set delay [odb::dbInst_create $block $master dac_clock_delay]
$delay setLocation {*}[$flop getLocation]
$delay setPlacementStatus PLACED
set delayed [odb::dbNet_create $block dac_clock_delay_net]
$delayed setSigType CLOCK
$clock_pin disconnect
[$delay findITerm A] connect $leaf
[$delay findITerm X] connect $delayed
$clock_pin connect $delayed

write_db [file join $work_dir delayed.odb]
set channel [open [file join $work_dir delayed.flop] w]
puts $channel [string map {\\ {}} [$flop getName]]
close $channel
puts "dac_delay: $delay_master ahead of [$flop getName]/CLK, behind $port"
