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
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $stack_columns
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
# Each core supply pad feeds the ring wire of its net through a TopMetal1 and
# a TopMetal2 strap of the feed width, joined by via arrays wherever they
# overlap each other or a wire of their net on the other layer. In the pads
# the VSS bus lies between the VDD bus and the core on TopMetal1, and only
# VDD has a bus on TopMetal2, so the VDD TopMetal1 strap starts clear of the
# pad and the VSS TopMetal2 strap starts over its TopMetal1 bus. The inner
# net crosses the outer ring on the layer that the ring does not use, where
# the outer net's grid straps are cut back to make way.
set die         [expr {round($die_side * $dbu)}]
set feed_half   [expr {round($feed_width * $dbu / 2)}]
set pad_edge    [expr {round($pad_inner * $dbu)}]
set bus_start   [dict create VDD,TopMetal2 281.5 VDD,TopMetal1 [expr {$pad_inner + 1.64}] \
                             VSS,TopMetal1 300.0 VSS,TopMetal2 300.0]
set spacing     [dict create TopMetal1 1640 TopMetal2 2000]
set top_via     [dict create]
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" &&
        [[[$box getBlockVia] getTopLayer] getName] eq "TopMetal2"} {
      set top_via [$box getBlockVia]
    }
  }
}

# Side of a pad, and rectangles in its frame: along the edge and in from it
proc pad_side {box} {
  set depth [expr {round($::pad_inner * $::dbu)}]
  if {[$box yMax] <= $depth} {
    return south
  } elseif {[$box yMin] >= $::die - $depth} {
    return north
  } elseif {[$box xMax] <= $depth} {
    return west
  }
  return east
}

proc side_rect {side along0 along1 depth0 depth1} {
  switch $side {
    south { return [list $along0 $depth0 $along1 $depth1] }
    north { return [list $along0 [expr {$::die - $depth1}] $along1 [expr {$::die - $depth0}]] }
    west  { return [list $depth0 $along0 $depth1 $along1] }
    east  { return [list [expr {$::die - $depth1}] $along0 [expr {$::die - $depth0}] $along1] }
  }
}

proc side_depth {side rect} {
  lassign $rect x0 y0 x1 y1
  switch $side {
    south { return [list $y0 $y1] }
    north { return [list [expr {$::die - $y1}] [expr {$::die - $y0}]] }
    west  { return [list $x0 $x1] }
    east  { return [list [expr {$::die - $x1}] [expr {$::die - $x0}]] }
  }
}

