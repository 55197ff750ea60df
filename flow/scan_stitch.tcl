# ============================================================================
# scan_stitch.tcl : shift groups and chains by location
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
open_stage $flow_dir/global_place/vcat_chip.odb
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
source $flow_dir/floorplan/geometry.tcl
set scan_cells [dict values $scan_map]

set group_gate_names [group_gates $block]
set group_nets {}
foreach name $group_gate_names {
  lappend group_nets [[[$block findInst $name] findITerm GCLK] getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Position along a serpentine over bands of the tile height, so that a sorted
# list walks the core band by band, alternately east and west
proc serpentine {x y} {
  set tile [expr {round($::scan_tile_um * $::dbu)}]
  set row [expr {$y / $tile}]
  if {$row % 2} {
    set x [expr {10000000 - $x}]
  }
  return [expr {$row * 20000000 + $x}]
}

# ----------------------------------------------------------------------------
# Units on the group clocks: single flops, and functional clock gates with
# the flops behind them
# ----------------------------------------------------------------------------
set units {}
set moved_flops [dict create]
foreach net $group_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master in $scan_cells} {
      lappend units [list flop [$inst getName] [list [$inst getName]]]
      dict set moved_flops [$inst getName] 1
    } elseif {$master in $clock_gate_cells} {
      set members {}
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        set flop [$load getInst]
        if {[$load isInputSignal] && [[$flop getMaster] getName] in $scan_cells} {
          lappend members [$flop getName]
        }
      }
      lappend units [list gate [$inst getName] $members]
      foreach member $members {
        dict set moved_flops $member 1
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Split large gate clusters by location, with a clone of the gate for each part
# ----------------------------------------------------------------------------
set split_units {}
set clones 0
foreach unit $units {
  lassign $unit kind name members
  if {$kind ne "gate" || [llength $members] <= $gate_cluster_max} {
    lappend split_units $unit
    continue
  }
  set ordered {}
  foreach member $members {
    lappend ordered [list [serpentine {*}[centre [$block findInst $member]]] $member]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set gate [$block findInst $name]
  set parts [expr {([llength $ordered] + $gate_cluster_max - 1) / $gate_cluster_max}]
  set size [expr {([llength $ordered] + $parts - 1) / $parts}]
  for {set part 0} {$part < $parts} {incr part} {
    set chunk {}
    foreach item [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
      lappend chunk [lindex $item 1]
    }
    if {$part == 0} {
      lappend split_units [list gate $name $chunk]
      continue
    }
    set clone_name "${name}_clone_$part"
    set clone [odb::dbInst_create $block [$gate getMaster] $clone_name]
    foreach iterm [$gate getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm $pin] connect [$iterm getNet]
      }
    }
    set clock_net [odb::dbNet_create $block "${clone_name}_gclk"]
    [$clone findITerm GCLK] connect $clock_net
    foreach member $chunk {
      set clock_pin [[$block findInst $member] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $clock_net
    }
    lassign [centre [$block findInst [lindex $chunk 0]]] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend split_units [list gate $clone_name $chunk]
    incr clones
  }
}

# ----------------------------------------------------------------------------
# Flops that stay in their group: the test clock muxes put the LINE and SPI
# domains on group 0
# ----------------------------------------------------------------------------
set fixed_count [lrepeat $scan_groups 0]
set fixed_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells || [dict exists $moved_flops [$inst getName]]} {
    continue
  }
  set group [clock_group $block [[$inst findITerm CLK] getNet]]
  if {$group < 0} {
    error "scan flop [$inst getName] is on no shift group"
  }
  lset fixed_count $group [expr {[lindex $fixed_count $group] + 1}]
  lappend fixed_flops [list [$inst getName] $group]
}

# ----------------------------------------------------------------------------
# Groups: walk the units along the serpentine and give each to the group
# furthest behind its share, so that every group spans the core
# ----------------------------------------------------------------------------
set movable 0
foreach unit $split_units {
  incr movable [llength [lindex $unit 2]]
}
set total [expr {$movable + [llength $fixed_flops]}]
set share [expr {($total + $scan_groups - 1) / $scan_groups}]
set quota {}
for {set group 0} {$group < $scan_groups} {incr group} {
  set room [expr {$share - [lindex $fixed_count $group]}]
  if {$room < 0} {
    error "group $group holds [lindex $fixed_count $group] fixed flops, over its share of $share"
  }
  lappend quota $room
}

set walk {}
foreach unit $split_units {
  lassign $unit kind name members
  set xs 0
  set ys 0
  foreach member $members {
    lassign [centre [$block findInst $member]] x y
    incr xs $x
    incr ys $y
  }
  set count [llength $members]
  if {$count == 0} {
    continue
  }
  lappend walk [list [serpentine [expr {$xs / $count}] [expr {$ys / $count}]] $unit]
}
set walk [lsort -integer -index 0 $walk]

