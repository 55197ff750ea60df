# ============================================================================
# report_cts.tcl : tree skew by shift group and SRAM clock lead
# ============================================================================
set both_corners 1
source [file join [file dirname [info script]] common.tcl]

# Capture mode clocks every flop from the core_clk pad through its group
# gate, as shift does, so the group spread is the shift skew.
set sdc_file [file join [file dirname $sdc_file] vcat_capture.sdc]
open_stage $flow_dir/cts_repair/vcat_chip.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set out_dir $flow_dir/reports
file mkdir $out_dir
set report [open $out_dir/cts.txt w]

# ----------------------------------------------------------------------------
# Late clock arrival at the flops of each shift group
# ----------------------------------------------------------------------------
# Arrivals are the latest over both corners, which are the slow corner's
set group_gate_names [group_gates $block]
set scan_cells [dict values $scan_map]
set arrivals [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set group [clock_group $block [$clock_pin getNet]]
  set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  dict lappend arrivals $group $arrival
  dict set flop_arrival [$inst getName] $arrival
}
puts $report [format "%-6s %6s %10s %10s %10s" Group Flops "Early ns" "Late ns" "Spread ns"]
set worst_spread 0.0
foreach group [lsort -integer [dict keys $arrivals]] {
  set values [dict get $arrivals $group]
  set early [tcl::mathfunc::min {*}$values]
  set late [tcl::mathfunc::max {*}$values]
  set spread [expr {$late - $early}]
  set worst_spread [expr {max($worst_spread, $spread)}]
  puts $report [format "%-6s %6d %10.3f %10.3f %10.3f" $group [llength $values] $early $late $spread]
}

# Skew limit in each shift group
set skew_limit 0.6
if {[dict size $arrivals] != 4} {
  set verdict FAIL
} elseif {$worst_spread <= $skew_limit} {
  set verdict PASS
} else {
  set verdict FAIL
}
puts $report [format "check shift_skew: %s worst group spread %.3f ns, limit %.2f ns, %d groups" \
  $verdict $worst_spread $skew_limit [dict size $arrivals]]

# ----------------------------------------------------------------------------
# Each SRAM against the registers of its own wrapper
# ----------------------------------------------------------------------------
puts $report ""
puts $report [format "%-58s %9s %9s %9s" SRAM "Clock ns" "Regs ns" "Lead ns"]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set sram_arrival [get_property [get_pins "$name/A_CLK"] arrival_max_rise]
  regsub {\.u_sram\.u_macro$} $name {} wrapper
  set own {}
  dict for {flop arrival} $flop_arrival {
    if {[string first "$wrapper." $flop] == 0} {
      lappend own $arrival
    }
  }
  if {[llength $own] == 0} {
    puts $report [format "%-58s %9.3f %9s %9s" [string map {\\ {}} $name] $sram_arrival none none]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
  puts $report [format "%-58s %9.3f %9.3f %9.3f" [string map {\\ {}} $name] $sram_arrival $mean \
    [expr {$mean - $sram_arrival}]]
}
close $report
puts [read [open $out_dir/cts.txt]]
