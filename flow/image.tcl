set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x34 fakeram7_256x32 fakeram7_64x256 fakeram_256x128} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(IMAGE_DEF)

# cells and macros, without the supply straps that cover them
set hidden {}
foreach layer {M1 M2 M3 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1000 {*}$hidden -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
