set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# VIEW
# Cells, macros and the M6 bands show, the supply wires and the rails over the rows do not.
set hidden {{Nets/Power false} {Nets/Ground false} {Misc/Instances/Names false} {Misc/Instances/Pins false}}
set options [concat {*}[lmap option $hidden {list -display_option $option}]]

# Cells are drawn only where they span a few pixels.
save_image -resolution 0.15 {*}$options $::env(PICTURE_PNG)
