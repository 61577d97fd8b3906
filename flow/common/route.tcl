# Routing stages

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/common/checks.tcl

source_hooks EFFORT_HOOKS
read_physical
read_corner_libraries {slow fast}
read_db $out/$::env(FROM).odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
check_endpoints $out/$::env(STAGE)_unconstrained.rpt
set reports $out/reports
file mkdir $reports

# Route globally, stopping on overflow, and repair on the routes
if {$::env(STAGE) eq "5_groute"} {
  set congestion $reports/5_groute_congestion.rpt
  file delete $congestion
  global_route -congestion_report_file $congestion
  estimate_parasitics -global_routing
  read_constraints_on_wires
  report_stage_timing 5_groute_before_repair
  repair_design
  repair_setup $SETUP_MARGIN
  repair_hold $HOLD_MARGIN $SETUP_MARGIN
  report_hold_buffers "repair on global routes"

  # Take back the hold buffers that earlier estimates asked for, and repair
  # what that leaves short
  take_back_hold_buffers $HOLD_MARGIN 3
  repair_hold $HOLD_MARGIN $SETUP_MARGIN
  report_hold_buffers "take-back"
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
  set overflows 0
  if {[file exists $congestion]} {
    set file [open $congestion]
    set overflows [regexp -all {violation type} [read $file]]
    close $file
  }
  puts "congestion: $overflows gcell edges over their adjusted capacity after global routing"
  check_placement
  check_port_buffers
  global_connect
  check_supplies
  save_stage 5_groute
  estimate_parasitics -global_routing
  read_constraints_on_wires
  report_stage_timing 5_groute
  report_design_area
  exit
}

# Route in detail
route_in_detail $reports/6_route_drc.rpt
save_stage 6_route
