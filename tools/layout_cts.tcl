# Clock tree build

# Build the latency set on each memory clock pin into the tree as skew
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS -latency_as_skew
