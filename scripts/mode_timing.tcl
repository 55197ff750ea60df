# ============================================================================
# mode_timing.tcl : routed timing of one mode at one corner
# ============================================================================
source [file join [file dirname [info script]] corners.tcl]

set flow_dir $::env(FLOW_DIR)
set mode     $::env(MODE)
set out_dir  [file join $::env(MODE_REPORTS_DIR) $mode $corner]
set sdc_file [file normalize [file join [file dirname [info script]] .. constraints [dict get $timing_modes $mode]]]
file mkdir $out_dir

read_corner_libs
read_db $flow_dir/eco/vcat_chip.odb
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $corner_spef
set_thread_count $threads

# ----------------------------------------------------------------------------
# Worst slack, total negative slack and failing endpoints
# ----------------------------------------------------------------------------
set summary [open $out_dir/summary.txt w]
puts $summary "mode $mode, corner $corner, database $flow_dir/eco/vcat_chip.odb"
puts $summary "parasitics $corner_spef"
puts $summary ""
foreach {check delay} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    error "no $check path in mode $mode"
  }
  set failing [llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0.0]]
  puts $summary [format "%-5s worst %8.3f ns  TNS %9.3f ns  failing %5d  at %s" $check \
    [expr {[$worst slack] * 1e9}] [sta::total_negative_slack -$delay] $failing [get_full_name [$worst pin]]]
  report_checks -path_delay $delay -group_path_count 5 -digits 3 > $out_dir/${check}_paths.txt
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# For each port, the worst setup and hold slack of its paths against the
# constraints' input or output delays. A port with no timed path is listed
# as untimed.
proc port_slack {port delay direction} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set path [lindex [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq "" || [$path is_unconstrained]} {
    return [list {} {}]
  }
  # A path bounded by a maximum delay alone, as from rst_n, has no clock
  set clock [expr {$direction eq "input" ? [$path endpoint_clock] : [$path startpoint_clock]}]
  set name [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
  return [list [expr {[$path slack] * 1e9}] $name]
}

puts $summary ""
puts $summary [format "%-16s %-6s %-12s %12s %12s" Port Dir Clock "Setup (ns)" "Hold (ns)"]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set untimed 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {$direction ni {input output} || $port in $clock_ports} {
    continue
  }
  lassign [port_slack $object max $direction] setup setup_clock
  lassign [port_slack $object min $direction] hold hold_clock
  if {$setup eq "" && $hold eq ""} {
    puts $summary [format "%-16s %-6s %-12s %12s %12s" $port $direction - untimed untimed]
    incr untimed
    continue
  }
  set clock [expr {$setup_clock ne "" ? $setup_clock : $hold_clock}]
  set columns {}
  foreach slack [list $setup $hold] {
    if {$slack eq ""} {
      lappend columns -
    } else {
      lappend columns [format %.3f $slack]
    }
  }
  puts $summary [format "%-16s %-6s %-12s %12s %12s" $port $direction $clock {*}$columns]
}
puts $summary ""
puts $summary "untimed ports $untimed"
close $summary

# Paths of the worst input and output by clock, with the external delays
report_checks -path_delay max -from [all_inputs] -group_path_count 3 -digits 3 > $out_dir/input_paths.txt
report_checks -path_delay max -to [all_outputs] -group_path_count 3 -digits 3 > $out_dir/output_paths.txt
puts [read [open $out_dir/summary.txt]]
