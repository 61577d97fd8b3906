# Top power grid
#
# The partitions draw their current through their own supply straps: the
# lane's on M5 (upright), the pool's on M6 (across). The sign-off drop
# analysis takes a block's current in at the middle of each of its supply
# pin shapes, that is at the middle of each strap and at the short pieces at
# its ends. The top's straps therefore cross each partition strap at its
# middle and at both of its ends, and over each lane an M7 pair stands on
# every M5 pair of the lane, so that the current climbs from a lane's strap
# to an M7 strap through one stack of vias. All M7 straps, over the
# partitions too, are pins of the block, where the chip's grid lands.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes of the top, in microns
set M6_WIDTH 0.288
set M6_SPACING 0.096
set M7_WIDTH 0.544
set M7_SPACING 0.256

# Centres of a block master's long supply straps on one layer, along the
# axis across them (x for upright straps, y for straps across)
proc supply_strap_centres {master net layer axis} {
  set centres {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $layer} {
          continue
        }
        set along [expr {$axis eq "x" ? [$box getDY] : [$box getDX]}]
        set size [expr {$axis eq "x" ? [$master getHeight] : [$master getWidth]}]
        if {$along < $size / 2} {
          continue
        }
        set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        lappend centres [ord::dbu_to_microns $centre]
      }
    }
  }
  if {[llength $centres] < 2} {
    error "pdn: [$master getName] has fewer than two $net straps on $layer"
  }
  return [lsort -real -unique $centres]
}

# Pitch and first offset of strap pairs that put one pair at each end of a
# span and one across its middle, about the given pitch: the first strap's
# near edge lies on the span's start, and the two straps of the middle pair
# stand either side of the middle
proc pair_pitch {span width spacing near} {
  set middle_start [expr {$span / 2.0 - ($width + $spacing) / 2.0 - $width / 2.0}]
  set count [expr {max(1, round($middle_start / $near))}]
  return [expr {$middle_start / $count}]
}

set block [ord::get_db_block]
set lane [[ord::get_db] findMaster asu_lane]
set pool [[ord::get_db] findMaster asu_pool]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]

# The lane's M5 pairs: pitch, and the middle of the first pair from the
# lane's west edge
set lane_vdd [supply_strap_centres $lane VDD M5 x]
set lane_vss [supply_strap_centres $lane VSS M5 x]
set lane_pitch [expr {[lindex $lane_vdd 1] - [lindex $lane_vdd 0]}]
set lane_pair_middle [expr {([lindex $lane_vdd 0] + [lindex $lane_vss 0]) / 2.0}]
set lane_vdd_west [expr {[lindex $lane_vdd 0] < [lindex $lane_vss 0]}]
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set lane_m6_pitch [pair_pitch $lane_height $M6_WIDTH $M6_SPACING 8.0]

# Core grid: rails, M5 and M6 straps in the channels and the strips, and M7
# straps over everything, each pair over the pool standing at a pool edge or
# across the pool's middle
set pool_x [ord::dbu_to_microns [[[$block findInst u_pool] getBBox] xMin]]
set pool_width [ord::dbu_to_microns [$pool getWidth]]
set m7_pitch [pair_pitch $pool_width $M7_WIDTH $M7_SPACING 10.0]
set m7_offset [expr {fmod($pool_x + $M7_WIDTH / 2.0 - $core_x, $m7_pitch)}]
puts [format "pdn: M7 pitch %.4f um from %.4f um, lane M6 pitch %.4f um, lane M5 pitch %.4f um" \
  $m7_pitch $m7_offset $lane_m6_pitch $lane_pitch]

define_pdn_grid -name core -voltage_domains CORE -pins $PDN_TOP_LAYER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $PDN_STRAP_PITCH \
  -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width $M6_WIDTH -spacing $M6_SPACING -pitch 8.64 \
  -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width $M7_WIDTH -spacing $M7_SPACING -pitch $m7_pitch \
  -offset $m7_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts, because the default arrays break the via spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Lanes: M6 pairs at both ends and across the middle of the lane's straps,
# and an M7 pair over each M5 pair. Offsets count from the lane's west edge
# in the die, so the mirrored lanes take the mirrored offset.
foreach {grid orientation} {lanes_r0 R0 lanes_my MY} {
  if {$orientation eq "R0"} {
    set middle $lane_pair_middle
    set first [expr {$lane_vdd_west ? "POWER" : "GROUND"}]
  } else {
    set middle [expr {$lane_width - $lane_pair_middle}]
    set first [expr {$lane_vdd_west ? "GROUND" : "POWER"}]
  }
  set m7_lane_offset [expr {fmod($middle - ($M7_WIDTH + $M7_SPACING) / 2.0 + $lane_pitch, $lane_pitch)}]
  define_pdn_grid -name $grid -macro -cells asu_lane -orient $orientation -voltage_domains CORE \
    -halo [list $MACRO_HALO $MACRO_HALO $MACRO_HALO $MACRO_HALO]
  add_pdn_stripe -grid $grid -layer M6 -width $M6_WIDTH -spacing $M6_SPACING -starts_with POWER \
    -pitch $lane_m6_pitch -offset [expr {$M6_WIDTH / 2.0}]
  add_pdn_stripe -grid $grid -layer M7 -width $M7_WIDTH -spacing $M7_SPACING -starts_with $first \
    -pitch $lane_pitch -offset $m7_lane_offset
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.078 0.078}
}

# The pool takes the core's M7 straps on its M6 pins
define_pdn_grid -name pool -macro -cells asu_pool -voltage_domains CORE \
  -halo [list $MACRO_HALO $MACRO_HALO $MACRO_HALO $MACRO_HALO]
add_pdn_connect -grid pool -layers {M6 M7} -cut_pitch {0.078 0.078}

# After the grid is built: the M7 straps of the lanes' grids become pins of
# the block as well, as the core grid's are
proc finish_power_grid {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "asu_lane"} {
      lappend boxes [$inst getBBox]
    }
  }
  set count 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
      error "pdn: $name has no block pin"
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} {
          continue
        }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        foreach box $boxes {
          if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            $pin setPlacementStatus FIRM
            incr count
            break
          }
        }
      }
    }
  }
  if {$count == 0} {
    error "pdn: no M7 strap over the lanes"
  }
  puts "pdn: $count M7 straps over the lanes made pins"
}
