# ASU lane, place and route

# Functional clock with scan_en left free, so that its tree is built and shift paths get hold repair
set sdc_mode func
set sdc_test_inputs free
source [file join [file dirname [info script]] asu_lane.sdc]

# Revision B's reserve (ASU plan, Revision B): every path into the counter
# sum register keeps 80 ps of setup slack for the saturation that revision B
# adds after the adders. Once the clock tree is built, the layout gives the
# paths to the register's data pins 80 ps less than the period, so that its
# repairs keep the reserve; clock latencies and the setup uncertainty still
# count. Placement leaves it out: on ideal clocks it drew the placer's repair
# onto these paths at the cost of the selector's (5 ps short after routing).
# The sign-off modes leave it out: there the paths have the whole period.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_max_delay [expr {$clk_period - 80}] -to [get_pins u_counter.s11_sum*/D]
}
