# One spare flop clocked from a clock gate's output instead of clk

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Hang the flop's clock on the first clock gate's output net
set flop [$block findInst spare_02_flop]
set gated ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    break
  }
}
if {$flop eq "NULL" || $gated eq ""} {
  error "mutate: no spare_02_flop or no clock gate"
}
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect $gated
puts "mutate: spare_02_flop/CLK on [$gated getName]"
write_def $::env(BAD_DEF)
