# Routed stages: repair on extracted wires, then fill and hand-off files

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
check_endpoints $out/$::env(STAGE)_unconstrained.rpt
set reports $out/reports
file mkdir $reports

# Extract the routed wires and read them at each corner
proc read_extracted {name} {
  global out
  extract_routed $out/$name.spef
  foreach corner $::timing_corners {
    read_spef -corner $corner $out/$name.spef
  }
  read_constraints_on_wires
}

# Repair what the route left, by a change on the routed database: new and
# resized cells are legalized and only their nets are routed again
if {$::env(STAGE) eq "7_eco"} {
  read_extracted 7_eco_before
  report_stage_timing 7_eco_before
  set before [llength [[ord::get_db_block] getInsts]]
  global_route -start_incremental

  # Take back, on the extracted wires, the hold buffers that the estimates
  # of the earlier stages asked for and neither corner needs
  take_back_hold_buffers $HOLD_MARGIN 3
  repair_design
  repair_setup $SETUP_MARGIN
  repair_hold $HOLD_MARGIN $SETUP_MARGIN
  detailed_placement
  global_route -end_incremental
  puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added"
  route_in_detail $reports/7_eco_drc.rpt
  check_port_buffers
  report_hold_buffers 7_eco
  save_stage 7_eco
  read_extracted 7_eco
  report_stage_timing 7_eco
  exit
}

# Fill the rows and check the supplies
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement
check_port_buffers
check_supplies
save_stage 8_final

# Write the netlist, constraints, parasitics and the timing at each corner
write_verilog -remove_cells $fill_cells $out/$DESIGN.v
write_sdc $out/$DESIGN.sdc
read_extracted $DESIGN
report_stage_timing 8_final
source $flow_dir/common/clock_report.tcl
source $flow_dir/common/scan_chains.tcl

# Report the outline and the share of the core that cells, taps and macros take
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set areas {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_cells} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set kind [expr {[$master isBlock] ? "macros" : ([string match TAPCELL* [$master getName]] ? "taps" : "cells")}]
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set die_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "area: die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um (%.0f um2)" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $die_area \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]
puts [format "area: cells %.0f um2, taps %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] \
  [expr {100 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]
