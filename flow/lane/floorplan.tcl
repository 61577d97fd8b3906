# Lane macros, keep-outs and pins

set group [macros_of_master fakeram_256x128]
set member [macros_of_master fakeram_256x64]
set counters [macros_of_master fakeregfile_128x64]
if {[llength $group] != 1 || [llength $member] != 1 || [llength $counters] != 4} {
  error "lane macros: expected 1 group, 1 member and 4 counter macros"
}

# Group table in the north-west corner, pins east, address at the north end
set group_y [macro_row_y [expr {$core_ury - 84.0}] MY down]
place_fixed $group $core_llx $group_y MY
set group_east [expr {$core_llx + 16.72}]

# Counter files in two columns that face the update loop between them, the
# east column flush with the core edge. Read and write data sit where the two
# rows meet.
set column_b [expr {$core_urx - 8.36}]
set bottom_row [macro_row_y $core_lly MX up]
set top_row [macro_row_y [expr {$bottom_row + 33.6}] MY up]
set counter_top [expr {$top_row + 33.6}]
place_fixed [lindex $counters 2] $column_b $top_row R0
place_fixed [lindex $counters 3] $column_b $bottom_row MX

# Member table back to back with the west column, pins west into the channel
# that it shares with the group table, read data at the north end
set member_x [expr {$group_east + $CONFIG_CHANNEL}]

# The west column's pins lie on its east edge. Each pin must take an M3
# track where the east column's pins take one on its west edge, and no M5
# track, because the router reaches no pin otherwise. The column keeps at
# least 36 nm from the member table, since both are obstructed on M1 to M3.
# Distances are in nm, to the first track inside the pins, which are 24 nm wide.
proc track_inside {edge pitch offset side} {
  if {$side eq "west"} {
    return [expr {$offset + int(ceil(double($edge - $offset) / $pitch)) * $pitch - $edge}]
  }
  return [expr {$edge - $offset - int(floor(double($edge - $offset) / $pitch)) * $pitch}]
}
set east_edge [expr {round($column_b * 1000)}]
set east_m3 [track_inside $east_edge 36 9 west]
set edge [expr {round(($member_x + 16.72 + 8.36) * 1000) + 36}]
while {[track_inside $edge 36 9 east] != $east_m3 || [track_inside $edge 48 12 east] < 24} {
  incr edge
}
set column_a [expr {$edge / 1000.0 - 8.36}]
place_fixed $member $member_x [macro_row_y [expr {$counter_top - 42.0}] MX down] MX
place_fixed [lindex $counters 0] $column_a $top_row MY
place_fixed [lindex $counters 1] $column_a $bottom_row R180

# Loop channel, kept for the saturation change
set loop_llx [expr {$column_a + 8.36}]
set loop_urx $column_b

# Match inputs on the north edge, lowest bit at the west end
place_pin_row [edge_ports north] north [edge_layer north] [expr {$group_east + 1.0}] [expr {$core_urx - 1.0}]

# Requests on the east edge, above the counters
set request_pins [edge_ports east]
set request_top [expr {$REQUEST_PIN_BOTTOM + $REQUEST_PIN_PITCH * ([llength $request_pins] - 1)}]
place_pin_row $request_pins east [edge_layer east] $REQUEST_PIN_BOTTOM $request_top

# Configuration, scan and reset on the south edge, west of the counters, and
# the clock under the update loop
set south_pins [edge_ports south]
place_pin_row [lrange $south_pins 0 end-1] south [edge_layer south] [expr {$core_llx + 1.0}] [expr {$column_a - 2.0}]
place_pin_row [lindex $south_pins end] south [edge_layer south] [expr {($loop_llx + $loop_urx) / 2}] 0
