# Pictures of the placed design, drawn by openroad from the DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/asap7_tech_7m.lef
foreach vt {L SL R} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeregfile_128x64.lef
read_lef $platform/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# placement, without the grid
# At 0.4 um a pixel the standard cells are still drawn.
set resolution 0.4
set plain {-display_option {Nets/Power false} -display_option {Nets/Ground false}
  -display_option {Misc/Instances/Names false}}
save_image -resolution $resolution {*}$plain $::env(PICTURE_PNG)

# congestion of a global route, for the picture only
set_routing_layers -signal M2-M7
global_route -allow_congestion
save_image -resolution $resolution {*}$plain -display_option {Nets/Signal false} \
  -display_option {{Heat Maps/Routing Congestion} true} $::env(CONGESTION_PNG)
