# Serve-edge window of the request crossing

set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set library_corner [dict get {slow SS fast FF} $corner]
set launch {u_ahb.req$_DFF_P_}
set capture u_cfg.u_req_sync.meta*
puts "crossing window: $corner corner, $::env(TOP_NETLIST), $::env(TOP_SPEF)"

# Read the corner's cells, the memories and the partitions' views
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_*.lib*]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
foreach file [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(LANE_LIB) $::env(POOL_LIB)] {
  if {![file exists $file]} {
    puts "crossing window: FAIL, $file is missing"
    exit 1
  }
}
read_liberty $::env(LANE_LIB)
read_liberty $::env(POOL_LIB)
read_verilog $::env(TOP_NETLIST)
link_design asu
read_spef $::env(TOP_SPEF)

# Give both clocks one period with aligned port edges, so that each check
# shows the insertion delays of both trees on the built trees
create_clock -name clk -period 889 [get_ports clk]
create_clock -name hclk -period 889 [get_ports hclk]
set_propagated_clock [all_clocks]

# Take the setup and hold slack of the request into its first stage
proc slack_of {delay} {
  global launch capture
  set paths [find_timing_paths -from [get_cells $launch] -to [get_pins $capture/D] -path_delay $delay]
  if {[llength $paths] != 1} {
    puts "crossing window: FAIL, [llength $paths] $delay paths from $launch to $capture"
    exit 1
  }
  return [get_property [lindex $paths 0] slack]
}
set setup [slack_of max]
set hold [slack_of min]
report_checks -from [get_cells $launch] -to [get_pins $capture/D] -path_delay min_max -format full_clock_expanded -digits 1

# A clk edge x ps after the hclk edge at the ports samples the request
# undecided for x between the hold slack and the period less the setup
# slack. Between that span and zero the edge takes the request one edge
# early (span before zero) or late (span after it).
set low [expr {$hold}]
set high [expr {889.0 - $setup}]
set window [expr {max(abs($low), abs($high))}]
puts [format "crossing window: setup slack %.1f ps, hold slack %.1f ps" $setup $hold]
puts [format "crossing window: a clk edge from %.1f to %.1f ps after the hclk edge samples the request undecided" $low $high]
puts [format "crossing window: %s corner, %.0f ps" $corner [expr {ceil($window)}]]
