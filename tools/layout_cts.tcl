# Clock tree build

# Build the latency set on each memory clock pin into the tree as skew, and
# take the level's rule for wide clock nets and its skew limit where it sets
# them
set rule [expr {[info exists CLOCK_NDR] ? [list -apply_ndr $CLOCK_NDR] : {}}]
set skew [expr {[info exists CLOCK_MAX_SKEW] ? [list -max_skew $CLOCK_MAX_SKEW] : {}}]
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS -latency_as_skew \
  -max_sink_slew $CLOCK_PIN_SLEW {*}$rule {*}$skew
