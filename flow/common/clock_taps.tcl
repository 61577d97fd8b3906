# Clock tree building, taps and pads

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

# Mean arrival at the clock pins of a clock's registers: late at the slow
# corner (arrival_max_rise), or early at the fast corner (arrival_min_rise),
# derates included
proc mean_register_arrival {{clock clk} {property arrival_max_rise}} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin $property]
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

# Lead of one memory clock pin: the first pattern of the level's
# MEMORY_CLOCK_LEADS that matches the pin's name, else the level's default
proc memory_lead {name default} {
  if {[info exists ::MEMORY_CLOCK_LEADS]} {
    foreach {pattern lead} $::MEMORY_CLOCK_LEADS {
      if {[string match $pattern $name]} {
        return $lead
      }
    }
  }
  return $default
}

# Stop unless every memory is clocked its lead, within a tolerance, before
# the registers' mean
proc check_memory_lead {lead tolerance} {
  set mean [mean_register_arrival]
  set faults {}
  foreach name [memory_clock_pins] {
    set early [expr {$mean - [pin_arrival $name]}]
    set target [memory_lead $name $lead]
    puts [format "clock: %s %.1f ps before the registers' mean of %.1f ps, lead %.1f ps" $name $early $mean $target]
    if {abs($early - $target) > $tolerance} {
      lappend faults $name
    }
  }
  if {[llength $faults] > 0} {
    error "clock: [llength $faults] memory clock pins miss their lead by more than $tolerance ps, such as [lindex $faults 0]"
  }
}

# Build the tree, with each memory its lead early. The tree builder takes
# each pin's set latency as the skew to build.
proc build_clock_tree {hook lead} {
  foreach name [memory_clock_pins] {
    set_clock_latency [expr {-[memory_lead $name $lead]}] [get_pins $name]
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

# Disconnect the clock pins of the partitions and return them
proc detach_partition_clocks {} {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fake* [$master getName]]} {
      set iterm [$inst findITerm clk]
      lappend iterms $iterm
      $iterm disconnect
    }
  }
  return $iterms
}

# Return the mean slow-corner latency of a partition's registers, from the
# summary that the partition's own run left beside its views
proc partition_latency {master {corner slow}} {
  global BLOCK_LEFS
  foreach lef $BLOCK_LEFS {
    if {[file rootname [file tail $lef]] eq $master} {
      set summary [file join [file dirname $lef] clock_latency.tcl]
      if {[file exists $summary]} {
        source $summary
        return $PARTITION_LATENCY($corner)
      }
    }
  }
  error "clock: no latency summary for $master"
}

# Arrival at a partition's registers: its clock pin plus its own latency
proc partition_arrival {iterm} {
  return [expr {[pin_arrival [iterm_name $iterm]] + [partition_latency [[[$iterm getInst] getMaster] getName]]}]
}

# Return the place of a net's driver in microns
proc driver_location {net} {
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lmap value [[$iterm getInst] getLocation] {ord::dbu_to_microns $value}]
    }
  }
  error "clock: nothing drives [$net getName]"
}

