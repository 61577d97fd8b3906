# Action data bits 0 and 1 swapped on the top's north edge

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lef [string trim $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Swap the shapes of the two pins
set block [ord::get_db_block]
set places {}
foreach name {{action_data[0]} {action_data[1]}} {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set shape [lindex [$bpin getBoxes] 0]
  lappend places [list $bpin [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}
foreach place $places other [lreverse $places] {
  set bpin [lindex $place 0]
  foreach shape [$bpin getBoxes] {
    odb::dbBox_destroy $shape
  }
  odb::dbBox_create $bpin {*}[lrange $other 1 end]
}
write_def $::env(BAD_DEF)
