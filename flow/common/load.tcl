# Design load

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set out $::env(OUT)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]

set_thread_count $::env(THREADS)
source $flow_dir/$level/settings.tcl

# Source the tools' own settings of a stage, where the make file names them
proc source_hooks {name} {
  if {[info exists ::env($name)]} {
    foreach hook [split [string trim $::env($name)]] {
      uplevel #0 [list source $hook]
    }
  }
}

# Technology, cells and macros
proc physical_lefs {} {
  global platform BLOCK_LEFS
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    lappend lefs $platform/lef/$macro.lef
  }
  return [concat $lefs $BLOCK_LEFS]
}

proc read_physical {} {
  foreach lef [physical_lefs] {
    read_lef $lef
  }
}

# Extract the routed wires into a SPEF file, with the extractor that
# sign-off uses. The router's own extraction splits capacitance between
# ground and coupling otherwise and came out up to a quarter off per net
# (run record "Extraction of the routed wires").
proc extract_routed {spef} {
  global out platform flow_dir
  set def $out/extract.def
  write_def $def
  set ::env(EXTRACT_LEFS) [physical_lefs]
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_RULES) $platform/rcx_patterns.rules
  set ::env(EXTRACT_WIRE_RC) $platform/setRC.tcl
  file delete $spef
  set log [file rootname $spef]_extract.log
  if {[catch {exec {*}$::env(EXTRACT) -exit $flow_dir/common/extract.tcl > $log 2>@1} message]} {
    error "extraction failed ($message), log in $log"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction wrote no $spef, log in $log"
  }
  file delete $def
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {Extract (\d+) nets} $text -> nets]} {
    error "extraction gave no net count, log in $log"
  }
  puts "extraction: [file tail $spef], $nets nets"
}

# Read the slow corner of every threshold voltage in use
proc read_slow_libraries {} {
  global platform BLOCK_LIBS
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
  foreach lib $BLOCK_LIBS {
    read_liberty $lib
  }
}

# Read every corner's libraries into a timing corner of its own. A
# partition's views follow its corner by name.
proc read_corner_libraries {corners} {
  global platform BLOCK_LIBS
  set lib_dir $platform/lib/NLDM
  define_corners {*}$corners
  set ::timing_corners $corners
  foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {RVT LVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE} {
        read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    foreach lib $BLOCK_LIBS {
      read_liberty -corner $corner [regsub {_slow\.lib$} $lib _$corner.lib]
    }
  }
}

# Read the constraints.
# Stop on a constraint that matches nothing, because the tools only warn.
proc read_constraints {} {
  tee -variable sdc_messages [list read_sdc $::env(SDC)]
  set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing).*$} $sdc_messages]
  if {[llength $unmatched] > 0} {
    error "constraints: [llength $unmatched] lines match nothing: [lindex $unmatched 0]"
  }
}

# Apply constraints, derates and wire values
proc read_timing {} {
  global platform
  read_constraints
  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
}

# Read the constraints again once the stage's wires are estimated or
# extracted. The port budgets count from the register that sits nearest the
# clock's mean arrival, and that register is chosen when the constraints are
# read. Chosen before the wires, it was another register than sign-off
# chooses: on the routed pool that read the worst hold 3.3 ps better and the
# worst setup 13 ps better than the same layout read with its wires.
proc read_constraints_on_wires {} {
  read_constraints
  set_propagated_clock [all_clocks]
}

# Repair setup with the test inputs held at their functional values. No
# sign-off mode times scan_en at the functional period: func holds it at 0,
# and shift runs at 10 ns. Left free, its paths into the clock gates' test
# enables missed by about 20 ps and stood first in the repair's worst slack,
# and the repair then let other paths get worse: on the routed lane it took
# the configuration data inputs from 9.4 to -1.3 ps by sizing their port
# buffers.
proc repair_setup {margin} {
  set test_inputs [get_ports -quiet {scan_en test_mode}]
  if {[llength $test_inputs] > 0} {
    set_case_analysis 0 $test_inputs
  }
  repair_timing -setup -setup_margin $margin
  if {[llength $test_inputs] > 0} {
    unset_case_analysis $test_inputs
  }
}

