# ============================================================================
# report_route.tcl : routed timing and hold buffer area
# ============================================================================
set both_corners 1
source [file join [file dirname [info script]] common.tcl]
open_stage $flow_dir/detail_route/vcat_chip.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out_dir $flow_dir/reports
file mkdir $out_dir

# The kit's rules file holds one RC model, scaled for each corner
restore_cut_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/detail_route/vcat_chip.spef
foreach {corner scale} $rc_corner_scale {
  set spef $flow_dir/detail_route/vcat_chip_$corner.spef
  scale_spef $flow_dir/detail_route/vcat_chip.spef $spef $scale
  read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------
set report [open $out_dir/routed_timing.txt w]
foreach corner {slow fast} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
    set failing [llength [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
    puts $report [format "%-4s %-4s worst slack %8.3f ns  failing %6d  %s" $corner $delay \
      [expr {[$path slack] * 1e9}] $failing [get_full_name [$path pin]]]
  }
}
puts $report [format "setup TNS        %.3f ns" [sta::total_negative_slack -max]]
puts $report [format "hold TNS         %.3f ns" [sta::total_negative_slack -min]]

# ----------------------------------------------------------------------------
# Cell area and hold buffers
# ----------------------------------------------------------------------------
set dbu [$block getDbUnitsPerMicron]
set logic_area 0.0
set hold_area 0.0
set hold_count 0
set logic_count 0
set filler_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $filler_cells} {
    incr filler_count
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set logic_area [expr {$logic_area + $area}]
  incr logic_count
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts $report [format "cells            %d (%d fillers besides)" $logic_count $filler_count]
puts $report [format "cell area        %.0f um2" $logic_area]
set hold_share [expr {100.0 * $hold_area / $logic_area}]
puts $report [format "hold buffers     %d, %.0f um2, %.2f %% of cell area (limit %.1f %%)" $hold_count \
  $hold_area $hold_share $hold_area_limit]
close $report
puts [read [open $out_dir/routed_timing.txt]]

report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $out_dir/routed_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $out_dir/routed_hold_paths.txt

if {$hold_share >= $hold_area_limit} {
  error [format "hold buffers take %.2f %% of cell area, limit %.1f %%" $hold_share $hold_area_limit]
}