# Put buffers beside the driver in front of the given load pins, all on one
# net, until the value of the script measure comes within half a buffer of
# the target, and size the last one to come nearest. Each buffer is
# legalized before it is measured, so that the wire it ends on counts.
proc pad_loads {pins target measure name {cell BUFx4_ASAP7_75t_R}} {
  set value [uplevel #0 $measure]
  set start $value
  set step 15.0
  set count 0
  set buffer ""
  set added {}
  while {$target - $value > $step / 2 && $count < 60} {
    set location [driver_location [[lindex $pins 0] getNet]]
    set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins [lmap pin $pins {iterm_name $pin}] \
      -location $location -buffer_name $name -net_name ${name}_net]]
    lappend added [[ord::get_db_block] findInst $buffer]
    set pins [list [[[ord::get_db_block] findInst $buffer] findITerm A]]
    detailed_placement
    estimate_parasitics -placement
    set last $value
    set value [uplevel #0 $measure]
    set step [expr {max(1.0, $value - $last)}]
    incr count
  }
  if {$buffer ne ""} {
    set inst [[ord::get_db_block] findInst $buffer]
    set best [[$inst getMaster] getName]
    set best_error [expr {abs($value - $target)}]
    foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10} {
      $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
      detailed_placement
      estimate_parasitics -placement
      set trial [uplevel #0 $measure]
      if {abs($trial - $target) < $best_error} {
        set best ${size}_ASAP7_75t_R
        set best_error [expr {abs($trial - $target)}]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    detailed_placement
    estimate_parasitics -placement
    set value [uplevel #0 $measure]
  }

  # Take the buffers out again where they leave the loads further from the
  # target than they were: a buffer and its wire add 15 to 25 ps
  if {$count > 0 && abs($target - $value) > abs($target - $start)} {
    foreach inst [lreverse $added] {
      unbuffer $inst
    }
    detailed_placement
    estimate_parasitics -placement
    set value [uplevel #0 $measure]
    set count 0
  }
  return [list $count $value]
}

# Remove a buffer: its loads go back on its input net
proc unbuffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Pad the clock port's loads until the registers' mean arrival reaches the target
proc pad_clock_root {port target cell} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set before [mean_register_arrival]
  lassign [pad_loads [$net getITerms] $target mean_register_arrival clock_pad $cell] count mean
  puts [format "clock: %d pad buffers take the mean arrival from %.1f to %.1f ps, target %.1f" \
    $count $before $mean $target]
}

# Drive the partitions' clock pins from a tree of their own that starts at
# the clock port, balance the partitions against each other with buffers in
# front of the earlier pins, and then delay the registers' tree, or the
# partitions' trunk, until the level's registers and the partitions' meet
proc build_partition_trunk {iterms} {
  global CTS_ROOT_BUFFER CTS_BUFFERS
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set register_roots [$port_net getITerms]

  set root [odb::dbInst_create $block [[ord::get_db] findMaster $CTS_ROOT_BUFFER] clock_partition_root]
  set trunk [odb::dbNet_create $block clock_partition_trunk]
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $trunk
  set box [[lindex [$port getBPins] 0] getBBox]
  $root setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $root setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm connect $trunk
  }
  clock_tree_synthesis -clk_nets clock_partition_trunk -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Even the partitions out
  set latest 0.0
  foreach iterm $iterms {
    set latest [expr {max($latest, [partition_arrival $iterm])}]
  }
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    lassign [pad_loads [list $iterm] $latest [list partition_arrival $iterm] clock_partition_pad] count value
    puts [format "clock: %s takes %d pad buffers, registers at %.1f ps" $name $count $value]
  }

  # Meet the level's registers with the partitions
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [partition_arrival $iterm]}]
  }
  set partitions [expr {$sum / [llength $iterms]}]
  set registers [mean_register_arrival]
  if {$registers < $partitions} {
    lassign [pad_loads $register_roots $partitions mean_register_arrival clock_register_pad] count value
    puts [format "clock: the registers' tree takes %d pad buffers, mean %.1f ps against the partitions' %.1f ps" \
      $count $value $partitions]
  } else {
    lassign [pad_loads [list [$root findITerm A]] 0.0 [list partition_lead $iterms] clock_partition_root_pad] count value
    puts [format "clock: the partitions' trunk takes %d pad buffers, partitions %+.1f ps from the registers' mean" \
      $count $value]
  }
}

# Take the spare flops off the clock before the tree is built, where the
# level asks for it. The top's spares stand in channels far from its
# registers, and as sinks of the registers' tree they stretched it over the
# whole die.
proc detach_spare_clocks {} {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_[0-9]+_flop$} [$inst getName]]} {
      set iterm [$inst findITerm CLK]
      lappend iterms $iterm
      $iterm disconnect
    }
  }
  return $iterms
}

# Mean arrival at the given clock pins at the slow corner
proc mean_pin_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [pin_arrival [iterm_name $iterm]]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Clock the spare flops from a tree of their own that starts at the clock
# port, and delay it until the spares meet the registers' mean arrival
proc build_spare_trunk {iterms} {
  global CTS_ROOT_BUFFER CTS_BUFFERS
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set target [mean_register_arrival]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $CTS_ROOT_BUFFER] clock_spare_root]
  set trunk [odb::dbNet_create $block clock_spare_trunk]
  [$root findITerm A] connect [$port getNet]
  [$root findITerm Y] connect $trunk
  set box [[lindex [$port getBPins] 0] getBBox]
  $root setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $root setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm connect $trunk
  }
  clock_tree_synthesis -clk_nets clock_spare_trunk -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set before [mean_pin_arrival $iterms]
  lassign [pad_loads [list [$root findITerm A]] $target [list mean_pin_arrival $iterms] clock_spare_pad] count value
  puts [format "clock: %d spare flops on a tree of their own, mean %.1f ps, after %d pad buffers %.1f ps against the registers' %.1f ps" \
    [llength $iterms] $before $count $value $target]
}

