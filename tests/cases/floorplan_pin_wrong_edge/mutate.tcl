# Request pin moved to the north edge

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

set die [[ord::get_db_block] getDieArea]
place_pin -pin_name req_valid -layer M5 -force_to_die_boundary \
  -location [list 40.0 [ord::dbu_to_microns [$die yMax]]]
write_def $::env(BAD_DEF)
