# ============================================================================
# global_route.tcl : global route after the clock tree
# ============================================================================
set both_corners 1
source [file join [file dirname [info script]] common.tcl]
open_stage $flow_dir/cts_repair/vcat_chip.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal $routing_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

file mkdir $flow_dir/reports
global_route -congestion_report_file $flow_dir/reports/congestion_route.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
set report [open $flow_dir/reports/route_timing.txt w]
foreach corner {slow fast} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
    puts $report [format "%-4s %-4s worst slack %8.3f ns  %s" $corner $delay \
      [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
  }
}
close $report
puts [read [open $flow_dir/reports/route_timing.txt]]
save_stage global_route
