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
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  # Skip open outputs and pins that no timed path reaches, such as the spares' own
  if {[catch {get_full_name [get_nets -of_objects $pin]} net] || [catch {get_property $pin arrival_max} arrival]
      || $arrival eq ""} {
    continue
  }
  puts $file "$net $arrival"
  incr count
}
close $file
puts "arrivals: $count nets in $out/base_arrivals.txt"
