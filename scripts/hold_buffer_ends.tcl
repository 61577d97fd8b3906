# Hold buffer ends

source [file dirname [file normalize [info script]]]/../flow/common/load.tcl
read_physical
read_db $::env(ODB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc is_end {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {DFF|SDF|DHL|DLL|ICG} [$master getName]]}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Find the first pin past the chain, and the end pins behind a gate there
proc first_load {inst} {
  set nets [output_nets $inst]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_hold $load]} {
          lappend next {*}[output_nets $load]
        } else {
          return [list $load [[$iterm getMTerm] getName]]
        }
      }
      if {[llength [$net getBTerms]]} {
        return [list port ""]
      }
    }
    set nets $next
  }
  return [list none ""]
}

# Tell whether the chain starts at an input port, through the port's buffer at most
proc from_port {inst} {
  while {[is_hold $inst]} {
    set driver ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
          return 1
        }
        foreach source [$net getITerms] {
          if {[$source isOutputSignal]} {
            set driver [$source getInst]
          }
        }
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst $driver
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      return 1
    }
  }
  return 0
}

proc gate_ends {gate} {
  set ends {}
  foreach net [output_nets $gate] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_end [$iterm getInst]]} {
        lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $ends
}

# Sort each hold buffer by what it feeds
set counts [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  lassign [first_load $inst] load pin
  if {$load eq "port"} {
    set kind "output port"
  } elseif {$load eq "none"} {
    set kind "nothing"
  } elseif {[is_end $load] && $pin eq "SI"} {
    set kind "scan input"
  } elseif {[is_end $load] && $pin eq "SE"} {
    set kind "scan enable"
  } elseif {[is_end $load] && [[$load getMaster] isBlock]} {
    set kind "memory [$load getName]"
  } elseif {[is_end $load]} {
    set kind "register $pin"
    set group [regsub -all {\\?\[[0-9]+\\?\]} [$load getName] ""]
    dict incr groups [regsub {\$_[A-Z0-9_]+$} $group ""]
  } else {
    set ends [gate_ends $load]
    set memories [lsort -unique [lmap end $ends {regsub {/[^/]*$} $end ""}]]
    if {[llength $ends] == 0} {
      set kind "logic"
    } elseif {[llength $memories] == 1 && [[$block findInst [lindex $memories 0]] getMaster] ne "NULL"
              && [[[$block findInst [lindex $memories 0]] getMaster] isBlock]} {
      set kind "memory [lindex $memories 0] through a gate"
    } elseif {[lsearch -glob $ends */SE] >= 0} {
      set kind "scan enable through a gate"
    } else {
      set kind "register through a gate"
    }
  }
  if {[from_port $inst]} {
    append kind ", from an input port"
  }
  dict incr counts $kind
}

set total 0
foreach kind [lsort [dict keys $counts]] {
  puts [format "hold buffers: %5d %s" [dict get $counts $kind] $kind]
  incr total [dict get $counts $kind]
}
puts "hold buffers: $total in all"

# List the registers that take the most
foreach {group count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $groups] 0 15] {
  puts [format "hold buffers by register: %5d %s" $count $group]
}
