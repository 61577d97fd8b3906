# Clock tree stage

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/common/checks.tcl
source $flow_dir/common/clock_taps.tcl

source_hooks EFFORT_HOOKS
read_physical
read_corner_libraries {slow fast}
read_db $out/3_place.odb
read_timing
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
check_endpoints $out/4_cts_unconstrained.rpt
check_macros

# Build the tree on the registers, clock gates and memories, with the
# memories early
set partition_clocks [detach_partition_clocks]
set spare_clocks [expr {[info exists SPARE_CLOCK_TRUNK] && $SPARE_CLOCK_TRUNK ? [detach_spare_clocks] : {}}]

# Hold the slew at register clock pins to sign-off's limit at the typical
# corner, in ps. The tree is timed at the slow corner, where slews run higher,
# so the limit keeps a margin.
set CLOCK_PIN_SLEW 60
build_clock_tree $::env(CTS_HOOK) $MEMORY_CLOCK_LEAD

# Hang registers more than 25 um from their leaf buffer on a nearer one
rehome_far_registers clk 25
check_memory_lead $MEMORY_CLOCK_LEAD 15

# Where the level sets a limit, bring in the clock gates and the leaves
# that clock their registers later than that after the registers' mean
if {[info exists CLOCK_LEAF_LIMIT]} {
  rehome_late_gates clk $CLOCK_LEAF_LIMIT 60
  even_late_leaves clk $CLOCK_LEAF_LIMIT $CTS_BUFFERS
}

# Feed the partitions from a trunk of their own, level with the registers
if {[llength $partition_clocks] > 0} {
  build_partition_trunk $partition_clocks
}

# Pad the root up to the insertion delay that the partitions share
if {$CLOCK_PAD_BUFFER ne ""} {
  pad_clock_root clk $CLOCK_INSERTION_TARGET $CLOCK_PAD_BUFFER
}

# Clock the spares that the level keeps off the registers' tree
if {[llength $spare_clocks] > 0} {
  build_spare_trunk $spare_clocks
}
detailed_placement
hold_clock_tree

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

# Take the extraction rules again for the estimates. The platform's wire
# values, which the constraints' reading sets, replace them, and put the
# clock wires at 51 ohm/um: the repairs below then read the registers' clock
# up to 70 ps later than the saved tree gives it, and padded hold for that.
set_extraction_rules_file $platform/rcx_patterns.rules
estimate_parasitics -placement
read_constraints_on_wires

# Repair setup at the slow corner and hold at both, with a margin for flat timing
repair_design
repair_setup $SETUP_MARGIN
repair_hold $HOLD_MARGIN $SETUP_MARGIN
detailed_placement

# Trim the partitions' clocks against the level's registers on the repaired
# tree, whose estimates the later stages keep, and repair hold again
if {[llength $partition_clocks] > 0 && [info exists PARTITION_TRIM_LIMIT]} {
  trim_partition_clocks $PARTITION_TRIM_LIMIT
  repair_hold $HOLD_MARGIN $SETUP_MARGIN
  detailed_placement
}
check_placement
check_port_buffers
global_connect
check_supplies
report_hold_buffers 4_cts
save_stage 4_cts

# Report the tree and the timing at both corners
set reports $out/reports
file mkdir $reports
estimate_parasitics -placement
read_constraints_on_wires
report_stage_timing 4_cts
source $flow_dir/common/clock_report.tcl
report_design_area
