# Placement stages

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/common/checks.tcl

read_physical
read_slow_libraries
read_db $out/$::env(FROM).odb
read_timing
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
check_endpoints $out/$::env(STAGE)_unconstrained.rpt
check_macros
check_supplies nets

# Pad the logic in the cones that the level names, to keep its density low
foreach {endpoints sites} $PAD_CONES {
  set ends [get_pins -quiet $endpoints]
  if {[llength $ends] == 0} {
    error "padding: no pin matches $endpoints"
  }
  set logic {}
  foreach cell [get_fanin -to $ends -flat -only_cells -trace_arcs timing] {
    if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      lappend logic $cell
    }
  }
  set_placement_padding -instances $logic -left $sites -right $sites
  puts "padding: [llength $logic] cells before $endpoints, $sites sites each side"
}

# Spread the cells with timing in view
if {$::env(STAGE) eq "2_gplace"} {
  global_placement -timing_driven -density $PLACE_DENSITY -random_seed 1
  save_stage 2_gplace
  exit
}

# Place the spare clusters, whose flops then join the chains
source $flow_dir/common/spares.tcl

# Stitch the scan chains by where the flops stand
source $flow_dir/common/scan_stitch.tcl

# Give the partitions' shift enable wires of their own, and keep them through the repairs
source $flow_dir/common/scan_enable_tree.tcl
set tree_nets [get_nets -quiet scan_enable_tree_*]
if {[llength $tree_nets] > 0} {
  set_dont_touch $tree_nets
}

# Buffer every port that switches, and hold each port's own net as it is
# from here to the end. The repairs would otherwise remove a port's buffer or
# hang logic on the port beside it.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach bterm [switching_ports] {
  [$bterm getNet] setDoNotTouch 1
}
check_port_buffers

# Repair slew, load, fanout and setup, then legalize
estimate_parasitics -placement
repair_design
repair_setup 0
detailed_placement
if {[llength $tree_nets] > 0} {
  unset_dont_touch $tree_nets
}
check_placement
check_port_buffers
global_connect
check_supplies
save_stage 3_place

# Report timing and congestion of the placed design
set reports $out/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt
report_checks -path_delay max -group_path_count 50 -format end -digits 1 > $reports/3_place_ends.rpt
foreach {name from to} $LOOP_PATHS {
  puts "$name loop:"
  report_checks -path_delay max -from [get_pins $from] -to [get_pins $to] -format end -digits 1
}
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
# The setup repair aims at the test inputs held low, as the sign-off modes
# hold them: report the worst setup slack so too
set test_inputs [get_ports -quiet {scan_en test_mode}]
set_case_analysis 0 $test_inputs
puts [format "worst slack max %.1f with the test inputs low" [worst_slack -max]]
unset_case_analysis $test_inputs
report_design_area

# Route globally for the congestion map only, after the database is saved
set congestion $reports/3_place_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion
set overflows 0
if {[file exists $congestion]} {
  set file [open $congestion]
  set overflows [regexp -all {violation type} [read $file]]
  close $file
}
puts "congestion: $overflows places overflow after global routing"

# Add the reports of the layout tool's own, where the tools give some
foreach hook [split [string trim [expr {[info exists ::env(REPORT_HOOKS)] ? $::env(REPORT_HOOKS) : ""}]]] {
  if {$hook ne ""} {
    source $hook
  }
}
