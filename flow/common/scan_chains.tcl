# Scan chain record

# Each chain is traced in the netlist from its scan_in port, through
# buffers, inverters and partitions, to its scan_out port. The record lists
# each flop with the parity of inversions from scan_in to its SI pin, and
# the chain's parity from scan_in to scan_out. A partition's chain is taken
# from the partition's own record.

# Return the next stops behind a net: {kind object parity}
proc chain_stops {net parity} {
  set stops {}
  set queue [list [list $net $parity]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
          lappend stops [list partition [list $inst $index] $parity]
        }
        continue
      }
      set name [$master getName]
      if {[string match SDF* $name] && $pin eq "SI"} {
        lappend stops [list flop $inst $parity]
      } elseif {[regexp {^(BUF|HB|INV)} $name -> kind]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$kind eq "INV" ? !$parity : $parity}]]
        }
      }
    }
  }
  return $stops
}

# Read a partition's record into a dict of chains, each {parity flops}
proc read_chain_record {path} {
  set chains {}
  set file [open $path]
  set chain ""
  while {[gets $file line] >= 0} {
    if {[regexp {^chain ([0-9]+) \S+ \S+ flops ([0-9]+) parity ([01])$} $line -> chain count parity]} {
      dict set chains $chain [list $parity {}]
    } elseif {$chain ne "" && [regexp {^\s+([0-9]+) (\S+) (\S+) ([01])$} $line -> position name master flop_parity]} {
      set entry [dict get $chains $chain]
      dict set chains $chain [list [lindex $entry 0] [concat [lindex $entry 1] [list [list $name $master $flop_parity]]]]
    }
  }
  close $file
  return $chains
}

set block [ord::get_db_block]
set records {}
foreach lef $BLOCK_LEFS {
  set master [file rootname [file tail $lef]]
  set path [file join [file dirname $lef] scan_chains.txt]
  if {![file exists $path]} {
    error "scan chains: no record of $master at $path"
  }
  dict set records $master [read_chain_record $path]
}

set records_by_chain {}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set flops {}
  set net [$bterm getNet]
  set parity 0
  set end ""
  while {$end eq ""} {
    set stops [chain_stops $net $parity]
    if {[llength $stops] != 1} {
      error "scan chains: chain $index splits or ends after [llength $flops] flops, at [lmap stop $stops {list [lindex $stop 0] [expr {[lindex $stop 0] eq "partition" ? [[lindex $stop 1 0] getName] : [[lindex $stop 1] getName]}]}]"
    }
    lassign [lindex $stops 0] kind object parity
    switch $kind {
      port {
        set end [$object getName]
      }
      flop {
        lappend flops [list [string map {\\ {}} [$object getName]] [[$object getMaster] getName] $parity]
        set parity [expr {!$parity}]
        set net [[$object findITerm QN] getNet]
      }
      partition {
        lassign $object inst chain
        set inner [dict get $records [[$inst getMaster] getName] $chain]
        foreach flop [lindex $inner 1] {
          lassign $flop name master flop_parity
          lappend flops [list "[$inst getName]/$name" $master [expr {$parity ^ $flop_parity}]]
        }
        set parity [expr {$parity ^ [lindex $inner 0]}]
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      }
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    error "scan chains: chain $index ends at $end"
  }
  dict set lengths $index [llength $flops]
  set lines [list "chain $index scan_in\[$index\] $end flops [llength $flops] parity $parity"]
  set position 0
  foreach flop $flops {
    lappend lines "  $position [join $flop { }]"
    incr position
  }
  dict set records_by_chain $index $lines
}
set lines {}
foreach index [lsort -integer [dict keys $records_by_chain]] {
  set lines [concat $lines [dict get $records_by_chain $index]]
}

set file [open $out/scan_chains.txt w]
puts $file [join $lines "\n"]
close $file
set counts {}
foreach {index length} [lsort -integer -stride 2 -index 0 $lengths] {
  lappend counts "$index:$length"
}
puts "scan chains: [dict size $lengths] chains traced, flops by chain [join $counts {, }], record in $out/scan_chains.txt"
