# Pool macros and pins

# Order the banks: pair p holds banks 2p (even) and 2p+1 (odd)
set banks {}
foreach inst [macros_of_master fakeram_256x128] {
  if {![regexp {g_pair\\?\[([0-9])\\?\].*u_bank_(even|odd)} [$inst getName] -> pair side]} {
    error "pool: bank [$inst getName] names no pair"
  }
  dict set banks [expr {2 * $pair + ($side eq "odd")}] $inst
}
if {[dict size $banks] != 8} {
  error "pool: expected 8 banks, found [dict size $banks]"
}

# Pairs 0 and 1 form the west column and pairs 2 and 3 the east column, pairs
# 0 and 2 on top beside lanes 0 and 2. Every bank's pins face the center, and
# its read data the crossbar band along the north edge.
set bottom_row [macro_row_y $core_lly R180 up]
# Keep a halo between the two rows, because pins that face each other at
# abutting ends cannot both be reached
set top_row [macro_row_y [expr {$bottom_row + 84.0 + $MACRO_HALO}] R180 up]
set west_outer [expr {$core_llx + $MACRO_HALO + $EDGE_CHANNEL + $MACRO_HALO}]
set west_inner [expr {$west_outer + 16.72 + 2 * $MACRO_HALO + $PAIR_CHANNEL}]
set east_outer [expr {$core_urx - $MACRO_HALO - $EDGE_CHANNEL - $MACRO_HALO - 16.72}]
set east_inner [expr {$east_outer - 2 * $MACRO_HALO - $PAIR_CHANNEL - 16.72}]
foreach {bank x y orientation} [list \
    0 $west_outer $top_row R180    1 $west_inner $top_row R180 \
    2 $west_outer $bottom_row R180 3 $west_inner $bottom_row R180 \
    4 $east_inner $top_row MX      5 $east_outer $top_row MX \
    6 $east_inner $bottom_row MX   7 $east_outer $bottom_row MX] {
  place_fixed [dict get $banks $bank] [snap_down $x 0.054] $y $orientation
}
set center_llx [expr {$west_inner + 16.72 + $MACRO_HALO}]
set center_urx [expr {$east_inner - $MACRO_HALO}]

# Action outputs across the north edge
place_pin_row [edge_ports north] north [edge_layer north] [expr {$core_llx + 0.5}] [expr {$core_urx - 0.5}]

# Requests at the heights of the lanes' own pins
set count [llength [edge_ports west]]
set lower_top [expr {$REQUEST_PIN_BOTTOM + $REQUEST_PIN_PITCH * ($count / 2 - 1)}]
foreach edge {west east} {
  set ports [edge_ports $edge]
  set lower [lrange $ports 0 [expr {$count / 2 - 1}]]
  set upper [lrange $ports [expr {$count / 2}] end]
  place_pin_row $lower $edge [edge_layer $edge] $REQUEST_PIN_BOTTOM $lower_top
  place_pin_row $upper $edge [edge_layer $edge] \
    [expr {$REQUEST_PIN_BOTTOM + $UPPER_LANE_OFFSET}] [expr {$lower_top + $UPPER_LANE_OFFSET}]
}

# Configuration, scan, reset and clock under the center
place_pin_row [edge_ports south] south [edge_layer south] [expr {$center_llx + 0.5}] [expr {$center_urx - 0.5}]
