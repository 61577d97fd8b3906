# Design load

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set out $::env(OUT)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]

set_thread_count $::env(THREADS)
source $flow_dir/$level/settings.tcl

# Read the technology, cells and macros
proc read_physical {} {
  global platform BLOCK_LEFS
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  foreach lef $BLOCK_LEFS {
    read_lef $lef
  }
}

# Read the slow corner of every threshold voltage in use
proc read_slow_libraries {} {
  global platform BLOCK_LIBS
  set lib_dir $platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
  }
  foreach lib $BLOCK_LIBS {
    read_liberty $lib
  }
}

# Apply constraints, derates and wire values.
# Stop on a constraint that matches nothing, because the tools only warn.
proc read_timing {} {
  global platform
  tee -variable sdc_messages [list read_sdc $::env(SDC)]
  set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing).*$} $sdc_messages]
  if {[llength $unmatched] > 0} {
    error "constraints: [llength $unmatched] lines match nothing: [lindex $unmatched 0]"
  }
  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
}

# Save a stage as database and DEF
proc save_stage {name} {
  global out
  write_db $out/$name.odb
  write_def $out/$name.def
  puts "saved $out/$name.odb and $name.def"
}
