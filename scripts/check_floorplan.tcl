# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ============================================================================
# Exits non-zero on any miss. CHECK_STAGE names the database (default
# detail_place); CHECK_SETTINGS may point at another settings file.
set flow_scripts [file join [file dirname [info script]] .. flow]
source [file join $flow_scripts common.tcl]
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
set stage detail_place
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
source $flow_dir/floorplan/geometry.tcl
set cell_area_plan $cell_area
read_db $flow_dir/$stage/vcat_chip.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set misses 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "check $name: PASS $detail"
  } else {
    puts "check $name: FAIL $detail"
    incr ::misses
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set notch [list $notch_x $notch_y [expr {$die_side - $pad_inner}] [expr {$die_side - $pad_inner}]]
set notch_core [list $notch_x $notch_y $core_x1 $core_y1]

# ----------------------------------------------------------------------------
# Utilization of the L
# ----------------------------------------------------------------------------
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch -glob [$master getType] {
    BLOCK {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    }
    CORE* {
      set cell_area [expr {$cell_area + $area}]
      lappend cells $inst
    }
  }
}
set sized [expr {($cell_area + $macro_area) / $l_area}]
set planned [expr {($cell_area_plan + $scan_growth + $macro_area) / $l_area}]
verdict utilization_plan [expr {abs($planned - $target_util) < 0.005}] \
  [format "floorplan sized at %.1f%% of the L, target %.1f%%" [expr {100 * $planned}] [expr {100 * $target_util}]]
verdict utilization_placed [expr {$sized >= $target_util - 0.02 && $sized <= $target_util + 0.06}] \
  [format "placed %.1f%% of the L (%.0f um2 cells, %.0f um2 macros, %.0f um2 L)" \
    [expr {100 * $sized}] $cell_area $macro_area $l_area]

# ----------------------------------------------------------------------------
# Notch: no rows, cells, macros, grid or signal wires
# ----------------------------------------------------------------------------
set in_notch {}
foreach row [$block getRows] {
  if {[overlaps [box_um [$row getBBox]] $notch_core]} {
    lappend in_notch "row [$row getName]"
  }
}
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    continue
  }
  if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $notch]} {
    lappend in_notch "instance [$inst getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [box_um $box]
      if {[overlaps $rect $notch]} {
        lappend in_notch "[$net getName] wire at $rect"
      }
    }
  }
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[overlaps [box_um $box] $notch_core] && [um [$box xMin]] <= $notch_x + 0.01 && [um [$box yMin]] <= $notch_y + 0.01} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set unblocked {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if {$layer ni $blocked} {
    lappend unblocked $layer
  }
}
verdict notch_empty [expr {[llength $in_notch] == 0}] "[llength $in_notch] objects in the notch [lrange $in_notch 0 4]"
verdict notch_blocked [expr {[llength $unblocked] == 0}] "layers without a notch obstruction: $unblocked"

