# ============================================================================
# check_shift_groups.tcl : flops clocked by each shift edge
# ============================================================================
# Exits non-zero on a miss. CHECK_DB names another placed database.
source [file join [file dirname [info script]] .. flow common.tcl]
set database $flow_dir/detail_place/vcat_chip.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]

set scan_cells      [dict values $scan_map]
set flop_patterns   {sg13g2_df* sg13g2_sdf* sg13g2_dlh* sg13g2_dll*}
set follow_patterns {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Forward trace from each group gate, as the clock runs in shift mode
# ----------------------------------------------------------------------------
# The test clock muxes select A1 in the test modes, so a clock reaching A0
# is not followed. A clock that reaches any other logic is reported.
set group_gate_names [group_gates $block]
set owner [dict create]
set misses {}
set counts {}
foreach gate_name $group_gate_names {
  set scan 0
  set other 0
  set macros 0
  set visited [dict create]
  set queue [list [[[$block findInst $gate_name] findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set name   [$inst getName]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$master in $scan_cells} {
        incr scan
      } elseif {[matches $master $flop_patterns]} {
        incr other
      } elseif {[string match BLOCK [[$inst getMaster] getType]]} {
        incr macros
        continue
      } elseif {[matches $master $follow_patterns] || $master in $clock_gate_cells ||
                ([string match sg13g2_mux2_* $master] && $pin eq "A1")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
        continue
      } elseif {[string match sg13g2_mux2_* $master]} {
        continue
      } else {
        lappend misses "clock of $gate_name reaches $master $name/$pin"
        continue
      }
      if {[dict exists $owner $name]} {
        lappend misses "$name is clocked by [dict get $owner $name] and $gate_name"
      }
      dict set owner $name $gate_name
    }
  }
  lappend counts [list $gate_name $scan $other $macros]
}

# ----------------------------------------------------------------------------
# Every scan flop behind exactly one gate, at most a quarter on each
# ----------------------------------------------------------------------------
set total 0
set loose {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells} {
    continue
  }
  incr total
  if {![dict exists $owner [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose] > 0} {
  lappend misses "[llength $loose] scan flops behind no group gate: [lrange $loose 0 4]"
}
set quarter [expr {($total + 3) / 4}]

# Flops on the pad clock itself run on every shift edge
set every_edge 0
foreach iterm [[pad_core_net $block core_clk] getITerms] {
  if {[$iterm isInputSignal] && [matches [[[$iterm getInst] getMaster] getName] $flop_patterns]} {
    incr every_edge
  }
}

puts [format "%-44s %10s %12s %8s" "Group gate" "Scan flops" "Other flops" "Macros"]
foreach entry $counts {
  lassign $entry gate_name scan other macros
  puts [format "%-44s %10d %12d %8d" [string map {\\ {}} $gate_name] $scan $other $macros]
  if {$scan > $quarter} {
    lappend misses "$gate_name clocks $scan scan flops, over $quarter"
  }
  if {$scan == 0} {
    lappend misses "$gate_name clocks no scan flop"
  }
}
puts "scan flops $total, a quarter rounded up $quarter, flops on every pad edge $every_edge"

if {[llength $misses] > 0} {
  foreach miss [lrange $misses 0 9] {
    puts "miss: $miss"
  }
  puts "check shift_groups: FAIL [llength $misses] misses"
  exit 1
}
puts "check shift_groups: PASS"
