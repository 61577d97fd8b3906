# Steps of a metal-only change on spare cells

# Move each listed pin from its old net to its new one, once every pin is
# found on its old net. An empty old net stands for an open pin; new nets are
# made on first use.
proc apply_spare_pins {pins} {
  set block [ord::get_db_block]
  set iterms {}
  foreach change $pins {
    lassign $change inst_name pin old new
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: cell $inst_name is not in the routed lane"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $inst_name has no pin $pin"
    }
    set net [$iterm getNet]
    set current [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$current ne $old} {
      error "eco: $inst_name/$pin is on net '$current', not '$old', so the change was made for another lane"
    }
    lappend iterms $iterm
  }
  set made 0
  foreach change $pins iterm $iterms {
    set new [lindex $change 3]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    if {$new eq ""} {
      continue
    }
    set target [$block findNet $new]
    if {$target eq "NULL"} {
      if {![string match eco_* $new]} {
        error "eco: net $new is not in the routed lane"
      }
      set target [odb::dbNet_create $block $new]
      incr made
    }
    $iterm connect $target
  }
  puts "eco: [llength $pins] pins moved, $made new nets"
}

# Names of the nets whose pins differ from the records
proc changed_nets {records} {
  set names {}
  dict for {name pins} [net_records] {
    if {![dict exists $records $name] || [dict get $records $name] ne $pins} {
      lappend names $name
    }
  }
  return [lsort $names]
}

# Turn a net's routed wire into special wiring of the same shapes, so that
# the router sees it as fixed metal and neither moves nor reroutes it
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# Names of the changed nets that only gained pins, whose wires can stay for
# the router to branch from
proc grown_nets {records changed} {
  set names {}
  set now [net_records]
  foreach name $changed {
    if {![dict exists $records $name]} {
      continue
    }
    set old [dict get $records $name]
    set new [dict get $now $name]
    set kept 1
    foreach pin $old {
      if {$pin ni $new} {
        set kept 0
      }
    }
    if {$kept && [llength $new] > [llength $old]} {
      lappend names $name
    }
  }
  return $names
}

# Hold every signal net but the changed ones, take the wires off the changed
# ones that lost pins, and leave the wires of those that only gained pins
proc hold_other_nets {changed grown} {
  set held 0
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {$name in $grown} {
      continue
    }
    if {$name in $changed} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
      continue
    }
    hold_net $net
    incr held
  }
  puts "eco: $held nets held as fixed metal, [llength $grown] changed nets keep their wires to branch from,\
    $cleared are cleared for the router"
}

# Worst setup slack at the slow corner and hold at the fast corner of each
# changed endpoint, and the worst setup through the routed nets it reads,
# with the test inputs low. A pin on a tie net has no path.
proc report_ends {label ends} {
  global reports
  set block [ord::get_db_block]
  set test_inputs [get_ports -quiet {scan_en test_mode}]
  set_case_analysis 0 $test_inputs
  set file [open $reports/revc_ends_$label.rpt w]
  foreach end $ends {
    lassign $end inst_name pin sources
    set name "$inst_name/$pin"
    set net [[[$block findInst $inst_name] findITerm $pin] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    set setup tied
    set hold tied
    if {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      set paths [find_timing_paths -to [get_pins $name] -path_delay max -corner slow -group_path_count 1]
      set setup [format %.1f [get_property [lindex $paths 0] slack]]
      set paths [find_timing_paths -to [get_pins $name] -path_delay min -corner fast -group_path_count 1]
      set hold [format %.1f [get_property [lindex $paths 0] slack]]
      report_checks -path_delay max -corner slow -to [get_pins $name] -fields {slew capacitance fanout} \
        -digits 1 >> $reports/revc_ends_$label.rpt
    }
    set through {}
    foreach source $sources {
      set paths [find_timing_paths -through [get_nets $source] -path_delay max -corner slow -group_path_count 1]
      if {[llength $paths] > 0} {
        lappend through [get_property [lindex $paths 0] slack]
      }
    }
    set worst [expr {[llength $through] ? [format %.1f [tcl::mathfunc::min {*}$through]] : "none"}]
    puts "eco: end $label $name: setup $setup ps, hold $hold ps, worst setup through its sources $worst ps"
    puts $file "end $name setup $setup hold $hold sources $worst"
    set ::end_slack($label,$name) [list $setup $hold $worst]
  }
  close $file
  unset_case_analysis $test_inputs
}

# Keep the figures of a session for the next one
proc save_figures {path} {
  set file [open $path w]
  puts $file [list array set ::end_slack [array get ::end_slack]]
  puts $file [list array set ::loop_slack [array get ::loop_slack]]
  puts $file [list set ::before_timing $::before_timing]
  close $file
}
