# Stage checks

# Stop on an endpoint that no constraint reaches, but for those that the
# level lists with its reason
proc check_endpoints {report} {
  global UNTIMED_ENDPOINTS
  check_setup -verbose -unconstrained_endpoints > $report
  set file [open $report]
  set text [string trim [join [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\[(WARNING|INFO) }] "\n"]]
  close $file
  set names {}
  if {$text ne ""} {
    if {![regexp {There (is|are) ([0-9]+) unconstrained endpoint} $text -> verb count]} {
      error "constraints: unread report $report"
    }
    set names [lrange [split $text "\n"] 1 end]
  }
  set untimed {}
  foreach name $names {
    set name [string trim $name]
    set listed 0
    foreach pattern $UNTIMED_ENDPOINTS {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {!$listed} {
      lappend untimed $name
    }
  }
  if {[llength $untimed] > 0} {
    error "constraints: [llength $untimed] unconstrained endpoints, such as [lindex $untimed 0], listed in $report"
  }
  puts "constraints: every endpoint is constrained ([llength $names] listed as untimed)"
}

# Stop on a macro outside the core, off the grid, overlapping or loose
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set llx [$box xMin]
    set lly [$box yMin]
    set urx [$box xMax]
    set ury [$box yMax]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {$llx < [$die xMin] || $lly < [$die yMin] || $urx > [$die xMax] || $ury > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    if {$llx % $grid != 0 || $lly % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name ollx olly ourx oury
      if {$llx < $ourx && $ollx < $urx && $lly < $oury && $olly < $ury} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $llx $lly $urx $ury]
  }
  if {[llength $faults] > 0} {
    error "macros: [join $faults {; }]"
  }
  puts "macros: [llength $boxes] placed legally"
}

# Stop on a supply pin without a net or, once cells sit in rows, a grid that falls apart
proc check_supplies {{scope grid}} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr loose
        if {$loose <= 5} {
          puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] has no net"
        }
      }
    }
  }
  if {$loose > 0} {
    error "supplies: $loose supply pins have no net"
  }
  if {$scope ne "grid"} {
    puts "supplies: every supply pin has a net"
    return
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "supplies: every supply pin is on the grid"
}

# Ports of the level that switch: signal ports but the clocks' sources and
# those that a tie cell drives
proc switching_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Stop on a switching port whose net meets anything but buffers
proc check_port_buffers {} {
  set bare {}
  set ports [switching_ports]
  foreach bterm $ports {
    foreach iterm [[$bterm getNet] getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend bare [$bterm getName]
        break
      }
    }
  }
  if {[llength $bare] > 0} {
    error "ports: [llength $bare] ports meet logic with no buffer between, such as [join [lrange $bare 0 4] {, }]"
  }
  puts "ports: each of [llength $ports] switching ports meets buffers only"
}