# Partitions' mean arrival less the registers' mean
proc partition_lead {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [partition_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms] - [mean_register_arrival]}]
}

# Move a register that its leaf buffer reaches from far off to the nearest
# leaf buffer of the same clock that is clocked within 5 ps of its own and
# drives no memory. The tree builder puts a lone register in a cluster
# across a memory now and then, and the router then takes its leaf wire
# round the memory, which breaks the clock pin's slew limit.
# Columns of memories, each as one box: memories that overlap in x and abut
# in y join. A horizontal wire can't cross a column on the lane's layers.
proc memory_columns {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match fake* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set gap [ord::microns_to_dbu 1.0]
  set joined 1
  while {$joined} {
    set joined 0
    set merged {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set kept {}
      foreach other $merged {
        lassign $other u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 <= $v1 + $gap && $v0 <= $y1 + $gap} {
          set x0 [expr {min($x0, $u0)}]
          set y0 [expr {min($y0, $v0)}]
          set x1 [expr {max($x1, $u1)}]
          set y1 [expr {max($y1, $v1)}]
          set joined 1
        } else {
          lappend kept $other
        }
      }
      set merged [concat $kept [list [list $x0 $y0 $x1 $y1]]]
    }
    set boxes $merged
  }

  # Close a column to the die's edge where the gap is too narrow to route round
  set die [[ord::get_db_block] getDieArea]
  set closed {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 - [$die yMin] < [ord::microns_to_dbu 2.0]} {
      set y0 [expr {[$die yMin] - [ord::microns_to_dbu 1000.0]}]
    }
    if {[$die yMax] - $y1 < [ord::microns_to_dbu 2.0]} {
      set y1 [expr {[$die yMax] + [ord::microns_to_dbu 1000.0]}]
    }
    lappend closed [list $x0 $y0 $x1 $y1]
  }
  return $closed
}

# Manhattan distance between two points, with the way round each memory
# column that lies across it
proc routed_distance {from to columns} {
  lassign $from x0 y0
  lassign $to x1 y1
  set left [expr {min($x0, $x1)}]
  set right [expr {max($x0, $x1)}]
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  set distance [expr {$right - $left + $high - $low}]
  foreach column $columns {
    lassign $column u0 v0 u1 v1
    if {$left < $u0 && $u1 < $right && $v0 < $low && $high < $v1} {
      set distance [expr {$distance + 2 * min($v1 - $high, $low - $v0)}]
    }
  }
  return $distance
}

