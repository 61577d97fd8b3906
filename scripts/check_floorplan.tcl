# Floorplan and scan check of a placed level

set level $::env(LEVEL)
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
source $root/flow/$level/settings.tcl

# Targets of the plan for each level
set targets {
  lane {top_layer M5 utilization 54}
  pool {top_layer M6 utilization 47}
  top  {top_layer M7 utilization 100}
}
set top_layer [dict get $targets $level top_layer]
set utilization_limit [dict get $targets $level utilization]

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lef [split [string trim [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set faults 0
set checks 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc verdict {name problems} {
  global faults checks
  incr checks
  if {[llength $problems] == 0} {
    puts "pass: $name"
    return
  }
  incr faults
  puts "FAIL: $name: [llength $problems] problems"
  foreach problem [lrange $problems 0 9] {
    puts "  $problem"
  }
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Check the outline
set die [$block getDieArea]
set problems {}
if {abs([um [$die dx]] - $DIE_WIDTH) > 0.001 || abs([um [$die dy]] - $DIE_HEIGHT) > 0.001} {
  lappend problems "die is [um [$die dx]] x [um [$die dy]], settings say $DIE_WIDTH x $DIE_HEIGHT"
}
verdict "outline $DIE_WIDTH x $DIE_HEIGHT um" $problems

# Sum cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set instance_area 0.0
set macros {}
set blocks {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend blocks $inst
    if {[string match fake* [$master getName]]} {
      lappend macros $inst
    }
  } elseif {[$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
  if {[$master getType] ne "CORE_SPACER"} {
    set instance_area [expr {$instance_area + $area}]
  }
}
set utilization [expr {100.0 * $instance_area / $core_area}]
set problems {}
if {$utilization > $utilization_limit} {
  lappend problems [format "%.1f%% over the core, above %d%%" $utilization $utilization_limit]
}
verdict [format "utilization %.1f%% (limit %d%%)" $utilization $utilization_limit] $problems

# Keep cells out of the halo of each macro
set problems {}
set halo [ord::microns_to_dbu $MACRO_HALO]
foreach macro $blocks {
  set box [$macro getBBox]
  set llx [expr {[$box xMin] - $halo + 1}]
  set lly [expr {[$box yMin] - $halo + 1}]
  set urx [expr {[$box xMax] + $halo - 1}]
  set ury [expr {[$box yMax] + $halo - 1}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $urx && [$cell_box xMax] > $llx && [$cell_box yMin] < $ury && [$cell_box yMax] > $lly} {
      lappend problems "[$cell getName] lies within $MACRO_HALO um of [$macro getName]"
    }
  }
}
verdict "keep-out of $MACRO_HALO um around [llength $blocks] macros and partitions" $problems

# Keep the density low between the counter files, beside the counter adder
if {[info exists LOOP_MAX_DENSITY]} {
  set problems {}
  set counters {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fakeregfile_128x64"} {
      lappend counters [$macro getBBox]
    }
  }
  if {[llength $counters] != 4} {
    lappend problems "found [llength $counters] counter files, not 4"
    set density 0
  } else {
    set west [lindex [lsort -integer [lmap box $counters {$box xMax}]] 0]
    set east [lindex [lsort -integer [lmap box $counters {$box xMin}]] end]
    set bottom [lindex [lsort -integer [lmap box $counters {$box yMin}]] 0]
    set top [lindex [lsort -integer [lmap box $counters {$box yMax}]] end]
    set halo [ord::microns_to_dbu $MACRO_HALO]
    set llx [expr {$west + $halo}]
    set urx [expr {$east - $halo}]
    set used 0.0
    foreach cell $cells {
      set box [$cell getBBox]
      set width [expr {min([$box xMax], $urx) - max([$box xMin], $llx)}]
      set height [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
      if {$width > 0 && $height > 0} {
        set used [expr {$used + [um $width] * [um $height]}]
      }
    }
    set density [expr {100.0 * $used / ([um [expr {$urx - $llx}]] * [um [expr {$top - $bottom}]])}]
    if {$density > $LOOP_MAX_DENSITY} {
      lappend problems [format "cells fill %.1f%% of the channel" $density]
    }
  }
  verdict [format "density beside the counter adder %.1f%% (limit %d%%)" $density $LOOP_MAX_DENSITY] $problems
}

# Face each macro's pins to rows, never to the die edge or another macro
set problems {}
if {[llength $macros] == 0} {
  puts "none: no memory whose pins to face"
}
foreach macro $macros {
  set orientation [$macro getOrient]
  if {$orientation ni {R0 MX MY R180}} {
    lappend problems "[$macro getName] is turned ($orientation), so its M4 pins run across the tracks"
    continue
  }
  set box [$macro getBBox]
  set depth [ord::microns_to_dbu 3.0]
  if {$orientation in {R0 MX}} {
    set probe [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set probe [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  }
  lassign $probe llx lly urx ury
  if {$llx < [$core xMin] || $urx > [$core xMax]} {
    lappend problems "[$macro getName] ($orientation) faces the die edge"
    continue
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMin] < $urx && [$other_box xMax] > $llx \
        && [$other_box yMin] < $ury && [$other_box yMax] > $lly} {
      lappend problems "[$macro getName] ($orientation) faces [$other getName]"
    }
  }
}
verdict "memory pins face the logic" $problems

# Leave room for five hold buffers on each driven input in front of each macro's pins
set problems {}
set buffer_area [expr {[um [[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] getWidth]] * 0.27}]
set depth [ord::microns_to_dbu 5.0]
set tightest ""
foreach macro $macros {
  set inputs 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    incr inputs [expr {!$tied}]
  }
  set box [$macro getBBox]
  set halo [ord::microns_to_dbu $MACRO_HALO]
  if {[$macro getOrient] in {R0 MX}} {
    set llx [expr {[$box xMin] - $halo - $depth}]
    set urx [expr {[$box xMin] - $halo}]
  } else {
    set llx [expr {[$box xMax] + $halo}]
    set urx [expr {[$box xMax] + $halo + $depth}]
  }
  set lly [$box yMin]
  set ury [$box yMax]
  set used 0.0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    set width [expr {min([$cell_box xMax], $urx) - max([$cell_box xMin], $llx)}]
    set height [expr {min([$cell_box yMax], $ury) - max([$cell_box yMin], $lly)}]
    if {$width > 0 && $height > 0} {
      set used [expr {$used + [um $width] * [um $height]}]
    }
  }
  set free [expr {[um [expr {$urx - $llx}]] * [um [expr {$ury - $lly}]] - $used}]
  set needed [expr {5 * $inputs * $buffer_area}]
  if {$needed > 0 && ($tightest eq "" || $free / $needed < $tightest)} {
    set tightest [expr {$free / $needed}]
  }
  if {$free < $needed} {
    lappend problems [format "%s: %.0f um2 free within 5 um of its pins, %.0f needed for %d inputs" \
      [$macro getName] $free $needed $inputs]
  }
}
if {[llength $macros] > 0} {
  verdict [format "room for five hold buffers an input at every memory (%.1f times, at the tightest)" \
    $tightest] $problems
}

# Pin edges, layers and order along each edge
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

proc pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[[ord::get_db_block] findBTerm $pattern] ne "NULL"} {
      lappend names $pattern
      continue
    }
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern $name]} {
        set bit 0
        regexp {\[([0-9]+)\]$} $name -> bit
        lappend matched [list $bit $name]
      }
    }
    foreach pair [lsort -integer -index 0 $matched] {
      lappend names [lindex $pair 1]
    }
  }
  return $names
}

