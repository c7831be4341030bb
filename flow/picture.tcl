set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# cells and macros over the outline, without wires or pin shapes
save_image -resolution 0.25 -display_option {Layers/* false} -display_option {Instances/Physical/* false} $::env(IMAGE)
