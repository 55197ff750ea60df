# ============================================================================
# hold_repair.tcl : hold repair on global routes at both corners
# ============================================================================
set both_corners 1
source [file join [file dirname [info script]] common.tcl]
open_stage $flow_dir/global_route/vcat_chip.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# The incremental session needs the router's grid in memory, so the routes
# are made again first. With the same settings they come out as in the
# stage before.
global_route -allow_congestion
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Hold at both corners
# ----------------------------------------------------------------------------
proc hold_cells {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc cell_area {block insts} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# Legalization and the new routes take back part of the margin, so a second
# round restores it on the routes of the first.
set hold_before [llength [hold_cells $block]]
foreach round {1 2} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Slack and hold buffer area
# ----------------------------------------------------------------------------
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/hold_repair.txt w]
foreach corner {slow fast} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
    puts $report [format "%-4s %-4s worst slack %8.3f ns  %s" $corner $delay \
      [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
  }
}

# Hold buffers against all standard cells (pads, macros and fillers aside)
set standard {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    lappend standard $inst
  }
}
set hold [hold_cells $block]
set hold_area [cell_area $block $hold]
set standard_area [cell_area $block $standard]
puts $report [format "hold buffers     %d (%d added here)" [llength $hold] [expr {[llength $hold] - $hold_before}]]
puts $report [format "hold area        %.0f um2 of %.0f um2, %.2f %%" $hold_area $standard_area \
  [expr {100.0 * $hold_area / $standard_area}]]
close $report
puts [read [open $flow_dir/reports/hold_repair.txt]]
report_tns -digits 3

save_stage hold_repair
