# ============================================================================
# handoff_scan.tcl : scan chains traced in the final database
# ============================================================================
set flow_dir $::env(FLOW_DIR)
set out_dir  $::env(HANDOFF_DIR)
source [file join [file dirname [info script]] .. flow common.tcl]
read_db $flow_dir/eco/vcat_chip.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
set stitched {}
set stream [open $flow_dir/scan/chains.txt]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) group (\d+) scan_in (\S+) scan_out (\S+) length (\d+)$} $line -> chain group scan_in scan_out length]} {
    lappend stitched [list $chain $group $scan_in $scan_out $length {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    lset stitched end 5 [concat [lindex $stitched end 5] [list $name]]
  } elseif {![string match #* $line] && $line ne ""} {
    error "unparsed line in chains.txt: $line"
  }
}
close $stream
if {[llength $stitched] != $scan_groups * $chains_per_group} {
  error "chains.txt holds [llength $stitched] chains, not [expr {$scan_groups * $chains_per_group}]"
}

# ----------------------------------------------------------------------------
# Trace through the final netlist
# ----------------------------------------------------------------------------
# Repair may have put buffers, delay cells or inverter pairs on the scan
# paths, so each link is followed through them to the next scan data pin.
# An odd count of inverters would invert the pattern, and stops the trace.
set pass_cells {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*}

proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || [string match scan_out_mux_* [$inst getName]] && $pin eq "A1"} {
        lappend found [list $iterm $inversions]
        continue
      }
      foreach pattern $::pass_cells {
        if {[string match $pattern $master]} {
          set output NULL
          foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} {
              set output [$term getNet]
            }
          }
          if {$output ne "NULL"} {
            set step [expr {[string match sg13g2_inv_* $master] ? 1 : 0}]
            lappend pending [list $output [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  return $found
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

set traced {}
foreach entry $stitched {
  lassign $entry chain group scan_in scan_out length names
  set net [pad_core_net $block $scan_in]
  set order {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "chain $chain after [llength $order] flops: [llength $loads] scan loads, 1 expected"
    }
    lassign [lindex $loads 0] iterm inversions
    if {$inversions % 2} {
      error "chain $chain after [llength $order] flops: the scan path inverts"
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A1"} {
      break
    }
    lappend order [$inst getName]
    if {[llength $order] > $length} {
      error "chain $chain runs past its $length flops"
    }
    set net [[$inst findITerm Q] getNet]
  }

  # The mux must drive the chain's own scan-out pad
  if {[$inst getName] ne "scan_out_mux_$chain"} {
    error "chain $chain ends at [$inst getName], not at scan_out_mux_$chain"
  }
  set out_pad NULL
  foreach term [[[$block findBTerm $scan_out] getNet] getITerms] {
    if {[[$term getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$term getInst] getMaster] getName]]} {
      set out_pad [$term getInst]
    }
  }
  if {$out_pad eq "NULL" || [[$out_pad findITerm c2p] getNet] ne [[$inst findITerm X] getNet]} {
    error "scan_out_mux_$chain does not drive the pad of $scan_out"
  }

  if {[lmap name $order {plain $name}] ne $names} {
    error "chain $chain: traced order differs from chains.txt"
  }
  lappend traced [list $chain $group $scan_in $scan_out $order]
  puts [format "handoff_scan: chain %d group %d %s to %s, %d flops, order as stitched" $chain $group \
    $scan_in $scan_out [llength $order]]
}

# ----------------------------------------------------------------------------
# Plain table: the format of chains.txt
# ----------------------------------------------------------------------------
file mkdir $out_dir/scan
set stream [open $out_dir/scan/vcat_chip_scan.txt w]
puts $stream "# Written by scripts/handoff_scan.tcl from the final database: chain, shift group, scan-in pad,"
puts $stream "# scan-out pad, length, then the flops from scan-in to scan-out. Scan data enters each flop's SCD"
puts $stream "# pin and leaves on Q; scan enable is spi_mosi with test_mode high."
foreach entry $traced {
  lassign $entry chain group scan_in scan_out order
  puts $stream "chain $chain group $group scan_in $scan_in scan_out $scan_out length [llength $order]"
  foreach name $order {
    puts $stream "  [plain $name]"
  }
}
close $stream

# ----------------------------------------------------------------------------
# Scan DEF
# ----------------------------------------------------------------------------
# Chains of one shift group share a partition, since only they share a clock
set stream [open $out_dir/scan/vcat_chip_scan.def w]
puts $stream "VERSION 5.8 ;"
puts $stream "DIVIDERCHAR \"/\" ;"
puts $stream "BUSBITCHARS \"\[\]\" ;"
puts $stream "DESIGN vcat_chip ;"
puts $stream "UNITS DISTANCE MICRONS [$block getDbUnitsPerMicron] ;"
puts $stream ""
puts $stream "SCANCHAINS [llength $traced] ;"
foreach entry $traced {
  lassign $entry chain group scan_in scan_out order
  puts $stream "  - chain$chain"
  puts $stream "    + PARTITION group$group"
  puts $stream "    + COMMONSCANPINS ( IN SCD ) ( OUT Q )"
  puts $stream "    + START PIN $scan_in"
  puts $stream "    + ORDERED"
  foreach name $order {
    puts $stream "      $name"
  }
  puts $stream "    + STOP PIN $scan_out ;"
}
puts $stream "END SCANCHAINS"
puts $stream ""
puts $stream "END DESIGN"
close $stream
