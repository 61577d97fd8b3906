# Abstract and timing view of a placed partition

source [file join [file dirname [info script]] load.tcl]

read_physical
read_slow_libraries
read_db $out/3_place.odb

# Time the view without the ports' driving cells, which would count into every arc
set ::no_port_drivers 1
read_timing
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $out/$DESIGN.lef
write_timing_model -library_name ${DESIGN}_slow $out/${DESIGN}_slow.lib
puts "abstract: $out/$DESIGN.lef and ${DESIGN}_slow.lib"
