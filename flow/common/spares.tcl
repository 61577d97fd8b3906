# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Kinds of one cluster, by name and master
set SPARE_KINDS {
  inverter   INVx1_ASAP7_75t_R
  buffer     BUFx2_ASAP7_75t_R
  nand       NAND2xp5_ASAP7_75t_R
  nor        NOR2xp33_ASAP7_75t_R
  and        AND2x2_ASAP7_75t_R
  or         OR2x2_ASAP7_75t_R
  xor        XOR2xp5_ASAP7_75t_R
  aoi        AOI21xp5_ASAP7_75t_R
  oai        OAI21xp5_ASAP7_75t_R
  mux        AOI22xp5_ASAP7_75t_R
  flop       SDFHx1_ASAP7_75t_R
}
set SPARE_TIE TIELOx1_ASAP7_75t_R

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
proc inside_block {x y blocks} {
  foreach box $blocks {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Sample the rows every few microns where logic is or can come: within
# SPARE_REACH of a cell that global placement left or of a pin, whose
# buffers come later. Every sample must end up within the placement limit
# of a cluster's site, which keeps a margin below the level's bar for the
# space between samples and for cells that the repairs and the tree add.
set step [expr {round($SPARE_SAMPLE * $dbu)}]
set reach [expr {round($SPARE_REACH * $dbu)}]
set anchors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  lappend anchors [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set bins {}
foreach point [concat $anchors $pins] {
  lassign $point x y
  dict lappend bins [expr {$x / $reach}],[expr {$y / $reach}] $point
}
proc near_logic {x y} {
  upvar bins bins reach reach
  set column [expr {$x / $reach}]
  set row [expr {$y / $reach}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {![dict exists $bins [expr {$column + $dx}],[expr {$row + $dy}]]} {
        continue
      }
      foreach point [dict get $bins [expr {$column + $dx}],[expr {$row + $dy}]] {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
          return 1
        }
      }
    }
  }
  return 0
}

# Take one row in each band of SPARE_SAMPLE, the one nearest the band's
# middle, and sample it every SPARE_SAMPLE
set core [$block getCoreArea]
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set band [expr {([$box yMin] - [$core yMin]) / $step}]
  set middle [expr {[$core yMin] + $band * $step + $step / 2}]
  set offset [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}]
  set key $band,[$box xMin]
  if {![dict exists $band_rows $key] || $offset < [lindex [dict get $band_rows $key] 0]} {
    dict set band_rows $key [list $offset $box]
  }
}
set samples {}
dict for {key entry} $band_rows {
  set box [lindex $entry 1]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    if {![inside_block $x $y $blocks] && [near_logic $x $y]} {
      lappend samples [list $x $y]
    }
  }
}
set sites $samples
set samples [concat $samples $pins]
if {[llength $sites] == 0} {
  error "spares: no row to place a cluster in"
}
puts "spares: [llength $sites] row samples and [llength $pins] pins to cover"

# List, for each candidate site, the samples within the limit
set limit [expr {$SPARE_LIMIT * $dbu}]
set reach {}
foreach site $sites {
  lassign $site site_x site_y
  set covered {}
  set index 0
  foreach sample $samples {
    lassign $sample x y
    if {abs($x - $site_x) <= $limit && hypot($x - $site_x, $y - $site_y) <= $limit} {
      lappend covered $index
    }
    incr index
  }
  lappend reach $covered
}
set uncovered [lrepeat [llength $samples] 1]

# Take the clusters that the level asks for beside named registers first, at
# the centre of those registers, a few rows apart
set chosen {}
proc cover_from {x y} {
  upvar limit limit samples samples uncovered uncovered
  set index 0
  foreach sample $samples {
    if {hypot([lindex $sample 0] - $x, [lindex $sample 1] - $y) <= $limit} {
      lset uncovered $index 0
    }
    incr index
  }
}
foreach {name pattern count} $SPARE_ANCHORS {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no register matches $pattern"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  for {set index 0} {$index < $count} {incr index} {
    set offset [expr {round(($index - ($count - 1) / 2.0) * 4 * $dbu)}]
    lappend chosen [list $name [list $x [expr {$y + $offset}]]]
    cover_from $x [expr {$y + $offset}]
  }
}

# Then take, one at a time, the site that covers the most samples left,
# the first such site on a tie, until every sample is covered
set anchored [lmap flag $uncovered {expr {!$flag}}]
set picked {}
while {[lsearch -exact $uncovered 1] >= 0} {
  set best -1
  set best_count 0
  set index 0
  foreach covered $reach {
    set count 0
    foreach sample $covered {
      incr count [lindex $uncovered $sample]
    }
    if {$count > $best_count} {
      set best $index
      set best_count $count
    }
    incr index
  }
  if {$best < 0} {
    set sample [lindex $samples [lsearch -exact $uncovered 1]]
    error "spares: no row site within $SPARE_LIMIT um of ([ord::dbu_to_microns [lindex $sample 0]], [ord::dbu_to_microns [lindex $sample 1]]) um"
  }
  foreach sample [lindex $reach $best] {
    lset uncovered $sample 0
  }
  lappend chosen [list cover [lindex $sites $best]]
  lappend picked $best
}

