# ============================================================================
# handoff_views.tcl : abstract, constraints and pad map of the chip
# ============================================================================
source [file join [file dirname [info script]] .. flow settings.tcl]

set flow_dir $::env(FLOW_DIR)
set out_dir  $::env(HANDOFF_DIR)
set sdc_dir  [file normalize [file join [file dirname [info script]] .. constraints]]

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $flow_dir/eco/vcat_chip.odb
set_thread_count $threads
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $out_dir/lef $out_dir/sdc

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $out_dir/lef/vcat_chip.lef

# ----------------------------------------------------------------------------
# Constraints of each mode, as sign-off times them
# ----------------------------------------------------------------------------
# Sign-off reads the committed files with every clock propagated. The files
# written here hold the same constraints resolved on the final netlist, so
# the loops that find pins by query are replaced by the pins they found.
foreach {mode file} $timing_modes {
  read_sdc -mode $mode [file join $sdc_dir $file]
  set_mode $mode
  set_propagated_clock [all_clocks]
  write_sdc -mode $mode -digits 4 $out_dir/sdc/vcat_$mode.sdc
}

# ----------------------------------------------------------------------------
# Pad map with bond pad centres
# ----------------------------------------------------------------------------
# Every pad cell has its bond pad IO_BOND_<pad> outside it. The pad's name
# on the board is its port, or its supply net for a supply pad.
proc centre {box dbu} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set die [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
set supply_nets [dict create]
dict for {net master} $supply_masters {
  dict set supply_nets $master $net
}
set rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set name [$inst getName]
  set bond [$block findInst IO_BOND_$name]
  if {$bond eq "NULL"} {
    error "pad $name has no bond pad"
  }
  set pad_net ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[dict exists $supply_nets $master] && [$net getName] eq [dict get $supply_nets $master]} {
      set pad_net [$net getName]
    } elseif {[[$iterm getMTerm] getName] eq "pad"} {
      set pad_net [$net getName]
    }
  }
  if {$pad_net eq ""} {
    error "pad $name has no port or supply net"
  }
  lassign [centre [$inst getBBox] $dbu] pad_x pad_y
  lassign [centre [$bond getBBox] $dbu] bond_x bond_y

  # Side from the nearest die edge
  set distances [list south $bond_y north [expr {$die_y - $bond_y}] west $bond_x east [expr {$die_x - $bond_x}]]
  set side south
  dict for {edge distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $edge
    }
  }
  set along [expr {$side in {south north} ? $bond_x : $bond_y}]
  lappend rows [list $side $along [string map {\\ {}} $pad_net] $master $pad_x $pad_y $bond_x $bond_y]
}

set order {west 0 north 1 east 2 south 3}
set rows [lsort -command {apply {{a b} {
  set side_a [dict get $::order [lindex $a 0]]
  set side_b [dict get $::order [lindex $b 0]]
  if {$side_a != $side_b} {
    return [expr {$side_a - $side_b}]
  }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : 1}]
}}} $rows]

file mkdir $out_dir/logs
set stream [open $out_dir/logs/pads_placed.csv w]
puts $stream "# Written by scripts/handoff_views.tcl from the final database"
puts $stream "side,pad,cell,pad_x_um,pad_y_um,bond_x_um,bond_y_um"
foreach row $rows {
  lassign $row side along net master pad_x pad_y bond_x bond_y
  puts $stream [format "%s,%s,%s,%.2f,%.2f,%.2f,%.2f" $side $net $master $pad_x $pad_y $bond_x $bond_y]
}
close $stream
puts "handoff_views: [llength $rows] pads, die [format %.0f $die_x] x [format %.0f $die_y] um"
