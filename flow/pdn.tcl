# ============================================================================
# pdn.tcl : core ring along the L, straps and rails
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
open_stage $flow_dir/scan_swap/vcat_chip.odb
source $flow_dir/floorplan/geometry.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
# The straps of both nets alternate at half a pitch. Their offsets put the
# middle of a gap between straps on the ring wires along the notch, which run
# parallel to them.
set notch_ring [expr {2 * $ring_width + $ring_spacing}]
set tm1_offset [expr {fmod($notch_x - $notch_ring / 2.0 - $core_x0 - $tm1_strap_pitch / 4.0, $tm1_strap_pitch / 2.0)}]
set tm2_offset [expr {fmod($notch_y - $notch_ring / 2.0 - $core_y0 - $tm2_strap_pitch / 4.0, $tm2_strap_pitch / 2.0)}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
  -offset $tm1_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_strap_width -pitch $tm2_strap_pitch \
  -offset $tm2_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM supply pins run upright on Metal4: Metal5 straps cross them and carry
# them up to the TopMetal1 straps. The Metal5 straps lie over the SRAMs only,
# because over the logic they run parallel to the rails, which then found no
# way up to TopMetal1, and they would take Metal5 from the router.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary \
  -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -offset [expr {$m5_strap_pitch / 4.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Ring along the notch
# ----------------------------------------------------------------------------
# The ring generator follows the L on the outer edges only. Close it with a
# TopMetal1 and a TopMetal2 wire for each net just inside the notch edges,
# VDD nearer the notch as on the outer edges, and via each wire of the other
# layer that it crosses on its own net. The vias are copies of those that the
# generator used for the same overlap.
set dbu  [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set width [expr {round($ring_width * $dbu)}]
set pitch [expr {round(($ring_width + $ring_spacing) * $dbu)}]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

proc wires_of {net} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend found [list [[$box getTechLayer] getName] [$box getWireShapeType] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

proc via_inside {net rect} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      if {[[[$box getBlockVia] getTopLayer] getName] eq "TopMetal2" &&
          [overlaps $rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        return 1
      }
    }
  }
  return 0
}

set via_by_size [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
        dict set via_by_size "[$box getDX] [$box getDY]" [$box getBlockVia]
      }
    }
  }
}

set ring_ends [dict create]
foreach net_name {VDD VSS} {
  foreach wire [wires_of [$block findNet $net_name]] {
    lassign $wire layer type x0 y0 x1 y1
    if {$type ne "RING"} {
      continue
    }
    if {$layer eq "TopMetal2" && $y0 > $notch_y * $dbu} {
      dict set ring_ends $net_name top [list $x1 $y1]
    }
    if {$layer eq "TopMetal1" && $x0 > $notch_x * $dbu} {
      dict set ring_ends $net_name east [list $x1 $y1]
    }
  }
}

