# Metal-only change on spare cells: the patched lane and its hand-off files

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/common/checks.tcl
source $flow_dir/common/eco_steps.tcl
source $flow_dir/common/spare_steps.tcl

source_hooks EFFORT_HOOKS
read_physical
read_corner_libraries {slow fast}
read_def $out/revc_patched.def
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
check_endpoints $out/revc_final_unconstrained.rpt
set reports $out/reports
file mkdir $reports
source $::env(CHANGES)
source $out/revc_before.tcl

# Check the cells, ports and supplies, and save the final lane
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
check_placement
check_port_buffers
check_supplies
save_stage 8_final

# Write the netlist, constraints, parasitics and the timing at each corner
write_verilog -remove_cells $fill_cells $out/$DESIGN.v
write_sdc $out/$DESIGN.sdc
puts "eco: [lift_loop_reserve] loop endpoints timed at the whole period"
read_extracted $DESIGN
report_stage_timing 8_final
report_loop after
report_ends after $spare_ends
set after_timing [timing_summary]
source $flow_dir/common/clock_report.tcl
source $flow_dir/common/scan_chains.tcl

# Write the report: the spares used, and the timing before and after
set file [open $reports/eco.txt w]
puts $file "spares used: [llength $spare_cells]"
foreach cell $spare_cells {
  lassign $cell name master role
  lassign [[[ord::get_db_block] findInst $name] getLocation] x y
  puts $file [format "  %-6s %-28s %-24s %8.3f %8.3f" $role $name $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach register $spare_registers {
  puts $file "register [lindex $register 0] is spare flop [lindex $register 1]"
}
puts $file ""
puts $file "slack into the loop's endpoints (ps), before and after: setup at the slow corner by start, hold at the fast corner"
foreach line_before $::loop_slack(before) line_after $::loop_slack(after) {
  puts $file [format "  %-16s %8.1f %8.1f" [join [lrange $line_before 0 end-1]] [lindex $line_before end] [lindex $line_after end]]
}
puts $file ""
puts $file "changed endpoints (ps), before and after: setup at the slow corner, hold at the fast corner, worst setup through the routed nets they read"
foreach end $spare_ends {
  set name "[lindex $end 0]/[lindex $end 1]"
  lassign $::end_slack(before,$name) setup_before hold_before through_before
  lassign $::end_slack(after,$name) setup_after hold_after through_after
  puts $file "  $name"
  puts $file [format "    %-24s %8s %8s" setup $setup_before $setup_after]
  puts $file [format "    %-24s %8s %8s" hold $hold_before $hold_after]
  puts $file [format "    %-24s %8s %8s" "through its sources" $through_before $through_after]
}
puts $file ""
puts $file "worst slack (ps), before and after"
foreach key {setup_slow setup_fast hold_slow hold_fast hold_low_slow hold_low_fast} {
  puts $file [format "  %-16s %8.1f %8.1f" $key [dict get $::before_timing $key] [dict get $after_timing $key]]
}
close $file
puts "eco: report in $reports/eco.txt"

# List the spares used, for the picture
set file [open $out/eco_cells.txt w]
foreach cell $spare_cells {
  lassign $cell name master
  lassign [[[ord::get_db_block] findInst $name] getLocation] x y
  puts $file [format "used %s %s %.3f %.3f" $name $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $file