# ----------------------------------------------------------------------------
# Pads: slots, sides, notch-facing slots, supply counts
# ----------------------------------------------------------------------------
set pad_misses {}
set supply_kind {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
foreach {side horizontal} {south 1 north 1 west 0 east 0} {
  set slots [set pads_$side]
  for {set slot 0} {$slot < [llength $slots]} {incr slot} {
    set entry [lindex $slots $slot]
    if {$entry eq "-"} {
      continue
    }
    set low [expr {$pad_inner + $slot * $pad_pitch}]
    set centre [expr {$low + $pad_width_um / 2}]
    set notch_edge [expr {$side eq "north" ? $notch_x : $notch_y}]
    if {$side in {north east} && $centre > $notch_edge && $entry ni {IOVDD IOVSS}} {
      lappend pad_misses "$side slot $slot ($entry) faces the notch"
    }
    set found {}
    foreach inst [$block getInsts] {
      if {![string match PAD* [[$inst getMaster] getType]] || [[$inst getMaster] getName] eq $pad_bond_master} {
        continue
      }
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      switch $side {
        south { set hit [expr {$y1 <= $pad_inner + 0.01 && abs($x0 - $low) < 0.01 && $x1 - $x0 > 1}] }
        north { set hit [expr {$y0 >= $die_side - $pad_inner - 0.01 && abs($x0 - $low) < 0.01 && $x1 - $x0 > 1}] }
        west  { set hit [expr {$x1 <= $pad_inner + 0.01 && abs($y0 - $low) < 0.01 && $y1 - $y0 > 1}] }
        east  { set hit [expr {$x0 >= $die_side - $pad_inner - 0.01 && abs($y0 - $low) < 0.01 && $y1 - $y0 > 1}] }
      }
      if {$hit} {
        set found $inst
      }
    }
    if {$found eq {}} {
      lappend pad_misses "$side slot $slot ($entry) empty"
      continue
    }
    set master [[$found getMaster] getName]
    if {[dict exists $supply_kind $master]} {
      set kind [dict get $supply_kind $master]
      if {$kind ne $entry} {
        lappend pad_misses "$side slot $slot holds $kind, not $entry"
      }
      set before [lindex $slots [expr {$slot - 1}]]
      set after [lindex $slots [expr {$slot + 1}]]
      if {$pad_pitch <= $pad_width_um && (($slot > 0 && $before ne "-") || ($after ne "" && $after ne "-"))} {
        lappend pad_misses "$side slot $slot: supply pad abuts another pad"
      }
    } else {
      set pad_net [[$block findBTerm $entry] getNet]
      set on_pad 0
      foreach iterm [$pad_net getITerms] {
        if {[$iterm getInst] eq $found} {
          set on_pad 1
        }
      }
      if {!$on_pad} {
        lappend pad_misses "$side slot $slot does not hold the pad of $entry"
      }
    }
  }
}
# The ring is closed: pads and fillers cover each side between the corners
set ring_depth [expr {$seal_ring_um + $bond_pad_um}]
foreach side {south north west east} {
  set covered 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match PAD* [$master getType]] || [$master getName] in [list $pad_bond_master $pad_corner_master]} {
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    switch $side {
      south { set hit [expr {$y0 < $ring_depth + 1 && $y0 > $ring_depth - 1}]; set length [expr {$x1 - $x0}] }
      north { set hit [expr {$y1 > $die_side - $ring_depth - 1 && $y1 < $die_side - $ring_depth + 1}]; set length [expr {$x1 - $x0}] }
      west  { set hit [expr {$x0 < $ring_depth + 1 && $x0 > $ring_depth - 1}]; set length [expr {$y1 - $y0}] }
      east  { set hit [expr {$x1 > $die_side - $ring_depth - 1 && $x1 < $die_side - $ring_depth + 1}]; set length [expr {$y1 - $y0}] }
    }
    if {$hit && $length < $pad_depth_um - 1} {
      set covered [expr {$covered + $length}]
    }
  }
  set side_length [expr {$die_side - 2 * $pad_inner}]
  if {abs($covered - $side_length) > 0.01} {
    lappend pad_misses [format "%s side covered %.1f of %.1f um" $side $covered $side_length]
  }
}

set north_signals {}
foreach entry $pads_north {
  if {$entry ni {- VDD VSS IOVDD IOVSS}} {
    lappend north_signals $entry
  }
}
if {[lindex $north_signals end] ne "line_clk"} {
  lappend pad_misses "line_clk is not the north pad nearest the notch"
}
set counts [dict create]
foreach side {south west north east} {
  foreach entry [set pads_$side] {
    dict incr counts $entry
  }
}
foreach kind {VDD VSS IOVDD IOVSS} {
  if {[dict get $counts $kind] != 5} {
    lappend pad_misses "[dict get $counts $kind] $kind pads, not 5"
  }
}
verdict pad_sides [expr {[llength $pad_misses] == 0}] "[llength $pad_misses] misses [lrange $pad_misses 0 4]"

