# Netlist and estimated parasitics of a placed level

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
set design $::env(DESIGN)
file mkdir $out

# Read the layout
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

# Read the slow libraries, which the wire estimate needs for pin loads
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
foreach lib [string trim $::env(BLOCK_LIBS)] {
  read_liberty $lib
}

# Estimate the wires from the placement
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $out/$design.spef
write_verilog $out/$design.v
puts "placed views: $out/$design.v and $design.spef"
