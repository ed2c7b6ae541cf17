source flow/settings.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# the view is drawn inside the viewer, which runs without a window
gui::show "source flow/picture_view.tcl" false
