# ============================================================================
# detail_place.tcl : repair, legal placement and placed timing
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
open_stage $flow_dir/scan_stitch/vcat_chip.odb

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# Scan enable and the long scan nets get buffer trees here
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin 0.0

# Repair strings buffers one behind another along wide, spread fanouts and
# then stalls on them. Take out each buffer that the flow added behind
# another of its own (synthesis names its cells _N_), rebuild the fanout
# trees, and repair again, for up to three rounds while setup still fails.
set block [ord::get_db_block]
proc flow_buffer {inst} {
  return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match _* [$inst getName]]}]
}

# Scan data pins are left out, because their paths are live in shift only
proc functional_slack {} {
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    if {![string match */SCD [get_full_name [$path_end pin]]]} {
      return [$path_end slack]
    }
  }
  return 0
}

for {set round 1} {$round <= 3 && [functional_slack] < 0} {incr round} {
  set chained {}
  foreach inst [$block getInsts] {
    if {![flow_buffer $inst]} {
      continue
    }
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver ne "NULL" && [flow_buffer [$driver getInst]]} {
      lappend chained [$inst getName]
    }
  }
  puts "detail_place: round $round, [llength $chained] chained buffers removed"
  if {[llength $chained] == 0} {
    break
  }
  remove_buffers {*}$chained
  repair_design
  repair_timing -setup -setup_margin 0.0
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
save_stage detail_place
write_def $flow_dir/detail_place/vcat_chip.def
write_verilog $flow_dir/detail_place/vcat_chip.v
