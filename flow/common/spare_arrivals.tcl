# Arrival times of the base's nets

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/common/checks.tcl
source $flow_dir/common/eco_steps.tcl

source_hooks EFFORT_HOOKS
read_physical
read_corner_libraries {slow fast}
read_def $::env(BASE_DEF)
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
foreach corner $::timing_corners {
  read_spef -corner $corner $::env(BASE_SPEF)
}
read_constraints_on_wires
lift_loop_reserve

# Write the latest arrival at the slow corner of each net's driver, in ps
set file [open $out/base_arrivals.txt w]
set count 0
foreach net [get_nets *] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    puts $file "[get_full_name $net] [get_property $pin arrival_max]"
    incr count
  }
}
close $file
puts "arrivals: $count nets in $out/base_arrivals.txt"
