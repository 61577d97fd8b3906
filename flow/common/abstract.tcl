# Abstract and timing view of a routed partition, one corner a session

source [file join [file dirname [info script]] load.tcl]

# Read one corner only, because with several loaded every view would take
# the slow corner's clock-to-output
set corner $::env(CORNER)
read_physical
read_corner_libraries [list $corner]
read_db $out/8_final.odb

# Time the view without the ports' driving cells, which would count into every arc
set ::no_port_drivers 1
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
read_spef $out/$DESIGN.spef

# Stop if a driving cell is still set
write_sdc $out/${DESIGN}_${corner}_view.sdc
set file [open $out/${DESIGN}_${corner}_view.sdc]
set text [read $file]
close $file
if {[regexp {set_driving_cell} $text]} {
  error "abstract: the view's constraints still set a driving cell"
}

write_timing_model -library_name ${DESIGN}_$corner $out/${DESIGN}_$corner.lib
puts "abstract: $out/${DESIGN}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$DESIGN.lef
  puts "abstract: $out/$DESIGN.lef"
}
