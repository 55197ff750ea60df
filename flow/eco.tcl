# ============================================================================
# eco.tcl : timing repair of the routed design in every mode
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
foreach lib $fast_libs {
  read_liberty $lib
}
read_db $flow_dir/detail_route/vcat_chip.odb
source $rc_script
set_thread_count $threads
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------
# Each mode has its own constraints and a scene at each corner, so that a
# repair in one mode is checked against the others. The routed flow times
# only the functional mode, in which the test clocks do not exist.
set sdc_dir [file dirname $sdc_file]
foreach {mode file} $timing_modes {
  read_sdc -mode $mode [file join $sdc_dir $file]
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
foreach {mode file} $timing_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# The test_mode and scan enable nets are constant in every mode, so the
# timer gives them no slew there. Slew and load limits are therefore also
# judged in a scene with the board conditions alone, which has no paths.
read_sdc -mode limits [file join $sdc_dir $limits_sdc]
define_scene limits_slow -mode limits -liberty $slow_libs

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
lassign [split $routing_layers -] route_bottom route_top
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# The kit's rules file holds one RC model, scaled for each corner
proc extract {} {
  restore_cut_resistance
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::flow_dir/eco/vcat_chip.spef
  foreach {corner scale} $::rc_corner_scale {
    set spef $::flow_dir/eco/vcat_chip_$corner.spef
    scale_spef $::flow_dir/eco/vcat_chip.spef $spef $scale
    foreach {mode file} $::timing_modes {
      read_spef -corner ${mode}_$corner $spef
    }
  }
  read_spef -corner limits_slow $::flow_dir/eco/vcat_chip_slow.spef
}

proc worst_slack {scene delay} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return [list 1e30 {}]
  }
  return [list [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
}

proc failing_ends {scene delay} {
  set pins {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    lappend pins [get_full_name [$path pin]]
  }
  return $pins
}

# Worst slack and failing endpoints per mode, corner and check. Returns the
# table, the worst setup and hold slack over all scenes, and the failing ends.
proc slack_table {title} {
  set lines [list $title]
  set worst [dict create max 1e30 min 1e30]
  set failing {}
  foreach {mode file} $::timing_modes {
    foreach corner {slow fast} {
      foreach delay {max min} {
        lassign [worst_slack ${mode}_$corner $delay] slack pin
        set ends [failing_ends ${mode}_$corner $delay]
        lappend lines [format "%-7s %-4s %-4s worst slack %8.3f ns  failing %6d  %s" \
          $mode $corner $delay $slack [llength $ends] $pin]
        if {$slack < [dict get $worst $delay]} {
          dict set worst $delay $slack
        }
        foreach end $ends {
          lappend failing ${mode}_$corner/$delay/$end
        }
      }
    }
  }
  puts [join $lines \n]
  return [list [join $lines \n] [dict get $worst max] [dict get $worst min] $failing]
}

# ----------------------------------------------------------------------------
# Slack as routed
# ----------------------------------------------------------------------------
file mkdir $flow_dir/eco $flow_dir/reports
extract
lassign [slack_table "as routed"] routed_table worst_setup worst_hold failing
set limits_routed [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Placement, master and nets of every instance, to find what a round changed
proc instance_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

proc signal_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return NULL
  }
  return $net
}

# The incremental session needs the router's grid in memory, so the global
# routes are made again first. Detailed wires are kept.
remove_fillers
global_route -allow_congestion

