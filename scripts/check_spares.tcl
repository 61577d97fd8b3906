# Spare cell check of a routed level

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set base [expr {![info exists ::env(REVISION)] || $::env(REVISION) ne "C"}]

# Bars of the plan (Spare cells): the distance from every standard cell to
# a whole cluster, and the spares' share of the standard-cell area
set distance_limits {lane 25 pool 25 top 40}
set distance_limit [dict get $distance_limits $level]
set area_limit 2.0

# Kinds of a whole cluster, by the function of their master
set cluster_kinds {
  inverter INV
  buffer   BUF
  nand     NAND2
  nor      NOR2
  and      AND2
  or       OR2
  xor      XOR2
  aoi      AOI21
  oai      OAI21
  mux      AOI22
  flop     SDFH
  tie      TIELO
}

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
puts "check_spares: $level, [expr {$base ? {base} : {revision C}}], from $::env(DEF)"
set faults 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc verdict {name problems} {
  global faults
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# A spare input is free while it is on its own cluster's tie
proc on_tie {iterm tie_net} {
  return [expr {[$iterm getNet] ne "NULL" && [$iterm getNet] eq $tie_net}]
}

# Sort the standard cells into spares by cluster and the rest
set clusters {}
set others {}
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [area $inst]}]
  if {[regexp {^(spare_[0-9]+)_([a-z]+)$} [$inst getName] -> cluster kind]} {
    dict set clusters $cluster $kind $inst
    set spare_area [expr {$spare_area + [area $inst]}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    lappend others $inst
  }
}
set spares [tcl::mathop::+ 0 {*}[lmap {name members} $clusters {dict size $members}]]
puts [format "check_spares: %d clusters, %d spare cells, %.1f of %.1f um2 of standard cells" \
  [dict size $clusters] $spares $spare_area $cell_area]
if {[dict size $clusters] == 0} {
  verdict "spare clusters" [list "no spare cell in the layout"]
}

# Hold the spares' area to its share
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}]
verdict [format "spare area %.2f%% of the standard-cell area, at most %.1f%%" $share $area_limit] \
  [expr {$share <= $area_limit ? {} : [list [format "%.1f um2 of spares in %.1f um2" $spare_area $cell_area]]}]

# Check each cluster's kinds, and that every free gate has its inputs on its
# cluster's tie and its output open
set problems {}
set whole {}
set used {}
dict for {cluster members} $clusters {
  set complete 1
  foreach {kind function} $cluster_kinds {
    if {![dict exists $members $kind]} {
      lappend problems "$cluster has no $kind"
      set complete 0
      continue
    }
    set inst [dict get $members $kind]
    if {![regexp "^${function}(x|xp)\[0-9\]" [[$inst getMaster] getName]]} {
      lappend problems "[$inst getName] is a [[$inst getMaster] getName], not a $function"
      set complete 0
    }
  }
  if {![dict exists $members tie]} {
    continue
  }
  set tie_net [[dict get $members tie] findITerm L]
  set tie_net [$tie_net getNet]
  if {$tie_net eq "NULL"} {
    lappend problems "${cluster}_tie drives no net"
    continue
  }
  dict for {kind inst} $members {
    if {$kind in {tie flop}} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT" && ![on_tie $iterm $tie_net]} {
        set free 0
      }
      if {[$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set free 0
      }
    }
    if {!$free} {
      if {$base} {
        lappend problems "[$inst getName] is connected to logic in the base"
        set complete 0
      } else {
        lappend used [$inst getName]
      }
    }
  }
  if {$complete} {
    lappend whole $cluster
  }
}
verdict "every cluster whole, every spare gate on its tie with its output open" $problems

# Check the spare flops: on the ungated clk through buffers alone, the scan
# enable from its port, and in a chain
proc driving_source {iterm} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "no net"
    }
    if {[llength [$net getBTerms]] > 0} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "an undriven net"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return "$master [[$driver getInst] getName]"
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return "a net 200 cells deep"
}
set problems {}
dict for {cluster members} $clusters {
  if {![dict exists $members flop]} {
    continue
  }
  set flop [dict get $members flop]
  set name [$flop getName]
  set source [driving_source [$flop findITerm CLK]]
  if {$source ne "port clk"} {
    lappend problems "$name is clocked from $source, not from the clk port through buffers"
  }
  set enable [driving_source [$flop findITerm SE]]
  if {$enable ne "port scan_en"} {
    lappend problems "$name takes its scan enable from $enable, not from the scan_en port through buffers"
  }
  set scan_input [[$flop findITerm SI] getNet]
  if {$scan_input eq "NULL" || [llength [$scan_input getITerms]] + [llength [$scan_input getBTerms]] < 2} {
    lappend problems "$name has no chain into its scan input"
  }
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] < 2} {
    lappend problems "$name drives no chain from its output"
  }
  if {$base && [dict exists $members tie]} {
    set data [$flop findITerm D]
    set tie_net [[[dict get $members tie] findITerm L] getNet]
    if {![on_tie $data $tie_net]} {
      lappend problems "$name has its data input off its tie in the base"
    }
  }
  if {!$base && ![on_tie [$flop findITerm D] [[[dict get $members tie] findITerm L] getNet]]} {
    lappend used $name
  }
}
verdict "every spare flop clocked from clk without a gate, on the scan enable, in a chain" $problems

# Measure from every other standard cell to the centre of the nearest
# whole cluster. A whole cluster keeps every member within its spread limit
# of that centre.
set spread_limit 6.0
set centres {}
set problems {}
foreach cluster $whole {
  set points [lmap {kind inst} [dict get $clusters $cluster] {centre $inst}]
  set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  set spread 0.0
  foreach point $points {
    set spread [expr {max($spread, hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y))}]
  }
  if {[um [expr {round($spread)}]] > $spread_limit} {
    lappend problems [format "%s spreads %.1f um from its centre, over %.1f um" $cluster [um [expr {round($spread)}]] $spread_limit]
    continue
  }
  lappend centres [list $centre_x $centre_y]
}
verdict "every cluster within $spread_limit um of its centre" $problems
set worst 0.0
set worst_cell ""
set problems {}
foreach inst $others {
  lassign [centre $inst] x y
  set nearest 1e30
  foreach point $centres {
    set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
  }
  set nearest [um [expr {round($nearest)}]]
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
  if {$nearest > $distance_limit} {
    lappend problems [format "%s is %.1f um from a whole cluster" [$inst getName] $nearest]
  }
}
set text [format "every standard cell within %d um of a whole cluster (worst %.1f um, %s)" \
  $distance_limit $worst $worst_cell]
if {$base} {
  verdict $text $problems
} else {
  puts "note: $text, with [llength $problems] cells beyond it, is a bar of the base and not judged after a metal-only change"
}

# List the spares that a metal-only change has taken
if {!$base} {
  puts "check_spares: [llength $used] spares in use: [join [lsort $used] {, }]"
}

if {$faults > 0} {
  puts "check_spares: $level: FAIL"
  exit 1
}
puts "check_spares: $level: pass"
