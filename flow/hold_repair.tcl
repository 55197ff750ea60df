# ============================================================================
# hold_repair.tcl : hold repair on global routes in every mode
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
foreach lib $fast_libs {
  read_liberty $lib
}
read_db $flow_dir/global_route/vcat_chip.odb
source $rc_script
set_thread_count $threads
set block [ord::get_db_block]

# Each mode is timed at both corners. The test modes put the LINE and SPI
# flops on the core_clk pad, so their crossings and the scan ports have hold
# checks there that the functional mode does not.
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
# Hold in every mode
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
foreach {mode file} $timing_modes {
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes ${mode}_$corner -group_path_count 1 -sort_by_slack] 0]
      puts $report [format "%-7s %-4s %-4s worst slack %8.3f ns  %s" $mode $corner $delay \
        [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
    }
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
