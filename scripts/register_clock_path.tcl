# Clock path to a register group

source [file dirname [file normalize [info script]]]/../flow/common/load.tcl
read_physical
read_db $::env(ODB)
read_slow_libraries
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set pattern $::env(REGISTER)

# Spread of every register's late clock arrival, with and without the group
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    continue
  }
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  lappend arrivals [list [get_full_name $pin] $arrival]
}
set arrivals [lsort -real -index 1 $arrivals]
set others [lsearch -all -inline -not -index 0 -glob $arrivals "$pattern*"]
set group [lsearch -all -inline -index 0 -glob $arrivals "$pattern*"]
if {[llength $group] == 0} {
  error "register clock path: no register matches $pattern"
}
puts [format "register clock path: %d registers, %.1f to %.1f ps at the slow corner" [llength $arrivals] \
  [lindex $arrivals 0 1] [lindex $arrivals end 1]]
puts [format "register clock path: %d of them match %s, %.1f to %.1f ps" [llength $group] $pattern \
  [lindex $group 0 1] [lindex $group end 1]]
puts [format "register clock path: the others %.1f to %.1f ps" [lindex $others 0 1] [lindex $others end 1]]

# Report the latest one's clock path in full
set latest [lindex $group end 0]
report_checks -to [get_pins [regsub {/CLK$} $latest /D]] -path_delay max -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1


# Give the extent of the group and of any other cells named in PLACES
proc extent {pattern} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs [ord::dbu_to_microns $x]
      lappend ys [ord::dbu_to_microns $y]
    }
  }
  if {[llength $xs] == 0} {
    error "register clock path: no cell matches $pattern"
  }
  puts [format "register clock path: %s, %d cells, x %.1f to %.1f um, y %.1f to %.1f um" $pattern [llength $xs] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
extent "$pattern*"
foreach place [split [string trim [expr {[info exists ::env(PLACES)] ? $::env(PLACES) : ""}]]] {
  extent $place
}
