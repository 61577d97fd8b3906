# Memory clock taps and root padding

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mean slow-corner arrival at the clock pins of a clock's registers, late derate included
proc mean_register_arrival {{clock clk}} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "clock: no register clock pin has an arrival"
  }
  return [expr {$sum / $count}]
}

# Return the clock pins of every memory
proc memory_clock_pins {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend names [iterm_name $iterm]
      }
    }
  }
  return $names
}

# Stop unless every memory is clocked lead ps, within a tolerance, before
# the registers' mean
proc check_memory_lead {lead tolerance} {
  set mean [mean_register_arrival]
  set faults {}
  foreach name [memory_clock_pins] {
    set early [expr {$mean - [pin_arrival $name]}]
    puts [format "clock: %s %.1f ps before the registers' mean of %.1f ps" $name $early $mean]
    if {abs($early - $lead) > $tolerance} {
      lappend faults $name
    }
  }
  if {[llength $faults] > 0} {
    error "clock: [llength $faults] memory clock pins are not $lead ps early, such as [lindex $faults 0]"
  }
}

# Add buffers behind the clock port until the registers' mean arrival
# reaches the target, stopping short where one more would overshoot further
proc pad_clock_root {port target cell} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set mean [mean_register_arrival]
  set before $mean
  set step 15.0
  set count 0
  set pad ""
  while {$target - $mean > $step / 2 && $count < 40} {
    set pad [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $cell -location $location \
      -buffer_name clock_pad -net_name clock_pad_net]
    estimate_parasitics -placement
    set last $mean
    set mean [mean_register_arrival]
    set step [expr {$mean - $last}]
    incr count
  }

  # Size the last pad buffer to come nearest the target
  if {$pad ne ""} {
    set inst [$block findInst [get_full_name $pad]]
    set best [[$inst getMaster] getName]
    set best_error [expr {abs($mean - $target)}]
    foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10} {
      $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
      estimate_parasitics -placement
      set trial [mean_register_arrival]
      if {abs($trial - $target) < $best_error} {
        set best ${size}_ASAP7_75t_R
        set best_error [expr {abs($trial - $target)}]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    set mean [mean_register_arrival]
  }
  puts [format "clock: %d pad buffers take the mean arrival from %.1f to %.1f ps, target %.1f" \
    $count $before $mean $target]
}

# Build the tree, with the memories lead ps early. The tree builder takes
# each pin's set latency as the skew to build.
proc build_clock_tree {hook lead} {
  set names [memory_clock_pins]
  if {[llength $names] > 0} {
    set_clock_latency [expr {-$lead}] [get_pins $names]
  }
  uplevel #0 [list source $hook]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Keep every net of the clock trees as built, so that no repair moves a
# register's clock away from the latency that the port budgets were read at
proc hold_clock_tree {} {
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set queue [list [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $source]]]]
      while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
          continue
        }
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
          set master [[[$iterm getInst] getMaster] getName]
          if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
            foreach output [[$iterm getInst] getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
              }
            }
          }
        }
      }
    }
  }
  set_dont_touch [get_nets [dict keys $nets]]
  puts "clock: [dict size $nets] clock nets kept as built"
}