# Hang each register that lies farther than reach from its leaf buffer, by
# way of the wire round any memory column between them, on a nearer leaf of
# the same clock net, with about the same arrival where one is near enough.
# Where the level sets CLOCK_ROUND_MEMORIES, gated clocks count too, and so
# does the way round its memories. The tree builder hung registers beyond
# the lane's counter memories on leaves on the other side, and their wires
# went up to 90 um round the column, to 81 and 91 ps of slew. Only the lane
# sets it: in the pool the moves shifted the output registers' clock, and
# the top then took 2,159 hold buffers instead of 1,402.
proc rehome_far_registers {clock reach} {
  set block [ord::get_db_block]
  set memories [expr {[info exists ::CLOCK_ROUND_MEMORIES] && $::CLOCK_ROUND_MEMORIES}]
  set columns [expr {$memories ? [memory_columns] : {}}]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName]  -> root]} {
      continue
    }
    if {$root ne $clock && !($memories && [string match _* $root])} {
      continue
    }
    set memory 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set memory 1
      }
    }
    if {!$memory} {
      dict set leaves $inst [list $root [pin_arrival "[$inst getName]/Y"]]
    }
  }
  set moved 0
  dict for {inst leaf} $leaves {
    lassign $leaf root arrival
    set driver [pin_center [$inst findITerm Y]]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"
          || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set sink [pin_center $iterm]
      set distance [routed_distance $driver $sink $columns]
      if {$distance <= [ord::microns_to_dbu $reach]} {
        continue
      }
      # Prefer a leaf within 5 ps of this one's arrival. Past twice the reach,
      # where the wire's slew would break the limit, take the nearest leaf.
      set best ""
      set best_distance $distance
      set windows [expr {$memories && $distance > 2 * [ord::microns_to_dbu $reach] ? {5.0 1000.0} : {5.0}}]
      foreach window $windows {
        dict for {other other_leaf} $leaves {
          lassign $other_leaf other_root other_arrival
          if {$other_root ne $root || abs($other_arrival - $arrival) > $window} {
            continue
          }
          set trial [routed_distance [pin_center [$other findITerm Y]] $sink $columns]
          if {$trial < $best_distance} {
            set best $other
            set best_distance $trial
          }
        }
        if {$best ne "" && $best_distance <= [ord::microns_to_dbu $reach]} {
          break
        }
      }
      if {$best ne "" && $best_distance <= [ord::microns_to_dbu $reach]} {
        puts [format "clock: %s moves from %s (%.1f um) to %s (%.1f um, %+.1f ps)" [iterm_name $iterm] \
          [$inst getName] [ord::dbu_to_microns $distance] [$best getName] [ord::dbu_to_microns $best_distance] \
          [expr {[lindex [dict get $leaves $best] 1] - $arrival}]]
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        incr moved
      }
    }
  }
  puts "clock: $moved registers moved to a nearer leaf buffer"

  # Take out the tree buffers that the moves left driving nothing. A leaf
  # that the tree builder made for one far register, such as a spare flop,
  # stays behind empty otherwise.
  set removed 0
  set empty 1
  while {$empty} {
    set empty 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set empty 1
      }
    }
  }
  puts "clock: $removed tree buffers left without loads taken out"
  estimate_parasitics -placement
}

# Largest distance of a register's clock arrival from the registers' mean
proc register_spread {{clock clk}} {
  set mean [mean_register_arrival $clock]
  set spread 0.0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set spread [expr {max($spread, abs($arrival - $mean))}]
  }
  return $spread
}

# Latest clock arrival at the registers that a leaf buffer drives
proc leaf_latest {inst} {
  set latest ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      set arrival [pin_arrival [iterm_name $iterm]]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}