# Drop a greedy cluster whose samples the others cover too, the earliest first
set counts [lrepeat [llength $samples] 0]
foreach site $picked {
  foreach sample [lindex $reach $site] {
    lset counts $sample [expr {[lindex $counts $sample] + 1}]
  }
}
set anchor_count [expr {[llength $chosen] - [llength $picked]}]
set kept [lrange $chosen 0 [expr {$anchor_count - 1}]]
foreach site $picked entry [lrange $chosen $anchor_count end] {
  set needed 0
  foreach sample [lindex $reach $site] {
    if {[lindex $counts $sample] == 1 && ![lindex $anchored $sample]} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $entry
  } else {
    foreach sample [lindex $reach $site] {
      lset counts $sample [expr {[lindex $counts $sample] - 1}]
    }
  }
}
set sites $kept

# Find the nets that a spare flop needs
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "spares: no net on the clk port"
}
set clock_net [$clock_port getNet]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "spares: no net scan_en"
}

# Find a place for a strip of cells of the given width near the point, on a
# row's site grid and clear of fixed cells (taps and macros) and of strips
# already taken. Of the places within max_move, take the one that displaces
# the least logic, each micron of logic under the strip weighing as four of
# distance, so that detailed placement pushes few cells aside.
set row_list {}
foreach row [$block getRows] {
  lappend row_list [list [$row getBBox] [[$row getSite] getWidth] [$row getOrient]]
}
set fixed_boxes {}
set fixed_by_row {}
set logic_by_row {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend fixed_boxes $box
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend fixed_by_row [$box yMin] $box
  } elseif {![[$inst getMaster] isFiller]} {
    dict lappend logic_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set taken {}
proc overlaps {x_min y_min x_max y_max boxes} {
  foreach box $boxes {
    lassign [expr {[llength $box] == 4 ? $box : [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}] left bottom right top
    if {$x_min < $right && $x_max > $left && $y_min < $top && $y_max > $bottom} {
      return 1
    }
  }
  return 0
}
proc strip_place {x y width max_move} {
  upvar row_list row_list fixed_boxes fixed_boxes fixed_by_row fixed_by_row logic_by_row logic_by_row taken taken
  set best {}
  foreach entry $row_list {
    lassign $entry box site orient
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $y) > $max_move} {
      continue
    }
    set in_row [expr {[dict exists $fixed_by_row [$box yMin]] ? [dict get $fixed_by_row [$box yMin]] : {}}]
    set logic [expr {[dict exists $logic_by_row [$box yMin]] ? [dict get $logic_by_row [$box yMin]] : {}}]
    for {set left [expr {$x - $width / 2 - $max_move}]} {$left <= $x - $width / 2 + $max_move} {incr left [expr {4 * $site}]} {
      set left [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
      set right [expr {$left + $width}]
      set distance [expr {hypot(($left + $right) / 2 - $x, $row_y - $y)}]
      if {$left < [$box xMin] || $right > [$box xMax] || $distance > $max_move} {
        continue
      }
      if {[overlaps $left [$box yMin] $right [$box yMax] $fixed_boxes]
          || [overlaps $left [$box yMin] $right [$box yMax] $in_row]
          || [overlaps $left [$box yMin] $right [$box yMax] $taken]} {
        continue
      }
      set covered 0
      foreach span $logic {
        lassign $span cell_left cell_right
        incr covered [expr {max(0, min($right, $cell_right) - max($left, $cell_left))}]
      }
      set cost [expr {$distance + 4 * $covered}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $left [$box yMin] $right [$box yMax] $orient]
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  lappend taken [lrange $best 1 4]
  return [list [lindex $best 1] [lindex $best 2] [lindex $best 5]]
}

# Create each cluster: its tie, its gates with every input on the tie, and
# its flop on the ungated clock with the data input on the tie and the scan
# input left for the chains. The cells stand side by side in one row as a
# strip that overlaps no fixed cell, and stay locked from here on, so that
# every later legalization moves the logic and a cluster keeps together.
set area 0.0
set count 0
set index 0
foreach site $sites {
  lassign $site origin point
  set cluster [format "spare_%02d" $index]
  incr index
  lassign $point x y
  set tie_master [$db findMaster $SPARE_TIE]
  set tie [odb::dbInst_create $block $tie_master ${cluster}_tie]
  set low [odb::dbNet_create $block ${cluster}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  foreach {kind master_name} $SPARE_KINDS {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${cluster}_$kind]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        CLK { $iterm connect $clock_net }
        SE  { $iterm connect $scan_enable }
        SI  {}
        default { $iterm connect $low }
      }
    }
    if {$kind eq "flop"} {
      # Give the output a net, for the chain to carry on from
      [$inst findITerm QN] connect [odb::dbNet_create $block ${cluster}_flop_out]
    }
    lappend members $inst
  }
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  # Let the clusters beside named registers move aside from that logic,
  # and hold the covering ones near their sites
  set max_move [expr {round(($origin eq "cover" ? 2.5 : 12.0) * $dbu)}]
  set place [strip_place $x $y $width $max_move]
  if {[llength $place] == 0} {
    error "spares: no room in the rows near $cluster"
  }
  lassign $place left bottom orient
  foreach inst $members {
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus LOCKED
    set left [expr {$left + [[$inst getMaster] getWidth]}]
    set area [expr {$area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    incr count
  }

  # Keep the gates, the tie and its net from every repair. The flop stays
  # free, since the tree builder stops on a held sink, and is held after the tree.
  foreach inst $members {
    if {![string match *_flop [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  puts [format "spares: %s at (%.1f, %.1f) um for its site at (%.1f, %.1f) um, %s" $cluster \
    [ord::dbu_to_microns [expr {$left - $width / 2}]] [ord::dbu_to_microns $bottom] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $origin]
}
puts [format "spares: %d clusters, %d cells, %.1f um2" [llength $sites] $count $area]
