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
# The placed picture leaves nets and the supply grid out, so the macro rows,
# channels, blockages and cell clusters stay readable at this size. The
# routed picture shows the signal and clock wires over them.
set routed [expr {[info exists ::env(FLOW_PICTURE_WIRES)] && $::env(FLOW_PICTURE_WIRES)}]
save_image -width 1200 \
  -display_option [list Nets/Signal $routed] \
  -display_option [list Nets/Clock $routed] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(FLOW_PICTURE_FILE)
