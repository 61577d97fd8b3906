# Top settings

set DESIGN asu
set BLOCK_LEFS {}
set BLOCK_LIBS {}
foreach name {BLOCK_LEFS BLOCK_LIBS} {
  if {[info exists ::env($name)]} {
    set $name [split [string trim $::env($name)]]
  }
}

# Outline: the north edge is 1.5 times the height, and 0.5 um more for the
# core margin east of the lanes of the east column. The north strip is 12 um
# over the lanes.
set DIE_WIDTH 350.946
set DIE_HEIGHT 233.604
set CORE_AREA {0.432 0.540 350.514 233.280}

# Partitions: the channels between them are 12 um or just under, and every
# origin sits on the M4 and M5 pitch so that the partitions' pins are on the
# top's tracks. A mirrored lane's pins stay on track because its width is an
# odd number of half M5 pitches.
source [file join [file dirname [info script]] .. common boundary.tcl]
set CHANNEL 12.0
set PARTITIONS {
  u_lane1 R0 11.568  12.000
  u_lane0 R0 11.568  122.784
  u_pool  R0 106.416 12.000
  u_lane3 MY 267.600 12.000
  u_lane2 MY 267.600 122.784
}
set MACRO_HALO 0.5

# A transfer is active whenever ahb_htrans[1] is set, so ahb_htrans[0] reaches
# no register
set UNTIMED_ENDPOINTS {{ahb_htrans\[0\]}}
set PAD_CONES {}
set LOOP_PATHS {}

# Scan: the two stages of each synchronizer stay plain flops, and each
# clock port has its own chains
set SCAN_CHAINS {clk {0 1 2} hclk {3}}
set SYNCHRONIZER_STAGES 14

# Taps
set TAP_DISTANCE 25

# Power grid
set PDN_TOP_LAYER M7
set PDN_STRAP_PITCH 4.32

# Routing layers
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7

# Pins by edge, each list in order along the edge from west or south. Match
# inputs stand above their lane column, those of the mirrored lanes in
# mirrored order, and the action outputs above the pool in its own order.
proc match_bits {lane order} {
  set bits [list "match_valid\[$lane\]"]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend bits "match_data\[[expr {64 * $lane + $bit}]\]"
  }
  return [expr {$order eq "mirrored" ? [lreverse $bits] : $bits}]
}

proc action_bits {lanes} {
  set bits {}
  foreach lane $lanes {
    lappend bits "action_valid\[$lane\]" "action_error\[$lane\]"
    for {set bit 0} {$bit < 18} {incr bit} {
      lappend bits "action_context\[[expr {18 * $lane + $bit}]\]"
    }
  }
  return $bits
}

set MATCH_WEST [concat [match_bits 0 plain] [match_bits 1 plain]]
set ACTIONS [concat [action_bits {0 1}] action_data* [action_bits {2 3}]]
set MATCH_EAST [concat [match_bits 3 mirrored] [match_bits 2 mirrored]]
set PIN_EDGES [list \
  north M5 [concat $MATCH_WEST $ACTIONS $MATCH_EAST] \
  west M4 {clk rst_n scan_en test_mode scan_in* scan_out* hclk hresetn
           ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*
           ahb_hreadyout ahb_hresp ahb_hrdata*}]

# Spare clusters: every row sample within 37 um of a cluster's centre,
# which leaves room below the 40 um bar for the space between samples and
# for a cluster set a few rows off its site (plan, Spare cells). Rows count
# within 12 um of a placed cell or a pin, since the top's rows reach far
# beyond its logic and the spares' area is bounded.
set SPARE_SAMPLE 2.5
set SPARE_REACH 12
set SPARE_LIMIT 37
set SPARE_ANCHORS {}
# The spare flops get a clock tree of their own, level with the registers
set SPARE_CLOCK_TRUNK 1

# Placement
set PLACE_DENSITY 0.60

# Clock tree
set MIN_CLOCK_LAYER M4
set CTS_ROOT_BUFFER BUFx12f_ASAP7_75t_R
set CTS_BUFFERS {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set MEMORY_CLOCK_LEAD 0
# Skew limit of the top's register tree at the slow corner, in ps. The tree
# builder's default, a tenth of the period, left the registers behind the
# match and configuration clock gates 25 to 30 ps after the others.
set CLOCK_MAX_SKEW 15
# Leaves whose registers are clocked more than this after the registers'
# mean get larger buffers. Flat timing across the levels put four of the
# configuration read registers 32.9 ps from the mean of all port registers,
# against the 30 ps that the port-register check holds, behind leaves at the
# end of long wires in the south channel.
set CLOCK_LEAF_LIMIT 8
# Partitions clocked more than this before the registers' mean, on the
# repaired tree, take trim buffers at their clock pins. The trunk's own
# balancing runs on earlier estimates, after which the tree stage's repairs
# left the partitions 8 to 24 ps before the registers.
set PARTITION_TRIM_LIMIT 8

# The top's tree balances the partitions' own latency, so its root needs no pad
set CLOCK_PAD_BUFFER ""

# Repair margins
set SETUP_MARGIN 0
set HOLD_MARGIN 10

# Routing
set ROUTING_ADJUSTMENT 0.25
