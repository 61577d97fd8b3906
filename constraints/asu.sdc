# ASU top constraints

# Core and fabric clocks
set clk_period [expr {$sdc_mode eq "shift" ? 10000 : 889}]
set hclk_period [expr {$sdc_mode eq "shift" ? 10000 : 2500}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test inputs
# Hold the shift enable low in func. In shift it stays free, so that its tree and the capture cycle are timed.
if {$sdc_test_inputs eq "held" && $sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_test_inputs eq "held"} {
    # Hold test_mode low in func and high in shift, where it keeps both synchronized resets inactive
    set_case_analysis [expr {$sdc_mode eq "shift"}] [get_ports test_mode]
}

source [file join [file dirname [info script]] common.sdc]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Match results and action bus
set_input_delay {*}$core -max 400 [get_ports match_*]
set_input_delay {*}$core -min 0 [get_ports match_*]
set_output_delay {*}$core -max 445 [get_ports action_*]
set_output_delay {*}$core -min 0 [get_ports action_*]

# AHB-Lite
set ahb_in [get_ports ahb_* -filter "direction == input"]
set ahb_out [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric -max 1000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1100 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Test inputs, the shift enable with the chains' budget in shift
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 100 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$core -max 4000 [get_ports scan_en]
}
if {$sdc_test_inputs eq "free"} {
    # Bound the test inputs into the fabric domain by one core period, because they are timed to the core clock and change only between test modes
    set_max_delay -ignore_clock_latency 889 -from $test_inputs -to [get_clocks hclk]
    # Take no hold check on the test inputs into the fabric domain
    set_false_path -hold -from $test_inputs -to [get_clocks hclk]
}

# Scan chains, chain 3 on the fabric clock
set core_chains {0 1 2}
for {set chain 4} {$chain < 24} {incr chain} {
    lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set scan_budget [expr {$sdc_mode eq "shift" ? 4000 : 200}]
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max $scan_budget [get_ports {scan_in[3]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$fabric -max $scan_budget [get_ports {scan_out[3]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[3]}]

# Asynchronous reset inputs
# Bound the raw resets to their synchronizers' clear pins within one core period, and check no hold, because assertion is asynchronous and release is retimed
set raw_resets [get_ports {rst_n hresetn}]
set_max_delay -ignore_clock_latency 889 -from $raw_resets
# Take no hold check on the raw resets, which are asynchronous to both clocks
set_false_path -hold -from $raw_resets

# Crossings between hclk and clk
# Every crossing is bounded to one core period, the shorter clock, so that held data arrive no later than the synchronized request or acknowledge that qualifies them. None has a hold check, since each ends in a synchronizer or in a register that loads only after such a synchronizer.

# Request, fabric reset and the returned ready level into the core domain, each through two flops
set core_synchronizers [get_cells {u_cfg.u_req_sync.meta* u_cfg.u_fabric_reset_sync.meta* u_cfg.u_ready_return.meta*}]
# Bound the request, the synchronized fabric reset and the returned ready into their synchronizers
set_max_delay -ignore_clock_latency 889 -from [get_clocks hclk] -to $core_synchronizers
# Take no hold check at the core-side synchronizers
set_false_path -hold -from [get_clocks hclk] -to $core_synchronizers

# Address, write flag and data, held while the request is raised and copied once it is seen
set held_access [get_cells {u_ahb.req_addr* u_ahb.req_write* u_ahb.req_wdata*}]
set access_copy [get_cells {u_cfg.access_addr* u_cfg.access_write* u_cfg.access_wdata*}]
# Bound the held access into the core-side copy
set_max_delay -ignore_clock_latency 889 -from $held_access -to $access_copy
# Take no hold check on the held access, which is stable while the copy loads
set_false_path -hold -from $held_access -to $access_copy

# Acknowledge and ready into the fabric domain, each through two flops
set fabric_synchronizers [get_cells {u_ahb.u_ack_sync.meta* u_ahb.u_ready_sync.meta*}]
# Bound acknowledge and ready into their synchronizers
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to $fabric_synchronizers
# Take no hold check at the fabric-side synchronizers
set_false_path -hold -from [get_clocks clk] -to $fabric_synchronizers

# Response, held while the acknowledge is raised and read once it is seen
set held_response [get_cells {u_cfg.ack_error* u_cfg.ack_rdata*}]
# Bound the held response into the fabric domain
set_max_delay -ignore_clock_latency 889 -from $held_response -to [get_clocks hclk]
# Take no hold check on the held response, which is stable while the slave reads it
set_false_path -hold -from $held_response -to [get_clocks hclk]
