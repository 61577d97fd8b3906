# Floorplan stage

source [file join [file dirname [info script]] load.tcl]

read_physical
read_slow_libraries
read_verilog $::env(NETLIST)
link_design $DESIGN
read_timing

# Make the die, rows and tracks
set block [ord::get_db_block]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $DIE_WIDTH $DIE_HEIGHT] -core_area $CORE_AREA
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Place macros, keep-outs and pins
source $flow_dir/common/helpers.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/$level/floorplan.tcl
check_macros

# Cut rows at the keep-outs and add taps
tapcell -distance $TAP_DISTANCE \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# Swap flops for scan flops
source $flow_dir/common/scan_swap.tcl

# Build the power grid
source $flow_dir/$level/pdn.tcl
pdngen
if {[llength [info procs finish_power_grid]] > 0} {
  finish_power_grid
}
check_supplies
check_endpoints $out/1_floorplan_unconstrained.rpt

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
save_stage 1_floorplan
report_design_area
