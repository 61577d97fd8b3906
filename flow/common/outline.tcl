# Outline derivation from the synthesized netlists

set platform $::env(FLOW_HOME)/platforms/asap7
set growth 0.24
set channel 12.0

# Utilization target and the share of the core that taps take, as placed
set targets {asu_lane {0.54 0.005} asu_pool {0.47 0.0065}}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
set db [ord::get_db]

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Sum cells, scan growth and macros of each partition
foreach {design shares} $targets {
  lassign $shares target tap_share
  set netlist [open $::env(SYNTH_DIR)/$design/$design.v]
  set text [read $netlist]
  close $netlist
  set cells 0.0
  set scan 0.0
  set macros 0.0
  foreach {match master} [regexp -all -inline -line {^\s+([A-Za-z0-9_]+)\s+\\?\S+\s+\($} $text] {
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
      continue
    }
    if {[$found isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
      continue
    }
    set area [master_area $master]
    set cells [expr {$cells + $area}]
    if {[regexp {^DFF(H|L)QN(x[0-9])_ASAP7_75t_(.*)$} $master -> edge size vt]} {
      set twin SDF${edge}${size}_ASAP7_75t_$vt
      set scan [expr {$scan + [master_area $twin] - $area}]
    }
  }
  set routed [expr {($cells + $scan) * (1 + $growth)}]
  set core [expr {($routed + $macros) / ($target - $tap_share)}]
  dict set cores $design $core
  puts [format "%-9s cells %7.1f um2, scan %+6.1f, routed %7.1f, macros %8.1f, core %8.1f um2 at %.0f%%" \
    $design $cells $scan $routed $macros $core [expr {100 * $target}]]
}

# Solve the top's shape, W = 1.5 H, for the lane height
set lane [dict get $cores asu_lane]
set pool [dict get $cores asu_pool]
proc excess {height} {
  global lane pool channel
  set width [expr {2 * $lane / $height + $pool / (2 * $height + $channel) + 3 * $channel}]
  return [expr {$width - 1.5 * (2 * $height + 3 * $channel)}]
}
set low 40.0
set high 200.0
for {set step 0} {$step < 60} {incr step} {
  set middle [expr {($low + $high) / 2}]
  if {[excess $middle] > 0} {
    set low $middle
  } else {
    set high $middle
  }
}
set height $low
set pool_height [expr {2 * $height + $channel}]
puts [format "lane core %.1f x %.1f um" [expr {$lane / $height}] $height]
puts [format "pool core %.1f x %.1f um" [expr {$pool / $pool_height}] $pool_height]
puts [format "top %.1f x %.1f um" [expr {1.5 * ($pool_height + 2 * $channel)}] [expr {$pool_height + 2 * $channel}]]
