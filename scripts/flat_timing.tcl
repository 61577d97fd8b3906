# Flat timing across the hierarchy

set corner $::env(CORNER)
set mode $::env(MODE)
set clocks $::env(CLOCKS)
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set partitions {u_lane0 u_lane1 u_lane2 u_lane3 u_pool}
set skew_limit 30.0
set problems {}
puts "flat timing: $mode mode, $corner corner, $clocks clocks"

proc problem {text} {
  global problems
  lappend problems $text
  puts "FAIL: $text"
}

# Read the corner's cell libraries and the memories' typical views
set library_corner [dict get {slow SS fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_*.lib*]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Link the top flat over both partitions' netlists
foreach level {LANE POOL TOP} {
  set netlist $::env(${level}_NETLIST)
  set spef $::env(${level}_SPEF)
  foreach file [list $netlist $spef] {
    if {![file exists $file]} {
      puts "FAIL: $file is missing"
      exit 1
    }
  }
  puts "views: $netlist, $spef"
  read_verilog $netlist
}
link_design asu
foreach instance $partitions {
  if {[llength [get_cells -quiet $instance]] != 1} {
    puts "FAIL: the top has no instance $instance"
    exit 1
  }
}

# Read each level's parasitics, the lane's once for each copy
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
  set level [expr {[string match u_lane* $instance] ? "LANE" : "POOL"}]
  read_spef -path $instance $::env(${level}_SPEF)
}

# Read the top's constraints, on the built trees unless the clocks are ideal
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set sdc $root/constraints/asu_$mode.sdc
with_output_to_variable sdc_messages {read_sdc $sdc}
puts -nonewline $sdc_messages
set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing).*$} $sdc_messages]
if {[llength $unmatched] > 0} {
  problem "[llength $unmatched] constraint lines match nothing in the flat design: [lindex $unmatched 0]"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate the memories, which have a typical view only, as each partition's constraints do
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Check that every loaded net that is not tied carries parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {[llength $pin] == 0 && [llength $port] == 0} {
    problem "unannotated driver $name is neither a pin nor a port"
    continue
  }
  if {[llength $pin] > 0} {
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet -of_objects $port]
  }
  if {[llength $net] == 0} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    lappend missing $name
  }
}
puts "parasitics: [llength $missing] loaded nets without parasitics"
if {[llength $missing] > 0} {
  problem "[llength $missing] loaded nets have no parasitics, such as [lrange $missing 0 4]"
}

# Level of a pin or cell name: a partition instance, or the top
proc level_of {name} {
  if {[regexp {^(u_lane[0-3]|u_pool)/} $name -> instance]} {
    return $instance
  }
  return top
}

proc ps {value} {
  return [format %.1f $value]
}

