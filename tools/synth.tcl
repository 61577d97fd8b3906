# ASU synthesis, one level

lassign $argv level out
set overrides [lrange $argv 2 end]
file mkdir $out
puts "synth: $level into $out [join $overrides]"

# Libraries at the SS corner, memories last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $::env(SYNTH_WIRE_RC)

# Settings
set_thread_count $::env(SYNTH_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Sources, with hardened blocks as black boxes
set read_options [list -top $level]
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend read_options -blackbox $box
}
foreach override $overrides {
    lappend read_options -parameter $override
}
read_rtl {*}$read_options {*}$::env(SYNTH_RTL)

# Constraints of the functional mode, with a higher late derate on cells than sign-off's
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc
set_timing_derate -late $::env(SYNTH_LATE_DERATE) -cell_delay

# Keep every instantiated clock gate, also one whose enable is constant
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

puts "synth: building"
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Netlist and reports
write_netlist $out/$level.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt

# Count cells by threshold voltage
set counts [dict create SLVT 0 LVT 0 RVT 0 other 0 registers 0 asynchronous_registers 0 clock_gates 0 macros 0]
set cell_area 0.0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr counts macros
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[regexp {^(DFF|SDF)} $ref]} {
        dict incr counts registers
    }
    if {[regexp {^DFFASR} $ref]} {
        dict incr counts asynchronous_registers
        puts "synth: asynchronous register [get_full_name $cell]"
    }
    if {[regexp {^ICG} $ref]} {
        dict incr counts clock_gates
    }
    switch -regexp -- $ref {
        {_SL$} { dict incr counts SLVT }
        {_L$} { dict incr counts LVT }
        {_R$} { dict incr counts RVT }
        default { dict incr counts other }
    }
}
set cells [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts other]}]
set counts_file [open $out/cells.txt w]
puts $counts_file "level $level"
puts $counts_file "parameters [join $overrides]"
puts $counts_file "cells $cells"
dict for {name value} $counts {
    puts $counts_file "$name $value"
}
puts $counts_file [format "slvt_share %.3f" [expr {$cells ? double([dict get $counts SLVT]) / $cells : 0}]]
puts $counts_file [format "cell_area_um2 %.1f" $cell_area]
close $counts_file
puts "synth: $cells cells, [dict get $counts SLVT] SLVT, [dict get $counts registers] registers, [dict get $counts macros] macros"

# Timing at SS by clock, ideal clocks and fan-out wires
set timing [open $out/timing.txt w]
puts $timing "level $level, SS corner, functional mode, ideal clocks, wires by fan-out"
foreach clock [get_clocks *] {
    set name [get_name $clock]
    puts $timing "clock $name period [get_property $clock period]"
}
close $timing
foreach clock [get_clocks *] {
    set name [get_name $clock]
    report_checks -to $clock -path_count 1 >> $out/timing.txt
}
report_checks -path_count 20 -format end >> $out/timing.txt
puts "synth: done"
