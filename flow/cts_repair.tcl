# ============================================================================
# cts_repair.tcl : timing repair after the tree at both corners
# ============================================================================
set both_corners 1
source [file join [file dirname [info script]] common.tcl]
open_stage $flow_dir/cts/vcat_chip.odb
set_propagated_clock [all_clocks]

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Slack at each corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/cts_timing.txt w]
foreach corner {slow fast} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
    puts $report [format "%-4s %-4s worst slack %8.3f ns  %s" $corner $delay \
      [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
  }
}
close $report
puts [read [open $flow_dir/reports/cts_timing.txt]]
report_tns -digits 3

save_stage cts_repair
write_def $flow_dir/cts_repair/vcat_chip.def
write_verilog $flow_dir/cts_repair/vcat_chip.v
