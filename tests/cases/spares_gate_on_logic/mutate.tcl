# One spare NAND input taken off its tie onto the lane's reset net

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

# Move the first input of the gate onto a functional net
set gate [$block findInst spare_01_nand]
set net [$block findNet rst_n]
if {$gate eq "NULL" || $net eq "NULL"} {
  error "mutate: no spare_01_nand or no rst_n net"
}
set input [$gate findITerm A]
$input disconnect
$input connect $net
puts "mutate: spare_01_nand/A on rst_n"
write_def $::env(BAD_DEF)