# ----------------------------------------------------------------------------
# Macros: inside the L, orientation, pin channels and halos
# ----------------------------------------------------------------------------
set macro_misses {}
set core [list $core_x0 $core_y0 $core_x1 $core_y1]
foreach inst $macros {
  set rect [box_um [$inst getBBox]]
  lassign $rect x0 y0 x1 y1
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    lappend macro_misses "[$inst getName] in $orient"
  }
  if {$x0 < $core_x0 - 0.01 || $y0 < $core_y0 - 0.01 || $x1 > $core_x1 + 0.01 || $y1 > $core_y1 + 0.01 ||
      [overlaps $rect $notch_core]} {
    lappend macro_misses "[$inst getName] outside the L"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_misses "[$inst getName] not fixed"
  }
  # Pin edge: bottom in R0, top in MX; it needs a channel, the others a halo
  set pin_side [expr {$orient eq "R0" ? "south" : "north"}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    set gap_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
    set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
    if {$gap_x >= $macro_halo - 0.01 || $gap_y >= $macro_halo - 0.01} {
      if {$gap_x < 0 && (($pin_side eq "south" && $oy1 <= $y0) || ($pin_side eq "north" && $oy0 >= $y1)) &&
          $gap_y < $pin_channel - 0.01} {
        lappend macro_misses [format "%s pin channel %.1f um to %s" [$inst getName] $gap_y [$other getName]]
      }
      continue
    }
    lappend macro_misses [format "%s within %.1f um of %s" [$inst getName] [expr {max($gap_x, $gap_y)}] [$other getName]]
  }
  if {$pin_side eq "south" && $y0 - $core_y0 < $pin_channel - 0.01} {
    lappend macro_misses "[$inst getName] pins face the core edge"
  }
  if {$pin_side eq "north" && $core_y1 - $y1 < $pin_channel - 0.01} {
    lappend macro_misses "[$inst getName] pins face the core edge"
  }
}
# Halo: no cell within the halo of an edge without pins once cells are legal;
# before that, a placement blockage must cover the halo
set halo_hits 0
set legal [expr {$stage eq "detail_place"}]
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set below [expr {[$inst getOrient] eq "R0" ? $pin_clearance : $macro_halo}]
  set above [expr {[$inst getOrient] eq "R0" ? $macro_halo : $pin_clearance}]
  set zone [list [expr {$x0 - $macro_halo}] [expr {$y0 - $below}] [expr {$x1 + $macro_halo}] [expr {$y1 + $above}]]
  if {$legal} {
    set inner [list [expr {[lindex $zone 0] + 0.01}] [expr {[lindex $zone 1] + 0.01}] \
                    [expr {[lindex $zone 2] - 0.01}] [expr {[lindex $zone 3] - 0.01}]]
    foreach cell $cells {
      if {[$cell isPlaced] && [overlaps [box_um [$cell getBBox]] $inner]} {
        incr halo_hits
      }
    }
  } else {
    set covered 0
    foreach blockage [$block getBlockages] {
      lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
      lassign $zone zx0 zy0 zx1 zy1
      if {$bx0 <= $zx0 + 0.01 && $by0 <= $zy0 + 0.01 && $bx1 >= $zx1 - 0.01 && $by1 >= $zy1 - 0.01} {
        set covered 1
      }
    }
    if {!$covered} {
      incr halo_hits
    }
  }
}
verdict macros [expr {[llength $macro_misses] == 0 && [llength $macros] == 14}] \
  "[llength $macros] macros, [llength $macro_misses] misses [lrange $macro_misses 0 3]"
if {$legal} {
  verdict macro_halos [expr {$halo_hits == 0}] "$halo_hits cells inside a halo"
} else {
  verdict macro_halos [expr {$halo_hits == 0}] "$halo_hits halos without a placement blockage (cells not yet legal)"
}

