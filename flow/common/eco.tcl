# Functional change on a routed partition

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/common/checks.tcl
source $flow_dir/common/eco_steps.tcl

source_hooks EFFORT_HOOKS
read_physical
read_corner_libraries {slow fast}
read_db $::env(BASE)
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
check_endpoints $out/eco_unconstrained.rpt
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]

puts "eco: [lift_loop_reserve] loop endpoints timed at the whole period"

# Take the fill out, and keep the placement and pins of the routed database
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
remove_fillers
set base_cells [cell_records]
set base_nets [net_records]
puts "eco: [dict size $base_cells] cells and [dict size $base_nets] nets in the routed database"

# Time the routed database on its own extracted wires
read_extracted eco_before
report_stage_timing eco_before
report_loop before
set before_timing [timing_summary]

# Apply the change, then sweep the cells that lost their loads
global_route -start_incremental
source $::env(CHANGES)
set new_cells [apply_change $eco_cells $eco_pins]
sweep_cells $eco_swept
seed_locations $new_cells
place_changed $base_cells
global_route -end_incremental
route_changed $base_nets $reports/eco_drc.rpt

# Repair what the change left short, on the routed database. Where the
# routed database itself holds less than a margin, the change is held to
# what it had, less 0.5 ps for the extraction of the rerouted nets, since a
# repair of the base would move its cells.
read_extracted eco_routed
report_stage_timing eco_routed
set eco_setup_margin $SETUP_MARGIN
set eco_hold_margin $HOLD_MARGIN
foreach corner $::timing_corners {
  set eco_setup_margin [expr {min($eco_setup_margin, [dict get $before_timing setup_$corner] - 0.5)}]
  set eco_hold_margin [expr {min($eco_hold_margin, [dict get $before_timing hold_$corner] - 0.5)}]
}
puts [format "eco: margins %.1f ps of setup and %.1f ps of hold" $eco_setup_margin $eco_hold_margin]
set round 0
while {[timing_short $eco_setup_margin $eco_hold_margin] && $round < 2} {
  incr round
  puts "eco: repair round $round"
  set nets_before [net_records]
  global_route -start_incremental
  repair_design
  repair_setup $eco_setup_margin
  repair_hold $eco_hold_margin $eco_setup_margin
  place_changed $base_cells
  global_route -end_incremental
  route_changed $nets_before $reports/eco_drc.rpt
  read_extracted eco_repair_$round
  report_stage_timing eco_repair_$round
}

# Fill the rows and check the supplies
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
report_loop after
set after_timing [timing_summary]
source $flow_dir/common/clock_report.tcl
source $flow_dir/common/scan_chains.tcl

# Compare with the routed database
write_change_report $base_cells $fill_cells $before_timing $after_timing $reports/eco.txt $out/eco_cells.txt
