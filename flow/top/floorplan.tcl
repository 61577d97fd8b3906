# Top partitions, keep-outs and pins

set block [ord::get_db_block]
foreach {name orientation x y} $PARTITIONS {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "top: no partition $name"
  }
  place_fixed $inst $x $y $orientation
}

# Match inputs above the lane columns, action outputs above the pool at the
# places of the pool's own pins
proc partition_span {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
set north [edge_ports north]
set west_count [llength $MATCH_WEST]
set east_count [llength $MATCH_EAST]
set action_count [llength [concat {*}[lmap pattern $ACTIONS {port_names $pattern}]]]
set layer [edge_layer north]
lassign [partition_span u_lane0] llx urx
place_pin_row [lrange $north 0 [expr {$west_count - 1}]] north $layer [expr {$llx + 1.0}] [expr {$urx - 1.0}]
lassign [partition_span u_pool] llx urx
place_pin_row [lrange $north $west_count [expr {$west_count + $action_count - 1}]] north $layer \
  [expr {$llx + 0.432 + 0.5}] [expr {$urx - 0.468 - 0.5}]
lassign [partition_span u_lane2] llx urx
place_pin_row [lrange $north end-[expr {$east_count - 1}] end] north $layer [expr {$llx + 1.0}] [expr {$urx - 1.0}]

# Clocks, resets, scan and the fabric port along the west channel
place_pin_row [edge_ports west] west [edge_layer west] 4.0 [expr {$DIE_HEIGHT - 16.0}]