# ----------------------------------------------------------------------------
# Supplies: every supply pin of a cell or macro on VDD or VSS
# ----------------------------------------------------------------------------
set loose {}
foreach inst [concat $cells $macros] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict supplies [expr {[llength $loose] == 0}] "[llength $loose] supply pins off VDD and VSS [lrange $loose 0 3]"

# ----------------------------------------------------------------------------
# Layers: signals on Metal1 to Metal5, supply on the grid layers
# ----------------------------------------------------------------------------
set layer_misses {}
if {$routing_layers ne "Metal2-Metal5"} {
  lappend layer_misses "signal layers $routing_layers"
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ni {Metal1 Metal5 TopMetal1 TopMetal2}} {
        lappend layer_misses "[$net getName] on $layer"
      }
      if {!$supply} {
        lappend layer_misses "special signal wire [$net getName] on $layer"
      }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] ne "END_DECODE"} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getName] in {TopMetal1 TopMetal2}} {
        lappend layer_misses "[$net getName] routed on [$layer getName]"
        break
      }
    }
  }
}
verdict layers [expr {[llength [lsort -unique $layer_misses]] == 0}] "[lrange [lsort -unique $layer_misses] 0 4]"

# ----------------------------------------------------------------------------
# Scan: eight chains, two a group, balanced, traced through the netlist
# ----------------------------------------------------------------------------
set scan_misses {}
set description $flow_dir/scan/chains.txt
if {![file exists $description]} {
  lappend scan_misses "no scan description"
  set chains {}
} else {
  set chains {}
  set handle [open $description]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {[regexp {^chain (\d+) group (\d+) scan_in (\S+) scan_out (\S+) length (\d+)} $line -> chain group scan_in scan_out length]} {
      lappend chains [list $chain $group $scan_in $scan_out $length]
      set members($chain) {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      lappend members($chain) [string map {[ \\[ ] \\]} $name]
    } else {
      lappend scan_misses "unparsed line: $line"
    }
  }
  close $handle
}
# Nets that carry a signal unchanged through the buffers, delay cells and
# inverter pairs that repair inserts
proc buffered {net} {
  set reach [list [list $net 0]]
  for {set index 0} {$index < [llength $reach]} {incr index} {
    lassign [lindex $reach $index] current parity
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set next [list [[$inst findITerm X] getNet] $parity]
      } elseif {[string match sg13g2_inv_* $master]} {
        set next [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      } else {
        continue
      }
      if {[lindex $next 0] ne "NULL" && $next ni $reach} {
        lappend reach $next
      }
    }
  }
  set same {}
  foreach item $reach {
    if {[lindex $item 1] == 0} {
      lappend same [lindex $item 0]
    }
  }
  return $same
}

