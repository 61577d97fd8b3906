# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the two stages of every synchronizer by their register names
set stage_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*)[./\\](meta|q|held)([$_\[].*)?$} $name -> prefix register]} {
    dict lappend stage_names $prefix [list $register $inst]
  }
}
set synchronizer_stages {}
dict for {prefix stages} $stage_names {
  set registers [lsort -unique [lmap stage $stages {lindex $stage 0}]]
  if {"meta" in $registers && ("q" in $registers || "held" in $registers)} {
    foreach stage $stages {
      dict set synchronizer_stages [[lindex $stage 1] getName] 1
    }
  }
}

# Swap every other flop, keeping its data, clock and output nets
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en"
}
set swapped 0
set kept 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*|SDF[HL]|DHL|DLL)(x[0-9]+)?_ASAP7_75t_([A-Z]+)$} $master -> kind size vt]} {
    continue
  }
  if {[string match SDF* $kind]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $synchronizer_stages $name]} {
    incr kept
    continue
  }
  set twin ""
  switch $kind {
    DFFHQN { set twin SDFH${size}_ASAP7_75t_$vt }
    DFFLQN { set twin SDFL${size}_ASAP7_75t_$vt }
  }
  set twin_master [$db findMaster $twin]
  if {$twin eq "" || $twin_master eq "NULL"} {
    lappend plain "$name ($master)"
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Loop each flop onto itself until the chains are stitched
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer stages kept"
if {[llength $plain] > 0} {
  error "scan swap: [llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}
if {$kept != $SYNCHRONIZER_STAGES} {
  error "scan swap: found $kept synchronizer stages, the level has $SYNCHRONIZER_STAGES"
}