# Worst path and failing endpoints of one kind through or between pins
proc paths {side args} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set worst [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set failing [find_timing_paths {*}$args -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set best ""
  foreach path $worst {
    if {$best eq "" || [get_property $path slack] < [get_property $best slack]} {
      set best $path
    }
  }
  return [list $best $failing]
}

proc describe {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return "[ps [get_property $path slack]] ps, $start -> $end"
}

# Every path through each partition pin, bus by bus
set untimed_buses {func {clk scan_en scan_in scan_out} shift {clk rst_n scan_en}}
puts ""
puts "== paths across partition boundaries"
puts [format "%-9s %-15s %-4s %10s %10s %8s %8s  %s" instance bus dir "setup" "hold" "failing" "failing" "worst setup path"]
puts [format "%-9s %-15s %-4s %10s %10s %8s %8s" "" "" "" "(ps)" "(ps)" "setup" "hold"]
set failing_paths {}
foreach instance $partitions {
  set buses {}
  foreach pin [get_pins $instance/*] {
    dict lappend buses [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}] $pin
  }
  foreach bus [lsort [dict keys $buses]] {
    set pins [dict get $buses $bus]
    set direction [get_property [lindex $pins 0] direction]
    set direction [expr {$direction eq "input" ? "in" : "out"}]
    lassign [paths setup -through $pins] setup setup_failing
    lassign [paths hold -through $pins] hold hold_failing
    if {$setup eq "" && $hold eq ""} {
      puts [format "%-9s %-15s %-4s %10s %10s" $instance $bus $direction none none]
      if {$bus ni [dict get $untimed_buses $mode]} {
        problem "$instance/$bus has no timed path in $mode mode"
      }
      continue
    }
    set setup_slack [expr {$setup eq "" ? "none" : [ps [get_property $setup slack]]}]
    set hold_slack [expr {$hold eq "" ? "none" : [ps [get_property $hold slack]]}]
    set route ""
    if {$setup ne ""} {
      set route "[level_of [get_full_name [get_property $setup startpoint]]] -> [level_of [get_full_name [get_property $setup endpoint]]]"
    }
    puts [format "%-9s %-15s %-4s %10s %10s %8d %8d  %s" $instance $bus $direction $setup_slack $hold_slack \
      [llength $setup_failing] [llength $hold_failing] $route]
    foreach {side list} [list setup $setup_failing hold $hold_failing] {
      if {[llength $list] > 0} {
        problem "$instance/$bus: [llength $list] endpoints fail $side"
        foreach path [lrange $list 0 4] {
          lappend failing_paths "$side through $instance/$bus: [describe $path]"
        }
      }
    }
  }
}
foreach line $failing_paths {
  puts "  $line"
}

# Worst path that stays inside each level
puts ""
puts "== worst path inside each level"
set registers {}
foreach cell [all_registers -cells] {
  dict lappend registers [level_of [get_full_name $cell]] $cell
}
foreach level [concat $partitions top] {
  if {![dict exists $registers $level]} {
    problem "$level has no registers"
    continue
  }
  set cells [dict get $registers $level]
  lassign [paths setup -from $cells -to $cells] setup setup_failing
  lassign [paths hold -from $cells -to $cells] hold hold_failing
  foreach {side path failing} [list setup $setup $setup_failing hold $hold $hold_failing] {
    if {$path eq ""} {
      puts [format "%-9s %-6s none" $level $side]
      continue
    }
    puts [format "%-9s %-6s %s" $level $side [describe $path]]
    if {[llength $failing] > 0} {
      problem "$level: [llength $failing] endpoints inside the level fail $side"
    }
  }
}

# Clock arrival at the registers on either side of each boundary, and at the top's port registers
puts ""
puts "== clock arrival at the port registers"
proc clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[regexp {^(fakeram|fakeregfile|ICG)} $master]} {
    return ""
  }
  return [get_pins -quiet [get_full_name $cell]/CLK]
}
if {$mode ne "func"} {
  puts "not measured: the port registers are judged in the functional mode"
} elseif {!$::clock_tree_built} {
  problem "clock arrival not measured, because the clocks are ideal"
} else {
  set port_registers {}
  set boundary {}
  foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin lib_pin_name] ni {clk scan_en} && ![string match scan_* [get_property $pin lib_pin_name]]} {
        lappend boundary $pin
      }
    }
  }
  lappend boundary {*}[get_ports {match_* action_*}]
  foreach pin $boundary {
    set inbound [expr {[get_property $pin direction] eq "input"}]
    if {[string match u_* [get_full_name $pin]]} {
      set reached [concat [get_fanout -from $pin -flat -endpoints_only] [get_fanin -to $pin -flat -startpoints_only]]
    } elseif {$inbound} {
      set reached [get_fanout -from $pin -flat -endpoints_only]
    } else {
      set reached [get_fanin -to $pin -flat -startpoints_only]
    }
    foreach end $reached {
      if {[get_property $end is_port]} {
        continue
      }
      set clock_input [clock_pin $end]
      if {$clock_input ne ""} {
        dict set port_registers [get_full_name $clock_input] $clock_input
      }
    }
  }
  set arrivals {}
  dict for {name pin} $port_registers {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict lappend arrivals [level_of $name] [list [expr {($early + $late) / 2.0}] $name]
  }
  set all {}
  dict for {level list} $arrivals {
    lappend all {*}$list
  }
  if {[llength $all] == 0} {
    problem "no port register found"
  } else {
    set mean [expr {[tcl::mathop::+ {*}[lmap item $all {lindex $item 0}]] / [llength $all]}]
    puts [format "%-9s %9s %9s %9s %9s" level registers "mean" "earliest" "latest"]
    foreach level [concat $partitions top] {
      if {![dict exists $arrivals $level]} {
        problem "$level has no port register"
        continue
      }
      set times [lmap item [dict get $arrivals $level] {lindex $item 0}]
      puts [format "%-9s %9d %9s %9s %9s" $level [llength $times] \
        [ps [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
        [ps [tcl::mathfunc::min {*}$times]] [ps [tcl::mathfunc::max {*}$times]]]
    }
    set sorted [lsort -real -index 0 $all]
    set furthest [lindex $sorted 0]
    if {abs([lindex $sorted end 0] - $mean) > abs([lindex $furthest 0] - $mean)} {
      set furthest [lindex $sorted end]
    }
    set deviation [expr {abs([lindex $furthest 0] - $mean)}]
    puts "all levels: mean [ps $mean] ps, furthest [lindex $furthest 1] at [ps [lindex $furthest 0]] ps,\
 [ps $deviation] ps from the mean (limit [ps $skew_limit])"
    if {$deviation > $skew_limit} {
      set late 0
      foreach item $all {
        if {abs([lindex $item 0] - $mean) > $skew_limit} {
          incr late
        }
      }
      problem "$late port registers are clocked more than [ps $skew_limit] ps from the mean of all levels"
    }
  }
}

# Verdict
puts ""
if {[llength $problems] > 0} {
  puts "flat timing: FAIL, [llength $problems] problems, $mode mode at the $corner corner"
  exit 1
}
puts "flat timing: PASS, $mode mode at the $corner corner"