set depth 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  lassign [dict get $ring_ends $net_name top] end_x top_y
  lassign [dict get $ring_ends $net_name east] east_x end_y
  set x1 [expr {$end_x - $depth}]
  set y1 [expr {$end_y - $depth}]
  set upright [list TopMetal1 [expr {$x1 - $width}] [expr {$y1 - $width}] $x1 $top_y]
  set level   [list TopMetal2 [expr {$x1 - $width}] [expr {$y1 - $width}] $east_x $y1]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach new [list $upright $level] {
    set layer [lindex $new 0]
    set rect [lrange $new 1 end]
    foreach other_net {VDD VSS} {
      if {$other_net eq $net_name} {
        continue
      }
      foreach wire [wires_of [$block findNet $other_net]] {
        if {[lindex $wire 0] eq $layer && [overlaps $rect [lrange $wire 2 end]]} {
          error "notch ring of $net_name on $layer meets $other_net at [lrange $wire 2 end]"
        }
      }
    }
    odb::dbSBox_create $swire [$tech findLayer $layer] {*}$rect RING
  }
  foreach new [list $upright $level] {
    set layer [lindex $new 0]
    set rect [lrange $new 1 end]
    foreach wire [wires_of $net] {
      if {[lindex $wire 0] eq $layer || [lindex $wire 0] ni {TopMetal1 TopMetal2}} {
        continue
      }
      set other [lrange $wire 2 end]
      if {![overlaps $rect $other]} {
        continue
      }
      if {$layer eq "TopMetal2" && $other eq [lrange $upright 1 end]} {
        continue
      }
      lassign $rect ax0 ay0 ax1 ay1
      lassign $other bx0 by0 bx1 by1
      set cx0 [expr {max($ax0, $bx0)}]
      set cy0 [expr {max($ay0, $by0)}]
      set cx1 [expr {min($ax1, $bx1)}]
      set cy1 [expr {min($ay1, $by1)}]

      # A strap that lies on the notch ring wire has its own via there
      if {[via_inside $net [list $cx0 $cy0 $cx1 $cy1]]} {
        continue
      }
      set size "[expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}]"
      if {![dict exists $via_by_size $size]} {
        error "no via of $size for the notch ring of $net_name"
      }
      odb::dbSBox_create $swire [dict get $via_by_size $size] \
        [expr {($cx0 + $cx1) / 2}] [expr {($cy0 + $cy1) / 2}] RING
    }
  }
  set depth [expr {$depth + $pitch}]
}

# ----------------------------------------------------------------------------
# Feed from the core supply pads alone
# ----------------------------------------------------------------------------
# Each core supply pad gets one strap from its bus to the ring wire of its
# net. In the pads the VSS bus lies between the VDD bus and the core on every
# layer but TopMetal2, which carries VDD alone, so VDD straps run on
# TopMetal2. VSS straps run on TopMetal1 on the north and south sides and on
# TopMetal2 on the others. The vias are copies of those at the ring's own
# corners.
set half      [expr {round($ring_width * $dbu / 2)}]
set die       [expr {round($die_side * $dbu)}]
set bus_depth [dict create VDD {281.5 296.5} VSS {300.0 318.0}]
set straps 0

