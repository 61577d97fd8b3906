# Constraint check and slack summary of a netlist

set netlist $::env(STA_NETLIST)
set top $::env(STA_TOP)
set sdc $::env(STA_SDC)
puts "sta: $top with $sdc"

# Libraries and design
foreach lib $::env(STA_LIBS) {
    read_liberty $lib
}
read_verilog $netlist
link_design $top
read_sdc $sdc

# Constraint checks
puts "== check_setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "== end check_setup"

# Slack by clock, ideal clocks and no wires
puts "== setup slack by clock"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -to $clock]
    if {[llength $paths]} {
        set path [lindex $paths 0]
        puts [format "clock %-6s worst setup slack %8.1f ps  %s -> %s" $name [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    } else {
        puts [format "clock %-6s no timed path" $name]
    }
}
puts "== hold slack by clock"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack -to $clock]
    if {[llength $paths]} {
        set path [lindex $paths 0]
        puts [format "clock %-6s worst hold slack %8.1f ps  %s -> %s" $name [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# Worst path in full
puts "== worst setup path"
report_checks -path_delay max -format full_clock_expanded -digits 1
report_tns -digits 1
report_wns -digits 1
