set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x34 fakeram7_256x32 fakeram7_64x256 fakeram_256x128} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(IMAGE_DEF)

# the die alone, where cells are to be marked on the picture afterwards
set area {}
if {[info exists ::env(IMAGE_DIE_ONLY)]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set area [list -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]]
}

# signal routing over the cells, without the supply mesh and fill
save_image -width 1200 {*}$area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list {Instances/Physical/Fill cell} false] \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V7 false} -display_option {Layers/V8 false} \
  $::env(IMAGE_FILE)