# Bring in the leaf buffers whose registers are clocked more than limit ps
# after the registers' mean: try larger buffers for the leaf and for the
# buffer that drives it, and keep the size that brings the leaf's latest
# register nearest the mean without widening the spread of all registers
# about it. A late leaf hangs at the end of a long wire, or drives its
# registers over one.
proc even_late_leaves {clock limit sizes} {
  set block [ord::get_db_block]
  set before [register_spread $clock]
  set mean [mean_register_arrival $clock]
  set late {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      set latest [leaf_latest $inst]
      if {$latest ne "" && $latest - $mean > $limit} {
        lappend late $inst
      }
    }
  }
  foreach leaf $late {
    set candidates [list $leaf]
    foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend candidates [$iterm getInst]
      }
    }
    foreach inst $candidates {
      set original [[$inst getMaster] getName]
      set best $original
      set best_late [expr {[leaf_latest $leaf] - $mean}]
      set spread [register_spread $clock]
      set larger 0
      foreach size $sizes {
        if {$size eq $original} {
          set larger 1
          continue
        }
        if {!$larger} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set trial [expr {[leaf_latest $leaf] - $mean}]
        if {abs($trial) < abs($best_late) - 0.5 && [register_spread $clock] <= $spread + 0.5} {
          set best $size
          set best_late $trial
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      estimate_parasitics -placement
      if {$best ne $original} {
        puts [format "clock: %s from %s to %s, leaf %s %+.1f ps from the mean" [$inst getName] $original $best \
          [$leaf getName] $best_late]
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "clock: %d late leaves, spread of the registers about their mean from %.1f to %.1f ps" \
    [llength $late] $before [register_spread $clock]]
}

# Registers below a clock net, through buffers and clock gates
proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[registers_below [$output getNet]]
        }
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend pins [iterm_name $iterm]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Hang each clock gate whose registers are clocked more than limit ps after
# the level's registers' mean on an earlier buffer of the tree, within
# reach um, whose output comes that much earlier. The tree builder takes a
# gate's clock pin as one sink, and the gate and its own buffers then come
# on top of the latency of its leaf.
proc rehome_late_gates {clock limit reach} {
  set block [ord::get_db_block]
  set mean [mean_register_arrival $clock]
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [string match *_$clock [$inst getName]]} {
      dict set taps $inst [pin_arrival "[$inst getName]/Y"]
    }
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set registers [registers_below [[$inst findITerm GCLK] getNet]]
    if {[llength $registers] == 0} {
      continue
    }
    set late [expr {[mean_arrival $registers] - $mean}]
    if {$late <= $limit} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set old_net [$clock_pin getNet]
    set target [expr {[pin_arrival [iterm_name $clock_pin]] - $late}]
    lassign [pin_center $clock_pin] x y
    set candidates {}
    dict for {tap arrival} $taps {
      if {[[$tap findITerm Y] getNet] eq $old_net} {
        continue
      }
      lassign [pin_center [$tap findITerm Y]] tap_x tap_y
      set distance [ord::dbu_to_microns [expr {abs($x - $tap_x) + abs($y - $tap_y)}]]
      if {$distance <= $reach} {
        lappend candidates [list [expr {abs($arrival - $target)}] $tap]
      }
    }
    # Try the six taps whose own arrival comes nearest the target, and keep
    # the one that brings the gate's registers nearest the mean
    set best ""
    set best_late $late
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
      set tap [lindex $candidate 1]
      $clock_pin disconnect
      $clock_pin connect [[$tap findITerm Y] getNet]
      estimate_parasitics -placement
      set trial [expr {[mean_arrival $registers] - $mean}]
      if {abs($trial) < abs($best_late) - 0.5} {
        set best $tap
        set best_late $trial
      }
    }
    $clock_pin disconnect
    if {$best eq ""} {
      $clock_pin connect $old_net
      estimate_parasitics -placement
      puts [format "clock: %s stays %+.1f ps from the mean, no tap within %.0f um does better" \
        [$inst getName] $late $reach]
    } else {
      $clock_pin connect [[$best findITerm Y] getNet]
      estimate_parasitics -placement
      puts [format "clock: %s moves to %s, its registers from %+.1f to %+.1f ps from the mean" \
        [$inst getName] [$best getName] $late $best_late]
    }
  }
}

# Last trim of the partitions' clocks, on the repaired tree. A partition's
# offset is the mean of its offsets from the level's registers' mean at the
# slow corner (late arrivals) and at the fast corner (early arrivals). Each
# partition whose offset is more than limit ps early takes buffers in front
# of its clock pin, as long as they bring the offset nearer 0. Both corners
# count, because flat timing judges the port registers at both, and the
# lanes sit about 5 ps earlier against the top's registers at the fast
# corner than at the slow one, while a buffer moves them about twice as far
# at the slow corner as at the fast one.
proc partition_offset {iterm slow_mean fast_mean} {
  set name [iterm_name $iterm]
  set master [[[$iterm getInst] getMaster] getName]
  set slow [expr {[get_property [get_pins $name] arrival_max_rise] + [partition_latency $master slow] - $slow_mean}]
  set fast [expr {[get_property [get_pins $name] arrival_min_rise] + [partition_latency $master fast] - $fast_mean}]
  return [expr {($slow + $fast) / 2}]
}

proc trim_partition_clocks {limit} {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fake* [$master getName]]} {
      lappend iterms [$inst findITerm clk]
    }
  }
  set slow_mean [mean_register_arrival clk arrival_max_rise]
  set fast_mean [mean_register_arrival clk arrival_min_rise]
  foreach iterm $iterms {
    set net [$iterm getNet]
    set name [[$iterm getInst] getName]
    set before [partition_offset $iterm $slow_mean $fast_mean]
    if {-$before <= $limit} {
      puts [format "clock: %s at %+.1f ps from the registers' means, kept" $name $before]
      continue
    }
    unset_dont_touch [get_nets [$net getName]]
    lassign [pad_loads [list $iterm] 0.0 [list partition_offset $iterm $slow_mean $fast_mean] clock_partition_trim] \
      count value
    set_dont_touch [get_nets [[$iterm getNet] getName]]
    set_dont_touch [get_nets [$net getName]]
    puts [format "clock: %s takes %d trim buffers, from %+.1f to %+.1f ps from the registers' means of %.1f and %.1f ps" \
      $name $count $before $value $slow_mean $fast_mean]
  }
}
