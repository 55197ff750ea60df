# ============================================================================
# floorplan.tcl : die from the pad ring, L-shaped core
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design vcat_chip
read_sdc $sdc_file
set_thread_count $threads
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Area of cells and macros, with the scan flops that replace plain ones
# ----------------------------------------------------------------------------
set db [ord::get_db]
set cell_count 0
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  switch [$master getType] {
    BLOCK   { set macro_area [expr {$macro_area + $area}] }
    CORE    -
    CORE_TIEHIGH -
    CORE_TIELOW {
      incr cell_count
      set cell_area [expr {$cell_area + $area}]
      if {[dict exists $scan_map [$master getName]]} {
        set scan_master [$db findMaster [dict get $scan_map [$master getName]]]
        set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
        set scan_growth [expr {$scan_growth + $scan_area - $area}]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Core: the L is the bounding square less its northeast third
# ----------------------------------------------------------------------------
set fill_area [expr {$cell_area + $scan_growth + $macro_area}]
set l_area    [expr {$fill_area / $target_util}]
set side      [expr {sqrt($l_area / (1.0 - $notch_fraction * $notch_fraction))}]
set width     [expr {round($side / $site_width_um) * $site_width_um}]
set height    [expr {round($side / $row_height_um) * $row_height_um}]

# ----------------------------------------------------------------------------
# Die: the pad ring of 34 slots a side, unless the core needs more
# ----------------------------------------------------------------------------
# A larger die spreads the same slots at a wider pitch, with fillers between.
# Its side is rounded up to 20 um, because the floorplan moves a die of
# another side onto that grid and the core with it.
set ring_edge [expr {$seal_ring_um + $bond_pad_um}]
set pad_inner [expr {$ring_edge + $pad_depth_um}]
set ring_side [expr {2 * $pad_inner + $pad_slots_side * $pad_width_um}]
set core_need [expr {max($width, $height) + 2 * ($pad_inner + $pad_to_core_min)}]
set die_side  [expr {max($ring_side, 20.0 * ceil($core_need / 20.0))}]

# Last slot of the north and east sides that holds a pad other than I/O
# supply: it must face the core, not the notch
proc last_core_slot {slots} {
  set last -1
  for {set slot 0} {$slot < [llength $slots]} {incr slot} {
    if {[lindex $slots $slot] ni {- IOVDD IOVSS}} {
      set last $slot
    }
  }
  return $last
}
set north_last [last_core_slot $pads_north]
set east_last  [last_core_slot $pads_east]

# The notch grows with the die faster than the slots move, so a die that
# leaves a core pad facing the notch grows in steps of 20 um.
while {1} {
  set pad_pitch [expr {floor(($die_side - 2 * $pad_inner) / $pad_slots_side)}]
  set core_x0   [expr {round(($die_side - $width) / 2.0 / $site_width_um) * $site_width_um}]
  set core_y0   [expr {round(($die_side - $height) / 2.0 / $row_height_um) * $row_height_um}]
  set notch_x   [expr {$core_x0 + round($width * (1.0 - $notch_fraction) / $site_width_um) * $site_width_um}]
  set notch_y   [expr {$core_y0 + round($height * (1.0 - $notch_fraction) / $row_height_um) * $row_height_um}]
  set north_centre [expr {$pad_inner + $north_last * $pad_pitch + $pad_width_um / 2}]
  set east_centre  [expr {$pad_inner + $east_last * $pad_pitch + $pad_width_um / 2}]
  if {$north_centre <= $notch_x && $east_centre <= $notch_y} {
    break
  }
  set die_side [expr {$die_side + 20.0}]
}
set core_x1   [expr {$core_x0 + $width}]
set core_y1   [expr {$core_y0 + $height}]
set l_area    [expr {$width * $height - ($core_x1 - $notch_x) * ($core_y1 - $notch_y)}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_side 0 $die_side $die_side 0 $die_side] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $notch_y \
                   $notch_x $notch_y $notch_x $core_y1 $core_x0 $core_y1]

set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
if {[[$block getDieArea] xMax] != round($die_side * $dbu) ||
    [$core_box xMax] != round($core_x1 * $dbu) || [$core_box yMax] != round($core_y1 * $dbu)} {
  error "floorplan: die or core moved from the computed ($die_side um, $core_x1, $core_y1)"
}

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Geometry for the later stages and the checks
# ----------------------------------------------------------------------------
file mkdir $flow_dir/floorplan
set out [open $flow_dir/floorplan/geometry.tcl w]
puts $out "# Written by flow/floorplan.tcl"
foreach name {die_side ring_side pad_pitch pad_inner core_x0 core_y0 core_x1 core_y1 notch_x notch_y
              cell_count cell_area scan_growth macro_area l_area} {
  puts $out [format "set %-12s %.3f" $name [set $name]]
}
close $out

puts [format "floorplan: die %.0f um (pad ring alone %.0f um, pad pitch %.0f um), core %.2f x %.2f um, notch from (%.2f, %.2f)" \
  $die_side $ring_side $pad_pitch $width $height $notch_x $notch_y]
puts [format "floorplan: %d cells of %.0f um2 (+%.0f scan), macros %.0f um2, L %.0f um2, utilization %.1f%%" \
  $cell_count $cell_area $scan_growth $macro_area $l_area [expr {100.0 * $fill_area / $l_area}]]

save_stage floorplan
