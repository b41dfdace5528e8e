# usage: BAD_STAGE=NAME, in a layout session with the stage setup (PNR_OUT and the libraries)
# Writes a copy of 7_detail_place whose first functional scan flop is renamed
# spare_renamed_flop and has lost its clock, which the stage check must
# still report as an unclocked register.
source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_db $::out_dir/7_detail_place.odb
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "spare_clock: no functional scan flop"
}
puts "spare_clock: [$flop getName] renamed spare_renamed_flop, its clock pin disconnected"
$flop rename spare_renamed_flop
[$flop findITerm CLK] disconnect
write_db $::out_dir/$::env(BAD_STAGE).odb
