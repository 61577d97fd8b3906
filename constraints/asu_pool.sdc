# ASU pool constraints

# Core clock
set clk_period [expr {$sdc_mode eq "shift" ? 10000 : 889}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test inputs
# Hold the shift enable low in func. In shift it stays free, so that its tree and the capture cycle are timed.
if {$sdc_test_inputs eq "held" && $sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.sdc]

# Memories with a typical view only
set memories [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Requests from the lanes across the vertical channels
set requests [get_ports req_*]
set_input_delay {*}$core -max 440 $requests
set_input_delay {*}$core -min 0 $requests

# Action bus to the top's stage-18 registers
set action [get_ports action_*]
set_output_delay {*}$core -max 480 $action
set_output_delay {*}$core -min 0 $action

# Configuration and reset from the south channel
set south_in [get_ports {rst_n cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core -max 500 $south_in
set_input_delay {*}$core -min 0 $south_in
set south_out [get_ports {cfg_done cfg_error cfg_rdata*}]
set_output_delay {*}$core -max 500 $south_out
set_output_delay {*}$core -min 0 $south_out

# Scan chains and shift enable, from the south channel
set scan_budget [expr {$sdc_mode eq "shift" ? 6000 : 500}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in* scan_en}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