# Repair hold with the test inputs free, so that shift paths are repaired
# too, and keep the setup margin while doing so. Without it, a hold buffer
# on the lane's first scan flop took that path's setup slack from 10.8 to
# 3.8 ps.
# Setup from the test inputs is left out meanwhile, as no sign-off mode
# times it at the functional period. Where those paths looked within reach,
# the hold repair's own setup pass rebuffered the lane's whole shift enable
# tree (268 buffers), and the faster tree then took 120 more hold buffers.
proc repair_hold {hold_margin setup_margin} {
  set test_inputs [get_ports -quiet {scan_en test_mode}]
  if {[llength $test_inputs] > 0} {
    set_false_path -setup -from $test_inputs
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
  if {[llength $test_inputs] > 0} {
    sta::unset_path_exceptions -setup -from $test_inputs
  }
}

# Take back the hold buffers that neither corner needs. At each corner the
# worst hold path through a buffer gives its slack and the buffer's delay on
# that path. A buffer goes when at both corners the slack less the delay and
# a guard, for the longer wire that its driver then sees, still keeps the
# margin. Buffers go one at a time, and the timing is brought up to date
# before the next is judged, so that a chain loses only what it can spare.
proc take_back_hold_buffers {hold_margin guard} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set removed 0
  set area 0.0
  foreach name $names {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set pin_text " [get_full_name $output] ("
    set spare 1
    foreach corner $::timing_corners {
      sta::with_output_to_variable path {
        report_checks -through $output -path_delay min -corner $corner -digits 3
      }
      set delay ""
      set slack ""
      foreach line [split $path "\n"] {
        if {$delay eq "" && [string first $pin_text $line] >= 0} {
          set delay [lindex $line 0]
        } elseif {[lindex $line 1] eq "slack"} {
          set slack [lindex $line 0]
        }
      }
      if {![string is double -strict $delay] || ![string is double -strict $slack]
          || $slack - $delay - $guard < $hold_margin} {
        set spare 0
        break
      }
    }
    if {!$spare} {
      continue
    }
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    remove_buffers $cell
    incr removed
  }
  puts [format "hold buffers: %d of %d taken back (%.1f um2)" $removed [llength $names] $area]
}

# Count the hold buffers and their area
proc report_hold_buffers {stage} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      incr count
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  puts [format "hold buffers: %d after %s (%.1f um2)" $count $stage $area]
}

# Save a stage as database and DEF
proc save_stage {name} {
  global out
  write_db $out/$name.odb
  write_def $out/$name.def
  puts "saved $out/$name.odb and $name.def"
}

# Report setup and hold of every corner, and write the worst paths
proc report_stage_timing {stage} {
  global out
  set reports $out/reports
  file mkdir $reports
  foreach corner $::timing_corners {
    set scene [sta::find_scene $corner]
    puts [format "timing %s: setup wns %.1f tns %.1f, hold worst %.1f tns %.1f (ps)" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew capacitance fanout} \
      -digits 1 > $reports/${stage}_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $reports/${stage}_hold_$corner.rpt
    report_checks -path_delay max -corner $corner -group_path_count 50 -format end -digits 1 > $reports/${stage}_ends_$corner.rpt
  }

  # Repeat the figures with the test inputs held low, as the functional mode has them
  set test_inputs [get_ports -quiet {scan_en test_mode}]
  set_case_analysis 0 $test_inputs
  foreach corner $::timing_corners {
    set scene [sta::find_scene $corner]
    puts [format "timing %s, test inputs low: setup wns %.1f tns %.1f, hold worst %.1f (ps)" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew capacitance fanout} \
      -digits 1 > $reports/${stage}_setup_${corner}_functional.rpt
  }
  unset_case_analysis $test_inputs
}

# Route in detail, then route the nets at the router's last violations
# again from scratch, up to three times, each time with another seed so
# that a net does not take the same way again
proc route_in_detail {report} {
  global MIN_ROUTING_LAYER MAX_ROUTING_LAYER
  detailed_route -output_drc $report -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
  for {set round 1} {$round <= 3 && [detailed_route_num_drvs] > 0} {incr round} {
    set file [open $report]
    set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $file]]]
    close $file
    set count 0
    foreach name $names {
      set net [[ord::get_db_block] findNet [string range $name 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    puts "route: round $round routes $count nets again"
    detailed_route -output_drc $report -bottom_routing_layer $MIN_ROUTING_LAYER \
      -top_routing_layer $MAX_ROUTING_LAYER -verbose 1 -or_seed $round
  }
  puts "route: [detailed_route_num_drvs] violations left by the router"
}
