# Layout picture from a saved DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lef [split [string trim [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(DEF)

# Show cells, macros, pins and the upper straps only
set options {}
foreach {control value} {
  Layers/M1 false Layers/M2 false Layers/M3 false
  Layers/V1 false Layers/V2 false Layers/V3 false Layers/V4 false
  Layers/V5 false Layers/V6 false
  Instances/Physical/* false
  Misc/Instances/names true Misc/Instances/Pins false
  Rows/* false Nets/Power false Nets/Ground false
} {
  lappend options -display_option [list $control $value]
}
save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
