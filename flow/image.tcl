# Layout picture

set platform_dir $::env(PLATFORM_DIR)
set lef_dir $platform_dir/lef

# Read the views and the placed design
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram_256x64.lef
if {$::env(FLOW_LEVEL) eq "hiz"} {
  read_lef $::env(SLICE_LEF)
}
read_def $::env(FLOW_DEF)

# Draw cells and macros with their names, and leave the supply straps out
set options {}
foreach {control value} {
  Nets/Power false
  Nets/Ground false
  Misc/Instances/names true
} {
  lappend options -display_option [list $control $value]
}
save_image -width $::env(FLOW_IMAGE_WIDTH) {*}$options $::env(FLOW_IMAGE)
puts "image: wrote $::env(FLOW_IMAGE)"
