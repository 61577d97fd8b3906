# Exception on a port that does not exist

source $::env(FLOW_DIR)/common/load.tcl
read_physical
read_slow_libraries
read_db $::env(ODB)

set source [open $::env(SDC)]
set text [read $source]
close $source
set extended [open $out/extended.sdc w]
puts $extended "$text\nset_false_path -to \[get_ports req_pointr*\]"
close $extended
set ::env(SDC) $out/extended.sdc
read_timing