set problems {}
set placed_pins {}
foreach {edge layer patterns} $PIN_EDGES {
  set names [pin_names $patterns]
  if {[llength $names] == 0} {
    lappend problems "no pin matches $patterns"
    continue
  }
  set last ""
  foreach name $names {
    dict set placed_pins $name 1
    set place [pin_place $name]
    if {$place eq ""} {
      lappend problems "$name is not placed"
      continue
    }
    lassign $place pin_layer x y
    set side [expr {$y >= [$die yMax] - 200 ? "north" : $y <= [$die yMin] + 200 ? "south" :
      $x >= [$die xMax] - 200 ? "east" : $x <= [$die xMin] + 200 ? "west" : "inside"}]
    if {$side ne $edge} {
      lappend problems "$name is on the $side edge, not $edge"
    }
    if {$pin_layer ne $layer} {
      lappend problems "$name is on $pin_layer, not $layer"
    }
    set along [expr {$edge in {north south} ? $x : $y}]
    if {$last ne "" && $along <= $last} {
      lappend problems "$name is out of order along the $edge edge"
    }
    set last $along
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed_pins [$bterm getName]]} {
    lappend problems "[$bterm getName] has no edge in the settings"
  }
}
verdict "pin edges, layers and order ([dict size $placed_pins] pins)" $problems

