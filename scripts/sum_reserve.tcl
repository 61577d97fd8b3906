# Revision B's reserve: setup slack of every path that ends at the lane's
# counter sum register, at the slow corner, with the lane's functional
# constraints, its final netlist and its extracted parasitics
# (ASU plan, Revision B: at least 80 ps on each)

set reserve 80.0
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set problems {}

proc problem {text} {
  global problems
  lappend problems $text
  puts "FAIL: $text"
}

foreach file [list $::env(NETLIST) $::env(SPEF)] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    puts "sum reserve: FAIL"
    exit 1
  }
}
puts "views: $::env(NETLIST), $::env(SPEF)"

set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(NETLIST)
link_design asu_lane
read_spef $::env(SPEF)
set ::clock_tree_built 1
with_output_to_variable sdc_messages {read_sdc $root/constraints/asu_lane_func.sdc}
puts -nonewline $sdc_messages
if {[regexp {not found|does nothing|matches nothing} $sdc_messages]} {
  problem "constraint lines match nothing in the lane"
}
set_propagated_clock [all_clocks]

set ends [get_pins -quiet u_counter.s11_sum*/D]
if {[llength $ends] == 0} {
  puts "FAIL: the lane has no counter sum register"
  puts "sum reserve: FAIL"
  exit 1
}
puts "endpoints: [llength $ends] data pins of the counter sum register"

# Worst path from each kind of start: the sum register itself (the loop),
# the counter banks, the member table, and every other register or port
set kinds {
  loop    {u_counter.s11_sum*/CLK}
  counter {u_counter.g_bank*.u_counters.u_macro/rclk}
  member  {u_member_table.u_macro/clk}
}
set worst ""
dict for {kind pattern} $kinds {
  set from [get_pins -quiet $pattern]
  if {[llength $from] == 0} {
    problem "no start pin matches $pattern"
    continue
  }
  set paths [find_timing_paths -from $from -to $ends -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    problem "no timed path from $kind to the sum register"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "%-8s worst slack %.1f ps, to %s" $kind $slack [get_full_name [get_property $path endpoint]]]
  if {$slack < $reserve} {
    problem [format "%s paths keep %.1f ps, below the %.0f ps reserve" $kind $slack $reserve]
  }
}
set all [find_timing_paths -to $ends -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $all] == 0} {
  problem "no timed path to the sum register"
} else {
  set path [lindex $all 0]
  set slack [get_property $path slack]
  puts [format "all      worst slack %.1f ps, from %s to %s" $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$slack < $reserve} {
    problem [format "the worst path into the sum register keeps %.1f ps, below the %.0f ps reserve" $slack $reserve]
  }
}

if {[llength $problems] > 0} {
  puts "sum reserve: FAIL, [llength $problems] problems"
  exit 1
}
puts "sum reserve: PASS, every path into the counter sum register keeps at least [format %.0f $reserve] ps"
