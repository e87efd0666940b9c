# Picture of the routed design, drawn by openroad from the final DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/asap7_tech_7m.lef
foreach vt {L SL R} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeregfile_128x64.lef
read_lef $platform/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# Signal wiring over the cells, without the grid and the fill.
save_image -resolution 0.6 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE_PNG)
