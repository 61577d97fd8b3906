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

# Mean slow-corner arrival at the clock pins of registers and clock gates' registers
proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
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
  while {$target - $mean > $step / 2 && $count < 40} {
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $cell -location $location \
      -buffer_name clock_pad -net_name clock_pad_net
    estimate_parasitics -placement
    set last $mean
    set mean [mean_register_arrival]
    set step [expr {$mean - $last}]
    incr count
  }
  puts [format "clock: %d pad buffers take the mean arrival from %.1f to %.1f ps, target %.1f" \
    $count $before $mean $target]
}
