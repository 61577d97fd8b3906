# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Return the Hilbert curve index of cell (x, y) on a grid of 2^order cells
proc hilbert_index {x y order} {
  set index 0
  for {set side [expr {1 << ($order - 1)}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set rx [expr {($x & $side) > 0}]
    set ry [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Collect the scan flops by the clock port that reaches them
set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
set order 12
set cells [expr {1 << $order}]
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "scan stitch: no clock port reaches [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set column [expr {min($cells - 1, int(double($x - [$die xMin]) / $span * $cells))}]
  set row [expr {min($cells - 1, int(double($y - [$die yMin]) / $span * $cells))}]
  dict lappend domains $port [list [hilbert_index $column $row $order] [$inst getName] $inst]
}

# Cut each clock's flops, in curve order, into chains that differ by one flop at most
set chains {}
foreach {port indices} $SCAN_CHAINS {
  if {![dict exists $domains $port]} {
    error "scan stitch: no scan flop on $port"
  }
  set flops [lsort -integer -index 0 [lsort -index 1 [dict get $domains $port]]]
  set count [llength $indices]
  set total [llength $flops]
  set first 0
  for {set part 0} {$part < $count} {incr part} {
    set length [expr {$total / $count + ($part < $total % $count)}]
    set members [lmap flop [lrange $flops $first [expr {$first + $length - 1}]] {lindex $flop 2}]
    dict set chains [lindex $indices $part] $members
    incr first $length
  }
  dict unset domains $port
}
if {[dict size $domains] > 0} {
  error "scan stitch: flops on [dict keys $domains] belong to no chain"
}

# Drive a scan_out port from the chain's end. Synthesis left a buffer from a
# tie cell on each, which now takes the chain; a tie that then drives nothing goes.
proc drive_port {port_net source_net} {
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      error "scan stitch: [$port_net getName] is driven by [$driver getName], not a buffer"
    }
    set input [$driver findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $source_net
    set loads 0
    set ties {}
    foreach other [$old_net getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
        lappend ties [$other getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
    return
  }
  error "scan stitch: nothing drives [$port_net getName]"
}

proc port_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {point inst} {
  lassign $point x y
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
}

# Run each chain in the direction that keeps its wires to the ports shorter
dict for {index members} $chains {
  set chain_start [port_center "scan_in\[$index\]"]
  set chain_end [port_center "scan_out\[$index\]"]
  set first [lindex $members 0]
  set last [lindex $members end]
  if {[distance $chain_start $last] + [distance $chain_end $first] < [distance $chain_start $first] + [distance $chain_end $last]} {
    dict set chains $index [lreverse $members]
  }
}

# Link every chain from its scan_in port to its scan_out port
dict for {index members} $chains {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set previous $in_net
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  drive_port $out_net $previous
  puts "scan stitch: chain $index, [llength $members] flops"
}
