# Shift enable to the partitions

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [$block findNet scan_en]

# Collect the loads behind the buffers and inverters that placement left on
# scan_en, with their polarity, and remove those cells
proc loads_behind {net inverted} {
  global block
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x} $master -> kind]} {
      set output [[$inst findITerm Y] getNet]
      set below [expr {$kind eq "INV" ? !$inverted : $inverted}]
      if {$output ne "NULL"} {
        set loads [concat $loads [loads_behind $output $below]]
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}
set loads {}
foreach pair [loads_behind $enable_net 0] {
  lassign $pair iterm inverted
  if {$inverted} {
    error "scan enable tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
  }
  $iterm disconnect
  lappend loads $iterm
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Repeat a wire every 80 um along an L from (x, y), first along x, and
# return the input of the first repeater
proc repeat_wire {sink x y name} {
  global block branch buffers
  lassign [pin_xy $sink] sink_x sink_y
  set step [ord::microns_to_dbu 80.0]
  set length [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
  set count [expr {int($length / $step)}]
  for {set index $count} {$index >= 1} {incr index -1} {
    set along [expr {$index * $length / ($count + 1)}]
    set run_x [expr {abs($sink_x - $x)}]
    if {$along <= $run_x} {
      set at [list [expr {$x + ($sink_x > $x ? $along : -$along)}] $y]
    } else {
      set rest [expr {$along - $run_x}]
      set at [list $sink_x [expr {$y + ($sink_y > $y ? $rest : -$rest)}]]
    }
    set buffer [odb::dbInst_create $block $branch ${name}_$index]
    set net [odb::dbNet_create $block ${name}_${index}_net]
    [$buffer findITerm Y] connect $net
    $sink connect $net
    $buffer setLocation {*}[lmap value $at {expr {int($value)}}]
    $buffer setPlacementStatus PLACED
    set sink [$buffer findITerm A]
    incr buffers
  }
  return $sink
}

# Give each partition's pin a repeated wire of its own from a buffer at the
# port, because the partitions need the enable early and the repairs buffer
# a net across the die as a chain. The cells' pins go back on scan_en, for
# the repairs to buffer.
set buffers 0
set branch [$db findMaster BUFx12f_ASAP7_75t_R]
set block_pins {}
foreach load $loads {
  if {[[[$load getInst] getMaster] isBlock]} {
    lappend block_pins $load
  } else {
    $load connect $enable_net
  }
}
if {[llength $block_pins] > 0} {
  set port_box [[lindex [[lindex [$enable_net getBTerms] 0] getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set source [odb::dbInst_create $block $branch scan_enable_tree_source]
  set source_net [odb::dbNet_create $block scan_enable_tree_source_net]
  [$source findITerm Y] connect $source_net
  $source setLocation $port_x $port_y
  $source setPlacementStatus PLACED
  [$source findITerm A] connect $enable_net
  incr buffers
  set index 0
  foreach sink $block_pins {
    [repeat_wire $sink $port_x $port_y scan_enable_tree_repeater_$index] connect $source_net
    incr index
  }
}
puts "scan enable tree: [llength $block_pins] partition pins on $buffers buffers of their own"
