# Layout picture of a stage's DEF, in OpenROAD with an off-screen display

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros with the M5 straps over them; fill and taps off
save_image -width 900 \
  -display_option {Layers/* false} \
  -display_option {Layers/M5 true} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_FILE)
