# Lane settings

set DESIGN asu_lane
set BLOCK_LEFS {}
set BLOCK_LIBS {}

# Outline, derived in the flow guide. The width is an odd number of half
# M5 pitches, so that the mirrored copies keep their pins on track.
set DIE_WIDTH 82.872
set DIE_HEIGHT 98.820
set CORE_AREA {0.432 0.540 82.440 98.280}

# Keep-outs
set MACRO_HALO 1.0
set CONFIG_CHANNEL 15.0
set LOOP_MAX_DENSITY 45

set UNTIMED_ENDPOINTS {}

# Room beside the counter adder
set PAD_CONES {u_counter.s11_sum*/D 2}
set LOOP_PATHS {counter u_counter.s11_sum*/CLK u_counter.s11_sum*/D}

# Scan: the two stages of each synchronizer stay plain flops, and each
# clock port has its own chains
set SCAN_CHAINS {clk {0 1 2 3}}
set SYNCHRONIZER_STAGES 0

# Taps
set TAP_DISTANCE 25

# Power grid
set PDN_TOP_LAYER M5
set PDN_STRAP_PITCH 4.32

# Routing layers
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M5

# Pins by edge, each list in order along the edge from west or south
set PIN_EDGES {
  north M5 {match_valid match_data*}
  east  M4 {req_valid req_pointer* req_width* req_context* req_error}
  south M5 {rst_n cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_done cfg_error cfg_rdata*
            scan_en scan_in* scan_out* clk}
}
source [file join [file dirname [info script]] .. common boundary.tcl]

# Spare clusters: every row sample within 21 um of a cluster's centre,
# which leaves room below the 25 um bar for the space between samples and
# for a cluster set a few rows off its site (plan, Spare cells). Rows count
# within 40 um of a placed cell or a pin.
# Two clusters beside the counter loop and one amid the configuration unit's
# registers
set SPARE_SAMPLE 3
set SPARE_REACH 40
set SPARE_LIMIT 21
set SPARE_ANCHORS {loop u_counter.s11_sum* 2 config u_config.* 1}

# Placement
set PLACE_DENSITY 0.60

# Clock tree
set MIN_CLOCK_LAYER M3
set CTS_ROOT_BUFFER BUFx12f_ASAP7_75t_R
set CTS_BUFFERS {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set MEMORY_CLOCK_LEAD 50
# The member table and the counters' read port clock earlier still, so that
# every path into the counter sum register keeps the 80 ps that revision B's
# saturation needs (plan, Revision B). At a lead of 50 ps the member table's
# path through the byte addend kept 26 ps and the counters' 84 ps at
# sign-off, while the paths into those macros kept over 500 ps of setup.
set MEMORY_CLOCK_LEADS {
  u_member_table.u_macro/clk 120
  u_counter.g_bank*.u_counters.u_macro/rclk 90
}
set CLOCK_PAD_BUFFER BUFx2_ASAP7_75t_R
# Only the root's nets take the clock's wider rule. With it on the lower
# levels too, the router took some of them 150 um round the south pins.
set CLOCK_NDR root_only
# Rehome far registers of gated clocks too, measured round the memory columns
set CLOCK_ROUND_MEMORIES 1

# Repair margins. Both keep 10 ps in hand, because sign-off's flat timing
# reads the lane 4 to 6 ps worse than its own run, on setup as on hold.
set SETUP_MARGIN 10
set HOLD_MARGIN 10

# Routing
set ROUTING_ADJUSTMENT 0.25
