# Placed cells by kind

set level $::env(LEVEL)
set report $::env(REPORT)
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
puts "cell kinds: $level, from $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]

# Kinds in report order. Spares, taps, macros and fill are not placed cells,
# since the cell estimates count only the cells that serve the function.
set kinds {
  logic        "Logic"
  tie          "Tie cells"
  scan_flop    "Scan flops"
  flop         "Other flops"
  clock_gate   "Clock gates"
  port_buffer  "Port buffers"
  repeater     "Repeaters"
  hold_buffer  "Hold buffers"
  clock_buffer "Clock tree and trim buffers"
  spare        "Spare cells"
  tap          "Taps"
  macro        "Macros"
  filler       "Fillers"
}
set placed_kinds {logic tie scan_flop flop clock_gate port_buffer repeater hold_buffer clock_buffer}
foreach {kind label} $kinds {
  set counts($kind) 0
  set synthesized($kind) 0
  set areas($kind) 0.0
}

# Find every buffer and inverter on the way to a clock pin. Tracing back
# from the pins catches the tree builder's buffers, the flow's pads and
# trims, and any repair buffer that ended up on a clock net.
set queue {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
set seen_nets {}
set clock_cells {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $seen_nets [$net getId]]} {
    continue
  }
  dict set seen_nets [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    dict set clock_cells [$driver getName] 1
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}
puts "cell kinds: [dict size $clock_cells] buffers and inverters on clock nets, [dict size $seen_nets] clock nets"

# Tell whether a cell keeps a name that synthesis gave it: _123_, or a
# dot, dollar or bracket from the RTL. Tie cells that the repairs copy for
# each load are named after the load with a number added, so they do not.
proc synthesis_name {name} {
  if {[regexp {^(.+)_[0-9]+$} $name -> load] && [[ord::get_db_block] findInst $load] ne "NULL"} {
    return 0
  }
  return [regexp {^_[0-9]+_$|[.$\[]} $name]
}

proc touches_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# Sort every instance into one kind: macros, fill and taps by master type,
# registers, gates and ties by master, buffers on clock nets by
# connectivity, then the flow's and the repairs' buffers by name. Cells with
# synthesis's names and the logic that the repairs rebuild (remap, clone)
# are logic. Anything else is left unclassified and fails the report.
set unclassified {}
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  set kind ""
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^spare_[0-9]+_[a-z]+$} $name]} {
    set kind spare
  } elseif {$type eq "CORE_SPACER"} {
    set kind filler
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match SDF* $cell]} {
    set kind scan_flop
  } elseif {[string match DFF* $cell]} {
    set kind flop
  } elseif {[string match ICG* $cell]} {
    set kind clock_gate
  } elseif {[string match TIE* $cell]} {
    set kind tie
  } elseif {[dict exists $clock_cells $name]} {
    set kind clock_buffer
    if {![regexp {^(clkbuf_|clock_)} $name]} {
      incr renamed
    }
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set kind hold_buffer
  } elseif {[regexp {^(input|output)[0-9]+$} $name] && [touches_port $inst]} {
    set kind port_buffer
  } elseif {[regexp {^(rebuffer|split|load_slew|max_length|max_cap|fanout|wire)[0-9]+$} $name]
            || [string match scan_enable_tree_* $name]} {
    set kind repeater
  } elseif {[regexp {^(remap|clone)[0-9]+$} $name]} {
    set kind logic
  } elseif {[synthesis_name $name]} {
    set kind logic
  }
  if {$kind eq ""} {
    lappend unclassified "$name ($cell)"
    continue
  }
  if {$kind in $placed_kinds} {
    incr synthesized($kind) [synthesis_name $name]
  }
  incr counts($kind)
  set areas($kind) [expr {$areas($kind) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
if {[llength $unclassified] > 0} {
  error "cell kinds: [llength $unclassified] instances fit no kind, such as [join [lrange $unclassified 0 4] {, }]"
}

# Add up, and stop unless the kinds account for every instance
set placed 0
set from_synthesis 0
set placed_area 0.0
foreach kind $placed_kinds {
  incr placed $counts($kind)
  incr from_synthesis $synthesized($kind)
  set placed_area [expr {$placed_area + $areas($kind)}]
}
set total 0
foreach {kind label} $kinds {
  incr total $counts($kind)
}
if {$total != [llength [$block getInsts]]} {
  error "cell kinds: the kinds hold $total instances, the database [llength [$block getInsts]]"
}

# Write the report
set file [open $report w]
puts $file "level $level"
puts $file "database $::env(ODB)"
puts $file [format "%-28s %8s %10s %10s" Kind Cells Synthesis "Area um2"]
foreach {kind label} $kinds {
  if {$kind eq "spare"} {
    puts $file [format "%-28s %8d %10d %10.1f" "Placed cells" $placed $from_synthesis $placed_area]
  }
  set named [expr {$kind in $placed_kinds ? $synthesized($kind) : "-"}]
  puts $file [format "%-28s %8d %10s %10.1f" $label $counts($kind) $named $areas($kind)]
}
puts $file "instances $total"
puts $file "buffers on clock nets named by a repair $renamed"
close $file
puts [format "cell kinds: %s has %d placed cells (%.1f um2), %d of them with synthesis names, in %s" \
  $level $placed $placed_area $from_synthesis $report]