proc grown {rect margin} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc common {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# Wires of a net as {box layer rect}
proc net_wires {net_name} {
  set found {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend found [list $box [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  return $found
}

proc delete_vias {net_name rect {cut_top {}}} {
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$cut_top ne {} && ($via eq "NULL" || [[$via getTopLayer] getName] ne $cut_top)} {
        continue
      }
      if {[overlaps $rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

# Via array between TopMetal1 and TopMetal2 filling a rectangle
proc top_via_array {swire rect} {
  lassign $rect x0 y0 x1 y1
  set params [$::top_via getViaParams]
  set cut [$params getXCutSize]
  set space [$params getXCutSpacing]
  set margin 600
  set columns [expr {($x1 - $x0 - 2 * $margin + $space) / ($cut + $space)}]
  set rows [expr {($y1 - $y0 - 2 * $margin + $space) / ($cut + $space)}]
  if {$columns < 1 || $rows < 1} {
    return
  }
  set name "feed_via_${rows}_${columns}"
  set via [$::block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $::block $name]
    $via setViaGenerateRule [$::top_via getViaGenerateRule]
    foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
      $params $setter 500
    }
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

set feeds 0
foreach {net_name other_name pad_master} {VDD VSS sg13g2_IOPadVdd VSS VDD sg13g2_IOPadVss} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pad_master} {
      continue
    }
    set pad [$inst getBBox]
    set side [pad_side $pad]
    set ring_layer [expr {$side in {south north} ? "TopMetal2" : "TopMetal1"}]
    set cross_layer [expr {$ring_layer eq "TopMetal2" ? "TopMetal1" : "TopMetal2"}]
    if {$side in {south north}} {
      set centre [expr {([$pad xMin] + [$pad xMax]) / 2}]
    } else {
      set centre [expr {([$pad yMin] + [$pad yMax]) / 2}]
    }
    set along0 [expr {$centre - $feed_half}]
    set along1 [expr {$centre + $feed_half}]

    # Ring wires of both nets facing the pad, by depth from the die edge
    set span [side_rect $side $along0 $along1 $pad_edge [expr {$die / 2}]]
    foreach name [list $net_name $other_name] {
      set ring($name) {}
      foreach wire [net_wires $name] {
        lassign $wire box layer rect
        if {[$box getWireShapeType] eq "RING" && $layer eq $ring_layer && [overlaps $rect $span]} {
          set depth [side_depth $side $rect]
          if {$ring($name) eq {} || [lindex $depth 0] < [lindex $ring($name) 0]} {
            set ring($name) $depth
          }
        }
      }
      if {$ring($name) eq {}} {
        error "no $name ring wire faces pad [$inst getName]"
      }
    }
    lassign $ring($net_name) own0 own1
    lassign $ring($other_name) other0 other1
    set outer [expr {$own0 < $other0}]

    # Strap on each layer: the outer net stops at its ring wire, the inner
    # net crosses the outer ring on the other layer and stops short on the
    # ring's layer. The feed moves along the pad until every grid strap of
    # its own net that comes near a piece lies wholly within it, because a
    # strap beside it would leave a notch and one over its edge would widen
    # it past the kit's slit limit.
    set found 0
    foreach shift {0 -4 4 -8 8 -12 12 -16 16} {
      set along0 [expr {$centre + round($shift * $dbu) - $feed_half}]
      set along1 [expr {$centre + round($shift * $dbu) + $feed_half}]
      set pieces {}
      set clear 1
      foreach layer {TopMetal1 TopMetal2} {
        set start [expr {round([dict get $bus_start $net_name,$layer] * $dbu)}]
        if {$outer || $layer eq $cross_layer} {
          set end $own1
        } else {
          set end [expr {$other0 - round(5.0 * $dbu)}]
        }
        set rect [side_rect $side $along0 $along1 $start $end]
        lappend pieces $layer $rect
        foreach wire [net_wires $net_name] {
          lassign $wire box wire_layer wire_rect
          if {$wire_layer ne $layer || [$box getWireShapeType] ne "STRIPE" ||
              ![overlaps $wire_rect [grown $rect [dict get $spacing $layer]]]} {
            continue
          }
          lassign $wire_rect wx0 wy0 wx1 wy1
          set inside [expr {$side in {south north} ? $wx0 >= $along0 && $wx1 <= $along1
                                                   : $wy0 >= $along0 && $wy1 <= $along1}]
          if {!$inside} {
            set clear 0
          }
        }
      }
      if {$clear} {
        set found 1
        break
      }
    }
    if {!$found} {
      error "no place for the $net_name feed of pad [$inst getName] clear of its grid straps"
    }

    # Straps of the other net that the pieces would meet are cut back
    # toward the core, with their vias
    foreach {layer rect} $pieces {
      set keep_out [grown $rect [dict get $spacing $layer]]
      foreach wire [net_wires $other_name] {
        lassign $wire box wire_layer wire_rect
        if {$wire_layer ne $layer || ![overlaps $wire_rect $keep_out]} {
          continue
        }
        if {[$box getWireShapeType] ne "STRIPE"} {
          error "$net_name feed of pad [$inst getName] meets the $other_name [$box getWireShapeType] on $layer"
        }
        lassign [side_depth $side $keep_out] cut0 cut1
        lassign [side_depth $side $wire_rect] wire0 wire1
        if {$wire1 <= $cut1} {
          error "$net_name feed of pad [$inst getName] would remove a whole $other_name strap on $layer"
        }
        if {$side in {south north}} {
          set wire_along [list [lindex $wire_rect 0] [lindex $wire_rect 2]]
        } else {
          set wire_along [list [lindex $wire_rect 1] [lindex $wire_rect 3]]
        }
        set kept [side_rect $side {*}$wire_along $cut1 $wire1]
        set removed [side_rect $side {*}$wire_along $wire0 $cut1]
        set owner [$box getSWire]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $owner [[ord::get_db_tech] findLayer $layer] {*}$kept STRIPE
        delete_vias $other_name $removed
      }
    }


    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach {layer rect} $pieces {
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] {*}$rect STRIPE
    }

    # Via arrays where a piece overlaps a wire of the own net on the other
    # layer, within the feed width and merged where they overlap each other
    set feed_span [side_rect $side $along0 $along1 0 $die]
    set arrays {}
    foreach {layer rect} $pieces {
      foreach wire [net_wires $net_name] {
        lassign $wire box wire_layer wire_rect
        if {$wire_layer eq $layer || $wire_layer ni {TopMetal1 TopMetal2} || ![overlaps $rect $wire_rect]} {
          continue
        }
        lappend arrays [common [common $rect $wire_rect] $feed_span]
      }
    }
    set merged 1
    while {$merged} {
      set merged 0
      for {set a 0} {$a < [llength $arrays] && !$merged} {incr a} {
        for {set b [expr {$a + 1}]} {$b < [llength $arrays] && !$merged} {incr b} {
          set first [lindex $arrays $a]
          set second [lindex $arrays $b]
          if {[overlaps [grown $first 1] $second]} {
            lassign $first ax0 ay0 ax1 ay1
            lassign $second bx0 by0 bx1 by1
            set union [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
            set arrays [lreplace $arrays $b $b]
            set arrays [lreplace $arrays $a $a $union]
            set merged 1
          }
        }
      }
    }
    foreach rect $arrays {
      delete_vias $net_name [grown $rect 2000] TopMetal2
      top_via_array $swire $rect
    }
    incr feeds
  }
}
puts "pdn: $feeds pad feeds"
if {$feeds != 10} {
  error "expected a feed from each of the ten core supply pads, made $feeds"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