set hold_before [llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
# The first round repairs every mode to the margins. Another round follows
# only where the new wires made an endpoint fail that passed before, since
# the repair has already done what it can at the others.
set round 0
set new_misses 1
while {$round < $eco_rounds && $new_misses > 0
       && ($worst_setup < ($round == 0 ? $eco_setup_margin : 0.0)
           || $worst_hold < ($round == 0 ? $hold_margin : 0.0)
           || ($round == 0 && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0))} {
  incr round
  puts [format "ECO round %d: worst setup %.3f ns, worst hold %.3f ns" $round $worst_setup $worst_hold]
  set before [instance_state $block]

  # Setup repair goes first, because the buffers that it adds can break
  # slew and load limits
  global_route -start_incremental
  if {$worst_setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
  }
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_area_limit

  # Unchanged cells are locked, so that only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[lrange [dict get $before $name] 0 2] eq $now} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets of new, removed, resized, moved or reconnected instances lose their wires
  set touched [dict create]
  set after [instance_state $block]
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    foreach net [lindex $state 3] {
      dict set touched $net 1
    }
    if {[dict exists $before $name]} {
      foreach net [lindex [dict get $before $name] 3] {
        dict set touched $net 1
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      foreach net [lindex $state 3] {
        dict set touched $net 1
      }
    }
  }
  set rerouted 0
  foreach name [dict keys $touched] {
    set net [signal_net $block $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "ECO round $round: [expr {[dict size $after] - [dict size $before]}] cells added, $rerouted nets to route again"

  global_route -end_incremental -allow_congestion
  detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
    -droute_time_limit $route_time_limit -output_drc $flow_dir/reports/eco_drc.rpt -verbose 1

  # Rerouted nets can break the antenna rules again
  set antennas [check_antennas -report_file $flow_dir/reports/eco_antenna.rpt]
  if {$antennas > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    check_placement -verbose
    detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
      -droute_time_limit $route_time_limit -output_drc $flow_dir/reports/eco_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $flow_dir/reports/eco_antenna.rpt]
  }

  extract
  set failing_before $failing
  lassign [slack_table "after round $round"] round_table worst_setup worst_hold failing
  set new_misses 0
  foreach end $failing {
    if {$end ni $failing_before} {
      incr new_misses
    }
  }
}

# ----------------------------------------------------------------------------
# Fillers and checks
# ----------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $flow_dir/reports/eco_antenna.rpt]
drt::check_drc -output_file $flow_dir/reports/eco_drc.rpt
set violations [regexp -all {violation type:} [read [open $flow_dir/reports/eco_drc.rpt]]]

# ----------------------------------------------------------------------------
# Slack per mode and corner, and hold buffers
# ----------------------------------------------------------------------------
extract
lassign [slack_table "after the ECO"] final_table worst_setup worst_hold failing

set dbu [$block getDbUnitsPerMicron]
set logic_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master getName] in $filler_cells} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set logic_area [expr {$logic_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_share [expr {100.0 * $hold_area / $logic_area}]

set report [open $flow_dir/reports/eco_timing.txt w]
puts $report $routed_table
puts $report ""
puts $report $final_table
puts $report ""
puts $report [format "rounds           %d" $round]
puts $report [format "slew limit       %d pins over as routed, %d after" [lindex $limits_routed 0] \
  [sta::max_slew_violation_count]]
puts $report [format "load limit       %d pins over as routed, %d after" [lindex $limits_routed 1] \
  [sta::max_capacitance_violation_count]]
puts $report [format "hold buffers     %d (%d added here), %.0f um2, %.2f %% of cell area (limit %.1f %%)" \
  $hold_count [expr {$hold_count - $hold_before}] $hold_area $hold_share $hold_area_limit]
puts $report [format "route violations %d" $violations]
puts $report [format "antenna nets     %d" $antennas]
close $report
puts [read [open $flow_dir/reports/eco_timing.txt]]

foreach {mode file} $timing_modes {
  foreach {corner delay} {slow max fast min} {
    report_checks -path_delay $delay -scenes ${mode}_$corner -group_path_count 3 -digits 3 \
      > $flow_dir/reports/eco_${mode}_${corner}_$delay.txt
  }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
save_stage eco
write_def $flow_dir/eco/vcat_chip.def
write_verilog $flow_dir/eco/vcat_chip.v

if {$hold_share >= $hold_area_limit} {
  error [format "hold buffers take %.2f %% of cell area, limit %.1f %%" $hold_share $hold_area_limit]
}
