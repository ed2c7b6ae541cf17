source flow/settings.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# the used spare cells and the nets they touch, highlighted over the cells around them
gui::show "source flow/picture_eco_view.tcl" false
