set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $::env(SRAM_MASTERS) {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# The grid would hide the cells, so supply nets and the top metals stay out.
# PICTURE_AREA limits the picture to a window, in microns.
# PICTURE_AREA limits the picture to a window, in microns.
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image -width 2000 {*}$area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/Metal5 false} \
  $::env(PICTURE_PNG)