proc shapes_on {block layer_name} {
  set found {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $found
}

foreach {net_name pad_master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set net [$block findNet $net_name]
  set rings {}
  set corner_via NULL
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getWireShapeType] ne "RING"} {
        continue
      }
      if {[$box isVia]} {
        if {$corner_via eq "NULL"} {
          set corner_via [$box getBlockVia]
        }
      } else {
        lappend rings [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$corner_via eq "NULL"} {
    error "no ring via on $net_name"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  lassign [dict get $bus_depth $net_name] bus_near bus_far
  set bus_near [expr {round($bus_near * $dbu)}]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pad_master} {
      continue
    }
    set pad [$inst getBBox]
    set centre_x [expr {([$pad xMin] + [$pad xMax]) / 2}]
    set centre_y [expr {([$pad yMin] + [$pad yMax]) / 2}]
    set ring_depth [expr {round($pad_inner * $dbu)}]
    if {[$pad yMax] <= $ring_depth} {
      set side south
    } elseif {[$pad yMin] >= $die - $ring_depth} {
      set side north
    } elseif {[$pad xMax] <= $ring_depth} {
      set side west
    } else {
      set side east
    }

    # Ring wire of this net on the pad's side, and the span that both share
    set target {}
    foreach ring $rings {
      lassign $ring layer x0 y0 x1 y1
      switch $side {
        south { set hit [expr {$layer eq "TopMetal2" && $y1 < $die / 2 && $x0 < [$pad xMax] && $x1 > [$pad xMin]}] }
        north { set hit [expr {$layer eq "TopMetal2" && $y0 > $die / 2 && $x0 < [$pad xMax] && $x1 > [$pad xMin]}] }
        west  { set hit [expr {$layer eq "TopMetal1" && $x1 < $die / 2 && $y0 < [$pad yMax] && $y1 > [$pad yMin]}] }
        east  { set hit [expr {$layer eq "TopMetal1" && $x0 > $die / 2 && $y0 < [$pad yMax] && $y1 > [$pad yMin]}] }
      }
      if {$hit} {
        set target [lrange $ring 1 end]
      }
    }
    if {$target eq {}} {
      error "no $net_name ring wire faces pad [$inst getName]"
    }
    lassign $target rx0 ry0 rx1 ry1
    # The VDD pin on TopMetal2 stops 7.5 um short of the pad's ends
    set inset [expr {$net_name eq "VDD" ? round(7.5 * $dbu) : 0}]
    if {$side in {south north}} {
      set span_lo [expr {max([$pad xMin] + $inset, $rx0) + $half}]
      set span_hi [expr {min([$pad xMax] - $inset, $rx1) - $half}]
      set centre  $centre_x
      set layer_name [expr {$net_name eq "VDD" ? "TopMetal2" : "TopMetal1"}]
    } else {
      set span_lo [expr {max([$pad yMin] + $inset, $ry0) + $half}]
      set span_hi [expr {min([$pad yMax] - $inset, $ry1) - $half}]
      set centre  $centre_y
      set layer_name TopMetal2
    }

    # Strap, moved along the pad until it keeps the layer's spacing from
    # every supply wire on its layer but its ring wire. A core strap of its
    # own net counts too, because two via arrays on the ring less than a cut
    # pitch apart merge their cuts (TV2.a).
    set others {}
    foreach other [shapes_on $block $layer_name] {
      if {$other ne $target} {
        lappend others $other
      }
    }
    set clearance [[$tech findLayer $layer_name] getSpacing]
    set strap {}
    foreach shift {0 -15 15 -25 25 -35 35} {
      set at [expr {min(max($centre + round($shift * $dbu), $span_lo), $span_hi)}]
      switch $side {
        south { set rect [list [expr {$at - $half}] $bus_near [expr {$at + $half}] $ry1] }
        north { set rect [list [expr {$at - $half}] $ry0 [expr {$at + $half}] [expr {$die - $bus_near}]] }
        west  { set rect [list $bus_near [expr {$at - $half}] $rx1 [expr {$at + $half}]] }
        east  { set rect [list $rx0 [expr {$at - $half}] [expr {$die - $bus_near}] [expr {$at + $half}]] }
      }
      lassign $rect kx0 ky0 kx1 ky1
      set keep_out [list [expr {$kx0 - $clearance}] [expr {$ky0 - $clearance}] \
        [expr {$kx1 + $clearance}] [expr {$ky1 + $clearance}]]
      set clear 1
      foreach other $others {
        if {[overlaps $keep_out $other]} {
          set clear 0
        }
      }
      if {$clear} {
        set strap $rect
        break
      }
    }
    if {$strap eq {}} {
      error "no clear strap from pad [$inst getName] to the ring"
    }
    odb::dbSBox_create $swire [$tech findLayer $layer_name] {*}$strap STRIPE
    lassign $strap sx0 sy0 sx1 sy1

    # Via on the ring wire, and on the pad bus where only TopMetal1 carries it
    if {$side in {south north}} {
      if {$layer_name eq "TopMetal1"} {
        odb::dbSBox_create $swire $corner_via [expr {($sx0 + $sx1) / 2}] [expr {($ry0 + $ry1) / 2}] STRIPE
      }
    } else {
      odb::dbSBox_create $swire $corner_via [expr {($rx0 + $rx1) / 2}] [expr {($sy0 + $sy1) / 2}] STRIPE
      if {$net_name eq "VSS"} {
        set bus_mid [expr {round(($bus_near + $bus_far * $dbu) / 2)}]
        if {$side eq "east"} {
          set bus_mid [expr {$die - $bus_mid}]
        }
        odb::dbSBox_create $swire $corner_via $bus_mid [expr {($sy0 + $sy1) / 2}] STRIPE
      }
    }
    incr straps
  }
}
puts "pdn: $straps pad straps"
if {$straps != 10} {
  error "expected a strap from each of the ten core supply pads, made $straps"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
