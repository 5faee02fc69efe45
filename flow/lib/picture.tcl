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

# Cells and macros with the layers named, M5 by default; fill and taps off
set layers [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : "M5"}]
set options [list -display_option {Layers/* false} -display_option {Instances/Physical/* false}]
foreach layer $layers {
  lappend options -display_option [list Layers/$layer true]
}

# At a top, cells are far below a pixel, so its picture shows their density instead
if {[info exists ::env(PICTURE_DENSITY)] && $::env(PICTURE_DENSITY) eq "1"} {
  gui::set_heatmap Placement ShowLegend 0
  gui::set_heatmap Placement GridX 2
  gui::set_heatmap Placement GridY 2
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
save_image -width $width {*}$options $::env(PICTURE_FILE)
