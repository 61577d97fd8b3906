# Outline, areas, cells, blocks and pins of a layout

set platform $::env(FLOW_HOME)/platforms/asap7
set out [open $::env(FIGURES) w]
puts "layout figures: $::env(DEF)"

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lef [string trim $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc box {rect} {
  return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
}

# Outline
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"

# Areas and cells by threshold voltage; fill and decap count as neither
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
set flavours [dict create R 0 L 0 SL 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    puts $out "block [$inst getName] [$master getName] [$inst getOrient] [box [$inst getBBox]]"
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    continue
  }
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    dict incr flavours other
  }
}
puts $out "area [dict get $areas cells] [dict get $areas taps] [dict get $areas macros]"
puts $out "flavours [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] [dict get $flavours other]"

# Pins, at the middle of their first shape
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shape ""
  foreach bpin [$bterm getBPins] {
    foreach rect [$bpin getBoxes] {
      set shape $rect
      break
    }
  }
  if {$shape eq ""} {
    puts $out "pin [$bterm getName] none"
    continue
  }
  set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
  set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
  puts $out "pin [$bterm getName] [[$shape getTechLayer] getName] $x $y"
  incr placed
}
close $out
puts "layout figures: [dict get $flavours R] RVT, [dict get $flavours L] LVT, [dict get $flavours SL] SLVT cells,\
 $placed pins, in $::env(FIGURES)"