# Trace a net back through buffers and inverters to a port, and count them
proc driving_port {net} {
  global deepest
  set inverted 0
  for {set depth 0} {$depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] {
      set deepest [expr {max($deepest, $depth)}]
      return [list [$bterm getName] $inverted]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV)} [$master getName] -> kind]} {
      return {}
    }
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Scan flops everywhere but in the synchronizers' two stages
set problems {}
set stage_names {}
foreach inst $cells {
  if {[regexp {^(.*)[./\\](meta|q|held)([$_\[].*)?$} [$inst getName] -> prefix register]} {
    dict lappend stage_names $prefix $register
  }
}
set scan_flops 0
set kept 0
set deepest 0
set enable_nets {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName] has no shift enable"
      continue
    }
    set net_name [$net getName]
    if {![dict exists $enable_nets $net_name]} {
      dict set enable_nets $net_name [driving_port $net]
    }
    if {[dict get $enable_nets $net_name] ne {scan_en 0}} {
      lappend problems "[$inst getName] takes its shift enable from [dict get $enable_nets $net_name], not scan_en"
    }
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    set synchronizer 0
    if {[regexp {^(.*)[./\\](meta|q|held)([$_\[].*)?$} [$inst getName] -> prefix register]} {
      set registers [dict get $stage_names $prefix]
      set synchronizer [expr {"meta" in $registers && ("q" in $registers || "held" in $registers)}]
    }
    if {$synchronizer} {
      incr kept
    } else {
      lappend problems "[$inst getName] is a plain flop ($master)"
    }
  }
}
if {$scan_flops == 0} {
  lappend problems "no scan flop at all"
}
if {$kept != $SYNCHRONIZER_STAGES} {
  lappend problems "$kept synchronizer stages kept, the settings expect $SYNCHRONIZER_STAGES"
}
verdict "scan flops ($scan_flops, and $kept synchronizer stages kept;\
 up to $deepest buffers from scan_en)" $problems

# Spare clusters of the settings, each with its twelve cells and its flop
# in the chains. Their outputs are open by design, so no other check reads them.
set problems {}
set clusters {}
set spare_area 0.0
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(spare_[0-9]+)_([a-z]+)$} [$inst getName] -> cluster kind]} {
    dict lappend clusters $cluster $kind
    set spare_area [expr {$spare_area + $area}]
    if {$kind eq "flop" && [[$inst findITerm SI] getNet] eq "NULL"} {
      lappend problems "[$inst getName] is on no chain"
    }
  }
}
if {[dict size $clusters] == 0} {
  lappend problems "no spare cluster, though the settings ask for one within $SPARE_LIMIT um of every row"
}
dict for {cluster kinds} $clusters {
  if {[llength [lsort -unique $kinds]] != 12} {
    lappend problems "$cluster has [llength [lsort -unique $kinds]] of the 12 cells of a cluster"
  }
}
set spare_share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}]
if {$spare_share > 2.0} {
  lappend problems [format "spares take %.2f%% of the standard-cell area, over 2%%" $spare_share]
}
verdict [format "spare clusters (%d, %.1f um2, %.2f%% of the standard-cell area)" \
  [dict size $clusters] $spare_area $spare_share] $problems

# Routing layers of the settings and of every wire and pin
set problems {}
foreach {name value} [list MAX_ROUTING_LAYER $MAX_ROUTING_LAYER PDN_TOP_LAYER $PDN_TOP_LAYER] {
  if {$value ne $top_layer} {
    lappend problems "$name is $value, the plan says $top_layer"
  }
}
set highest [layer_number $top_layer]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $highest} {
        lappend problems "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $highest} {
        lappend problems "pin [$bterm getName] is on [$layer getName]"
      }
    }
  }
}
verdict "routing layers up to $top_layer" $problems

puts "check_floorplan: [expr {$checks - $faults}] passed, $faults failed"
if {$faults > 0} {
  exit 1
}
