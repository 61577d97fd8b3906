# Clock skew and insertion delay

# Arrivals are late at the slow corner and early at the fast corner, derates
# included. Port registers are those that a functional port reaches or
# that reach one; the test ports are left out.
proc arrival_figures {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
      lappend late $value
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  return [list $late $early]
}

proc spread {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $mean $low $high [expr {max($high - $mean, $mean - $low)}]]
}

proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      foreach clock_pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[get_property $clock_pin lib_pin_name] in {CLK clk rclk wclk}} {
          dict set found [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
  return [dict values $found]
}

set clock_lines {}
proc clock_line {text} {
  global clock_lines
  lappend clock_lines $text
  puts "clock $text"
}

set block [ord::get_db_block]
set test_ports {scan_en scan_in* test_mode}
set memory_pins {}
set block_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[string match fake* [[$inst getMaster] getName]]} {
        lappend memory_pins $name
      } else {
        lappend block_pins [list $name [[$inst getMaster] getName]]
      }
    }
  }
}

# Registers and port registers of each clock
set clock_ports {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set latency {}
foreach clock [get_clocks *] {
  set clock_name [get_full_name $clock]
  set pins {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  lassign [arrival_figures $pins] late early
  lassign [spread $late] count mean low high deviation
  lassign [spread $early] - early_mean early_low early_high early_deviation
  dict set latency $clock_name [list $mean $early_mean]
  clock_line [format "%s registers: %d, slow %.1f to %.1f ps (mean %.1f, skew %.1f), fast %.1f to %.1f ps (mean %.1f, skew %.1f)" \
    $clock_name $count $low $high $mean [expr {$high - $low}] $early_low $early_high $early_mean [expr {$early_high - $early_low}]]

  set inputs {}
  foreach port [get_ports -quiet * -filter "direction == input"] {
    set name [get_full_name $port]
    set test 0
    foreach pattern $test_ports {
      if {[string match $pattern $name]} {
        set test 1
      }
    }
    if {!$test && $name ni $clock_ports} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set ends [get_fanout -from $inputs -endpoints_only -flat]
  set starts [get_fanin -to $outputs -startpoints_only -flat]
  set port_pins {}
  foreach pin [register_clock_pins [concat [get_pins -quiet $ends] [get_pins -quiet $starts]]] {
    if {[lsearch -exact [lmap p $pins {get_full_name $p}] [get_full_name $pin]] >= 0} {
      lappend port_pins $pin
    }
  }
  lassign [arrival_figures $port_pins] late early
  lassign [spread $late] count port_mean low high deviation
  lassign [spread $early] - port_early_mean early_low early_high early_deviation
  clock_line [format "%s port registers: %d, slow mean %.1f ps, farthest %.1f ps from it, fast mean %.1f ps, farthest %.1f ps from it" \
    $clock_name $count $port_mean $deviation $port_early_mean $early_deviation]
}

# Memories against the registers of their clock
if {[dict exists $latency clk]} {
  lassign [dict get $latency clk] mean early_mean
  foreach name $memory_pins {
    set pin [get_pins $name]
    clock_line [format "memory %s: %.1f ps before the registers' mean at slow, %.1f at fast" $name \
      [expr {$mean - [get_property $pin arrival_max_rise]}] [expr {$early_mean - [get_property $pin arrival_min_rise]}]]
  }
}

# Partitions: the arrival at the clock pin plus the partition's own
# latency from its summary, against the top's registers
foreach pair $block_pins {
  lassign $pair name master
  set summary ""
  foreach lef $BLOCK_LEFS {
    if {[file rootname [file tail $lef]] eq $master} {
      set summary [file join [file dirname $lef] clock_latency.tcl]
    }
  }
  if {$summary eq "" || ![file exists $summary]} {
    error "clock: no latency summary for $master"
  }
  source $summary
  lassign [dict get $latency clk] mean early_mean
  set pin [get_pins $name]
  set late [expr {[get_property $pin arrival_max_rise] + $PARTITION_LATENCY(slow)}]
  set early [expr {[get_property $pin arrival_min_rise] + $PARTITION_LATENCY(fast)}]
  clock_line [format "partition %s: pin %.1f + own %.1f = %.1f ps at slow (%+.1f from the top's mean), %.1f ps at fast (%+.1f)" \
    $name [get_property $pin arrival_max_rise] $PARTITION_LATENCY(slow) $late [expr {$late - $mean}] \
    $early [expr {$early - $early_mean}]]
}

# Keep the summary for the level above
set file [open $reports/$::env(STAGE)_clock.txt w]
puts $file [join $clock_lines "\n"]
close $file
if {[dict exists $latency clk]} {
  set file [open $out/clock_latency.tcl w]
  puts $file "set PARTITION_LATENCY(slow) [lindex [dict get $latency clk] 0]"
  puts $file "set PARTITION_LATENCY(fast) [lindex [dict get $latency clk] 1]"
  close $file
}
