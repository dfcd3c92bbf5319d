set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$name.lef
}
read_def $::env(PICTURE_DEF)

# the south-east corner, where the update pins and their buffers moved, with signal wires and no supplies or fill
set options {}
foreach kind {Power Ground} {
  lappend options -display_option [list Nets/$kind false]
}
foreach layer {M1 M8 M9 V0 V1 V7 V8 V9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
save_image -area {137 0 177.012 40} -width 600 {*}$options $::env(PICTURE_PNG)
