set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$name.lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros alone, since the rails and straps would hide them. A routed design shows its signal
# wires as well, without the supply nets and the fill.
set options {}
if {[info exists ::env(PICTURE_ROUTED)]} {
  foreach kind {Power Ground} {
    lappend options -display_option [list Nets/$kind false]
  }
  foreach layer {M1 M8 M9 V0 V1 V7 V8 V9 Pad} {
    lappend options -display_option [list Layers/$layer false]
  }
  lappend options -display_option [list "Instances/Physical/Fill cell" false]
} else {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -width 1200 {*}$options $::env(PICTURE_PNG)
