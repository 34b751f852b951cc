set platform_dir $::env(PLATFORM_DIR)

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef

read_def $::env(FLOW_PICTURE_DEF)

# PICTURE
# Both pictures draw the floorplan: macros, cells, halos and blockages, with the
# wires, the supply grid and the fill cells left out, so that the macro rows, the
# pin channels, the central channel, the cell regions and the ECO reserves can be
# told apart. The routed picture differs from the placed one by the tree, the
# repair buffers and the moves that legalization made after placement.
save_image -width 1200 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(FLOW_PICTURE_FILE)
