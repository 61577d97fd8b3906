# Floorplan helpers

# Return the instances of a master, in the order of the numbers in their names
proc macros_of_master {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [regexp -all -inline {[0-9]+} [$inst getName]] $inst]
    }
  }
  if {[llength $found] == 0} {
    error "no instance of $master"
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# Place a macro and fix it
proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "placed %-40s %-4s at %8.3f %8.3f" [$inst getName] $orientation \
    [ord::dbu_to_microns [lindex [$inst getLocation] 0]] \
    [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
}

# Expand a bus or port pattern into port names, lowest bit first. A name
# that exists is taken as it is, brackets and all.
proc port_names {pattern} {
  if {[[ord::get_db_block] findBTerm $pattern] ne "NULL"} {
    return [list $pattern]
  }
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit 0
      regexp {\[([0-9]+)\]$} $name -> bit
      lappend names [list $bit $name]
    }
  }
  if {[llength $names] == 0} {
    error "no port matches $pattern"
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $names] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# Ports of one edge of the settings, in order
proc edge_ports {edge} {
  global PIN_EDGES
  set names {}
  foreach {pin_edge layer patterns} $PIN_EDGES {
    if {$pin_edge eq $edge} {
      foreach pattern $patterns {
        set names [concat $names [port_names $pattern]]
      }
    }
  }
  return $names
}

proc edge_layer {edge} {
  global PIN_EDGES
  foreach {pin_edge layer patterns} $PIN_EDGES {
    if {$pin_edge eq $edge} {
      return $layer
    }
  }
  error "no pins on the $edge edge"
}

# Spread pins evenly along an edge, the first at begin
proc place_pin_row {names edge layer begin end} {
  global DIE_WIDTH DIE_HEIGHT
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {$count > 1 ? ($end - $begin) / double($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [expr {$begin + $index * $step}]
    switch $edge {
      north { set location [list $along $DIE_HEIGHT] }
      south { set location [list $along 0] }
      east  { set location [list $DIE_WIDTH $along] }
      west  { set location [list 0 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Snap a coordinate onto a grid, with an optional offset
proc snap_up {value grid {offset 0}} {
  return [expr {$offset + ceil(($value - $offset) / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid {offset 0}} {
  return [expr {$offset + floor(($value - $offset) / $grid + 1e-6) * $grid}]
}

# Give the macro's M4 pins a track: flipped macros start half a pitch higher
proc macro_row_y {value orientation direction} {
  set offset [expr {$orientation in {MX R180} ? 0.024 : 0}]
  if {$direction eq "up"} {
    return [snap_up $value 0.048 $offset]
  }
  return [snap_down $value 0.048 $offset]
}
