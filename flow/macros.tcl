# ============================================================================
# macros.tcl : SRAM placement by query, halos and notch keep-out
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
open_stage $flow_dir/pads/vcat_chip.odb
source $flow_dir/floorplan/geometry.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Find macros by master and hierarchy, in natural name order
# ----------------------------------------------------------------------------
proc find_macros {block spec} {
  lassign $spec master pattern count
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master matching $pattern, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

set deskew_banks   [find_macros $block $macro_deskew]
set source_buffers [find_macros $block $macro_source]
set context_sram   [find_macros $block $macro_context]
set sink_fifo      [find_macros $block $macro_sink_fifo]

proc master_size {block name} {
  set master [[$block findInst $name] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size $block [lindex $deskew_banks 0]] bank_w bank_h
lassign [master_size $block $context_sram] context_w context_h
lassign [master_size $block $sink_fifo] fifo_w fifo_h

proc snap_x {x} {
  set x0 $::core_x0
  return [expr {$x0 + floor(($x - $x0) / $::site_width_um) * $::site_width_um}]
}
proc snap_y {y} {
  set y0 $::core_y0
  return [expr {$y0 + ceil(($y - $y0) / $::row_height_um - 1e-6) * $::row_height_um}]
}

# ----------------------------------------------------------------------------
# Layout of the blocks
# ----------------------------------------------------------------------------
# A column holds two facing pairs: pins up, pins down, back to back, pins up,
# pins down. Kit macros have their pins on the bottom edge in R0.
proc column_rows {y0} {
  set rows {}
  set y $y0
  for {set position 0} {$position < 4} {incr position} {
    lappend rows $y
    set step [expr {$position % 2 == 0 ? $::pin_channel : $::macro_halo}]
    set y [snap_y [expr {$y + $::bank_h + $step}]]
  }
  return $rows
}
set deskew_w [expr {2 * $bank_w + $centre_gap}]

# Sink FIFO in the south band east of the deskew block, pins up. Under the
# deskew block it would raise the block by its height and pin channel, which
# leaves the corridor below the source buffers too narrow in a core sized
# for four groups.
set deskew_x0 [snap_x [expr {$core_x0 + $pad_band}]]
set deskew_y0 [snap_y [expr {$core_y0 + $south_band}]]
set fifo_x    [snap_x [expr {$deskew_x0 + 2 * $bank_w + $centre_gap + $macro_halo + $site_width_um}]]
set fifo_y    [snap_y [expr {$core_y0 + $macro_halo}]]
if {$fifo_x + $fifo_w + $macro_halo > $core_x1} {
  error "sink FIFO finds no room east of the deskew block"
}

# Source buffers beside the notch, under the north band. In a narrow north
# arm they move toward the notch, as far as the context SRAM west of them
# needs.
set source_x   [snap_x [expr {max($notch_x - $source_notch_gap - $bank_w,
                                  $core_x0 + $macro_halo + $context_w + 2 * $site_width_um)}]]
if {$notch_x - $source_x - $bank_w < $pin_channel} {
  error [format "source buffers %.0f um from the notch" [expr {$notch_x - $source_x - $bank_w}]]
}
set column_h   [expr {[lindex [column_rows $core_y0] end] + $bank_h - $core_y0}]
set deskew_top [expr {[lindex [column_rows $deskew_y0] end] + $bank_h}]
set source_y0  [expr {[snap_y [expr {$core_y1 - $source_north_band - $column_h}]] - $row_height_um}]
set north_band [expr {$core_y1 - [lindex [column_rows $source_y0] end] - $bank_h}]
set corridor   [expr {$source_y0 - $deskew_top}]
if {$north_band < $pad_band_least || $corridor < $corridor_least} {
  error [format "north band of %.0f um or corridor of %.0f um too narrow: the core is too small for the macros" \
    $north_band $corridor]
}
if {$deskew_x0 + $deskew_w > $core_x1 - $pad_band} {
  error "deskew block reaches into the east band"
}

# Context SRAM in the north band, pins down toward the K4 logic. It stands
# west of the source buffers, so that no macro lies under its pins, and
# reaches into the west band only at the corner. In a narrow north arm it
# keeps its halo from the source buffers by height alone, since it lies
# above their top.
set context_x [snap_x [expr {max($core_x0 + $macro_halo + $site_width_um,
                                 min($core_x0 + $pad_band, $source_x - $macro_halo - $context_w))}]]
set context_y [expr {[snap_y [expr {$core_y1 - $macro_halo - $context_h}]] - $row_height_um}]
set source_top [expr {[lindex [column_rows $source_y0] end] + $bank_h}]
if {$context_x + $context_w > $source_x ||
    ($context_x + $context_w + $macro_halo > $source_x && $context_y - $source_top < $macro_halo)} {
  error "context SRAM finds no room west of the source buffers"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Placed by hand: the macro placer's own snapping to tracks would shift
# the source buffers into the notch.
proc place_at {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc place_column {names x y0} {
  foreach name $names y [column_rows $y0] orient {MX R0 MX R0} {
    place_at $name $x $y $orient
  }
}

place_column [lrange $deskew_banks 0 3] $deskew_x0 $deskew_y0
place_column [lrange $deskew_banks 4 7] [snap_x [expr {$deskew_x0 + $bank_w + $centre_gap}]] $deskew_y0
place_column $source_buffers $source_x $source_y0
place_at $context_sram $context_x $context_y R0
place_at $sink_fifo $fifo_x $fifo_y MX

# ----------------------------------------------------------------------------
# Halos on the three edges without pins, a small clearance on the pin edge
# ----------------------------------------------------------------------------
set dbu [$block getDbUnitsPerMicron]
foreach name [concat $deskew_banks $source_buffers $context_sram $sink_fifo] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set clear [expr {round($pin_clearance * $dbu)}]
  set below $halo
  set above $halo
  if {[$inst getOrient] eq "R0"} {
    set below $clear
  } else {
    set above $clear
  }
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $below}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $above}]]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $pin_clearance

# ----------------------------------------------------------------------------
# Notch: no wire of any layer
# ----------------------------------------------------------------------------
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
                    [expr {round(($core_x1 + $ring_offset + 2 * $ring_width + $ring_spacing + 1) * $dbu)}] \
                    [expr {round(($core_y1 + $ring_offset + 2 * $ring_width + $ring_spacing + 1) * $dbu)}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$notch_box
}
odb::dbBlockage_create $block {*}$notch_box

# The ring along the notch runs inside the L, where the top rail of the
# east arm finds no strap to join. Keep cells out from under it.
set ring_zone [expr {round(($ring_offset + 2 * $ring_width + $ring_spacing) * $dbu)}]
odb::dbBlockage_create $block [expr {[lindex $notch_box 0] - $ring_zone}] [expr {[lindex $notch_box 1] - $ring_zone}] \
  [lindex $notch_box 2] [lindex $notch_box 1]
odb::dbBlockage_create $block [expr {[lindex $notch_box 0] - $ring_zone}] [lindex $notch_box 1] \
  [lindex $notch_box 0] [lindex $notch_box 3]

puts [format "macros: deskew at (%.1f, %.1f), source at (%.1f, %.1f), north band %.0f um, corridor %.0f um" \
  $deskew_x0 $deskew_y0 $source_x $source_y0 $north_band $corridor]
save_stage macros