# Gate clusters go first, while every group still has room for them; single
# flops then fill each group exactly up to its share.
set given [lrepeat $scan_groups 0]
set group_of [dict create]
foreach pass {clusters singles} {
  foreach item $walk {
    lassign [lindex $item 1] kind name members
    set size [llength $members]
    if {($pass eq "clusters") != ($size > 1)} {
      continue
    }
    set best -1
    set best_need -1e9
    for {set group 0} {$group < $scan_groups} {incr group} {
      set room [lindex $quota $group]
      if {[lindex $given $group] + $size > $room} {
        continue
      }
      set need [expr {1.0 - double([lindex $given $group]) / $room}]
      if {$need > $best_need} {
        set best $group
        set best_need $need
      }
    }
    if {$best < 0} {
      error "no shift group has room for the $size flops of $name"
    }
    set clock_pin [[$block findInst $name] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [lindex $group_nets $best]
    lset given $best [expr {[lindex $given $best] + $size}]
    foreach member $members {
      dict set group_of $member $best
    }
  }
}
foreach item $fixed_flops {
  dict set group_of {*}$item
}

# ----------------------------------------------------------------------------
# Chains: each group's flops along the serpentine, cut into equal parts
# ----------------------------------------------------------------------------
set chains {}
for {set group 0} {$group < $scan_groups} {incr group} {
  set ordered {}
  dict for {name flop_group} $group_of {
    if {$flop_group == $group} {
      lappend ordered [list [serpentine {*}[centre [$block findInst $name]]] $name]
    }
  }
  set ordered [lsort -integer -index 0 $ordered]
  set length [expr {([llength $ordered] + $chains_per_group - 1) / $chains_per_group}]
  for {set part 0} {$part < $chains_per_group} {incr part} {
    set names {}
    foreach item [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]] {
      lappend names [lindex $item 1]
    }
    lappend chains [list $group $names]
  }
}

# Each chain runs in the direction that brings its ends nearer to its scan
# pads
proc pad_centre {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      return [centre $inst]
    }
  }
  error "no pad on port $port"
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] group names
  set scan_in [pad_centre $block [lindex $scan_in_ports $chain]]
  set scan_out [pad_centre $block [lindex $scan_out_ports $chain]]
  set first [centre [$block findInst [lindex $names 0]]]
  set last [centre [$block findInst [lindex $names end]]]
  if {[distance $scan_in $last] + [distance $first $scan_out] < [distance $scan_in $first] + [distance $last $scan_out]} {
    lset chains $chain [list $group [lreverse $names]]
  }
}

# Flops on an inverted clock shift half a cycle after the others, so they
# lead their chain; a falling-edge flop behind a rising-edge one would take
# the same bit twice.
proc clock_inverted {net} {
  set inverted 0
  while {[set driver [net_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {1 - $inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $inverted
}

set falling 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] group names
  set first {}
  set rest {}
  foreach name $names {
    if {[clock_inverted [[[$block findInst $name] findITerm CLK] getNet]]} {
      lappend first $name
    } else {
      lappend rest $name
    }
  }
  incr falling [llength $first]
  lset chains $chain [list $group [concat $first $rest]]
}

# A chain never ends on the first stage of a synchronizer: the last flop
# that is not one moves to the end.
proc is_sync_first {name} {
  foreach pattern $::sync_first_stage {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Wiring: scan inputs from the pads, flop to flop, and scan outputs muxed in
# front of the receive data pads
# ----------------------------------------------------------------------------
proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set test_mode_net [pad_core_net $block $test_mode_port]
set description {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] group names
  if {[is_sync_first [lindex $names end]]} {
    set position [expr {[llength $names] - 2}]
    while {$position >= 0 && [is_sync_first [lindex $names $position]]} {
      incr position -1
    }
    if {$position < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    set last [lindex $names $position]
    set names [linsert [lreplace $names $position $position] end $last]
  }

  set scan_in_net [pad_core_net $block [lindex $scan_in_ports $chain]]
  set previous $scan_in_net
  foreach name $names {
    set inst [$block findInst $name]
    set scan_pin [$inst findITerm SCD]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [output_net $block $inst]
  }

  set out_port [lindex $scan_out_ports $chain]
  set functional [pad_core_net $block $out_port]
  set pad_pin NULL
  foreach iterm [$functional getITerms] {
    if {[[$iterm getMTerm] getName] eq "c2p"} {
      set pad_pin $iterm
    }
  }
  set mux_name "scan_out_mux_$chain"
  set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] $mux_name]
  set pad_net [odb::dbNet_create $block "${mux_name}_out"]
  $pad_pin disconnect
  $pad_pin connect $pad_net
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $test_mode_net
  [$mux findITerm X] connect $pad_net
  set pad_box [[$pad_pin getInst] getBBox]
  $mux setLocation [expr {min(max([$pad_box xMin], round($core_x0 * $dbu)), round($core_x1 * $dbu))}] \
                   [expr {round($core_y0 * $dbu)}]
  $mux setPlacementStatus PLACED

  lappend description [list $chain $group [lindex $scan_in_ports $chain] $out_port $names]
}

# ----------------------------------------------------------------------------
# Scan description and summary
# ----------------------------------------------------------------------------
file mkdir $flow_dir/scan
set out [open $flow_dir/scan/chains.txt w]
puts $out "# Written by flow/scan_stitch.tcl: chain, group, scan-in port, scan-out port, length, then the flops"
puts $out "# from scan-in to scan-out by their instance names in the netlist"
foreach entry $description {
  lassign $entry chain group scan_in scan_out names
  puts $out "chain $chain group $group scan_in $scan_in scan_out $scan_out length [llength $names]"
  foreach name $names {
    puts $out "  [string map {\\ {}} $name]"
  }
}
close $out

set lengths {}
foreach entry $description {
  lappend lengths [llength [lindex $entry 4]]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set out [open $flow_dir/scan/summary.txt w]
puts $out "Scan chains, written by flow/scan_stitch.tcl"
puts $out ""
puts $out [format "%-6s %-6s %-12s %-12s %7s" Chain Group Scan-in Scan-out Length]
foreach entry $description {
  lassign $entry chain group scan_in scan_out names
  puts $out [format "%-6d %-6d %-12s %-12s %7d" $chain $group $scan_in $scan_out [llength $names]]
}
puts $out ""
puts $out [format "Scan flops %d, share a group %d, chains %d to %d (spread %.1f%%), gate clones %d, falling-edge flops %d" \
  $total $share $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $clones $falling]
close $out
puts [read [open $flow_dir/scan/summary.txt]]

global_connect
save_stage scan_stitch
