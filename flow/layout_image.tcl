# Picture of a layout from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach library [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $library
}
read_lef $platform/fakeregfile_64x64.lef
read_def $::env(LAYOUT_DEF)

# Supplies hidden, so that the cells and macros show
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(LAYOUT_IMAGE)
puts "Picture: $::env(LAYOUT_IMAGE)"
