# Request outputs without an output delay

source $::env(FLOW_DIR)/common/load.tcl
source $flow_dir/common/checks.tcl
read_physical
read_slow_libraries
read_db $::env(ODB)

set source [open $::env(SDC)]
set text [read $source]
close $source
set cut [open $out/cut.sdc w]
puts $cut [regsub -all -line {^set_output_delay .*\$requests$} $text {}]
close $cut
set ::env(SDC) $out/cut.sdc
read_timing
check_endpoints $out/unconstrained.rpt