set scan_cells [dict values $scan_map]
set scan_total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_cells} {
    incr scan_total
  }
}
set share [expr {($scan_total + $scan_groups - 1) / $scan_groups}]
set group_gate_names [group_gates $block]
set per_group [lrepeat $scan_groups 0]
set spans [dict create]
set lengths {}
set seen [dict create]
foreach entry $chains {
  lassign $entry chain group scan_in scan_out length
  set names $members($chain)
  lappend lengths [llength $names]
  lset per_group $group [expr {[lindex $per_group $group] + [llength $names]}]
  if {[llength $names] != $length} {
    lappend scan_misses "chain $chain lists [llength $names] flops, not $length"
  }
  # Follow the wiring from the scan-in pad
  set net [pad_core_net $block $scan_in]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend scan_misses "chain $chain: no flop $name"
      break
    }
    if {[[$inst findITerm SCD] getNet] ni [buffered $net]} {
      lappend scan_misses "chain $chain broken before $name"
      break
    }
    if {[clock_group $block [[$inst findITerm CLK] getNet]] != $group} {
      lappend scan_misses "chain $chain: $name not clocked by group $group"
    }
    dict incr seen $name
    lassign [box_um [$inst getBBox]] x0 y0
    if {![dict exists $spans $group]} {
      dict set spans $group [list $x0 $y0 $x0 $y0]
    }
    lassign [dict get $spans $group] sx0 sy0 sx1 sy1
    dict set spans $group [list [expr {min($sx0, $x0)}] [expr {min($sy0, $y0)}] [expr {max($sx1, $x0)}] [expr {max($sy1, $y0)}]]
    set net [[$inst findITerm Q] getNet]
  }
  set reaches_pad 0
  foreach reached [buffered $net] {
    foreach iterm [$reached getITerms] {
      set mux [$iterm getInst]
      if {[string match sg13g2_mux2* [[$mux getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1" &&
          [pad_core_net $block $scan_out] in [buffered [[$mux findITerm X] getNet]]} {
        set reaches_pad 1
      }
    }
  }
  if {!$reaches_pad} {
    lappend scan_misses "chain $chain does not reach $scan_out"
  }
  foreach pattern $sync_first_stage {
    if {[string match $pattern [lindex $names end]]} {
      lappend scan_misses "chain $chain ends on a synchronizer's first stage"
    }
  }
}
if {[llength $chains] != $scan_groups * $chains_per_group} {
  lappend scan_misses "[llength $chains] chains"
}
if {[dict size $seen] != $scan_total} {
  lappend scan_misses "[dict size $seen] of $scan_total scan flops in chains"
}
for {set group 0} {$group < $scan_groups} {incr group} {
  if {[lindex $per_group $group] > $share} {
    lappend scan_misses "group $group holds [lindex $per_group $group], over $share"
  }
}
# Each group spans the core, so that shift current spreads over the grid
dict for {group span} $spans {
  lassign $span sx0 sy0 sx1 sy1
  if {$sx1 - $sx0 < 0.8 * ($core_x1 - $core_x0) || $sy1 - $sy0 < 0.8 * ($core_y1 - $core_y0)} {
    lappend scan_misses [format "group %d spans only %.0f x %.0f um" $group [expr {$sx1 - $sx0}] [expr {$sy1 - $sy0}]]
  }
}
set spread 1.0
if {[llength $lengths] > 0} {
  set spread [expr {double([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::max {*}$lengths]}]
}
if {$spread > 0.10} {
  lappend scan_misses [format "chains differ by %.1f%%" [expr {100 * $spread}]]
}
verdict scan [expr {[llength $scan_misses] == 0}] \
  [format "%d chains, groups %s of share %d, spread %.1f%% %s" [llength $chains] $per_group $share \
    [expr {100 * $spread}] [lrange $scan_misses 0 3]]

# ----------------------------------------------------------------------------
# Test enables of the clock gates
# ----------------------------------------------------------------------------
# Every functional gate is open in shift and capture, so its test enable is
# test_mode. The group gates keep theirs low, because they make the stagger.
# A tie cell, behind any buffers and inverters that repair put on its net
proc tied_low {net} {
  set inverted 0
  while {$net ne "NULL" && [set driver [net_driver $net]] ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_tielo* $master]} {
      return [expr {!$inverted}]
    }
    if {[string match sg13g2_tiehi* $master]} {
      return $inverted
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set test_mode_nets [buffered [pad_core_net $block $test_mode_port]]
set gate_misses {}
set functional_gates 0
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SCE]
  if {[[$inst getMaster] getName] ni $clock_gate_cells || $test_enable eq "NULL"} {
    continue
  }
  set net [$test_enable getNet]
  if {[$inst getName] in $group_gate_names} {
    if {![tied_low $net]} {
      lappend gate_misses "group gate [$inst getName] test enable not tied low"
    }
  } else {
    incr functional_gates
    if {$net eq "NULL" || $net ni $test_mode_nets} {
      lappend gate_misses "[$inst getName] test enable not on test_mode"
    }
  }
}
verdict clock_gates [expr {[llength $gate_misses] == 0}] \
  "$functional_gates functional gates, [llength $gate_misses] misses [lrange $gate_misses 0 3]"

if {$misses > 0} {
  puts "FAIL: $misses checks missed"
  exit 1
}
puts "PASS: all checks met"
