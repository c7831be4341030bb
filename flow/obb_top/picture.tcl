set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)

# cells, slices and SRAMs over the outline, without wires or pin shapes
save_image -resolution 0.25 -display_option {Layers/* false} -display_option {Instances/Physical/* false} $::env(IMAGE)
