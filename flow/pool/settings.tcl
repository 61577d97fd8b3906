# Pool settings

set DESIGN asu_pool
set BLOCK_LEFS {}
set BLOCK_LIBS {}

# Outline, derived in the flow guide. The height is two lanes and a channel.
set DIE_WIDTH 149.184
set DIE_HEIGHT 209.640
set CORE_AREA {0.432 0.540 148.716 208.980}

# Keep-outs and channels between the bank columns
set MACRO_HALO 1.0
set EDGE_CHANNEL 13.0
set PAIR_CHANNEL 14.0
set UNTIMED_ENDPOINTS {}
set PAD_CONES {}
set LOOP_PATHS {}

# Scan: the two stages of each synchronizer stay plain flops, and each
# clock port has its own chains
set SCAN_CHAINS {clk {0 1 2 3}}
set SYNCHRONIZER_STAGES 0

# Taps
set TAP_DISTANCE 25

# Power grid
set PDN_TOP_LAYER M6
set PDN_STRAP_PITCH 4.32

# Routing layers
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6

# Pins by edge, each list in order along the edge from west or south
proc lane_bits {lane names} {
  set bits {}
  foreach {name width} $names {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits "$name\[[expr {$width * $lane + $bit}]\]"
    }
  }
  return $bits
}

proc lane_requests {lane} {
  return [lane_bits $lane {req_valid 1 req_pointer 13 req_width 3 req_context 18 req_error 1}]
}

proc lane_actions {lanes} {
  set bits {}
  foreach lane $lanes {
    set bits [concat $bits [lane_bits $lane {action_valid 1 action_error 1 action_context 18}]]
  }
  return $bits
}

# Action outputs in ALU order, with the valid, error and context bits of
# lanes 0 and 1 at the west end and of lanes 2 and 3 at the east end.
# Each lane's requests sit at the heights of the lane's own request pins,
# which the top places beside them.
set PIN_EDGES [list \
  north M5 [concat [lane_actions {0 1}] action_data* [lane_actions {2 3}]] \
  west M4 [concat [lane_requests 1] [lane_requests 0]] \
  east M4 [concat [lane_requests 3] [lane_requests 2]] \
  south M5 {rst_n cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_done cfg_error cfg_rdata*
            scan_en scan_in* scan_out* clk}]

source [file join [file dirname [info script]] .. common boundary.tcl]

# Spare clusters: every row sample within 21 um of a cluster's centre,
# which leaves room below the 25 um bar for the space between samples and
# for a cluster set a few rows off its site (plan, Spare cells). Rows count
# within 40 um of a placed cell or a pin.
set SPARE_SAMPLE 3
set SPARE_REACH 40
set SPARE_LIMIT 21
set SPARE_ANCHORS {}

# Placement
set PLACE_DENSITY 0.60

# Clock tree
set MIN_CLOCK_LAYER M4
set CTS_ROOT_BUFFER BUFx12f_ASAP7_75t_R
set CTS_BUFFERS {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set MEMORY_CLOCK_LEAD 50
set CLOCK_PAD_BUFFER BUFx2_ASAP7_75t_R

# Repair margins. Hold keeps 10 ps in hand, because flat timing reads hold
# inside a block 4 to 6 ps worse than the block's own run.
set SETUP_MARGIN 0
set HOLD_MARGIN 10

# Routing
set ROUTING_ADJUSTMENT 0.25
