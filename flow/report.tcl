# ============================================================================
# report.tcl : placed timing by unit, utilization of the L
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
open_stage $flow_dir/detail_place/vcat_chip.odb
source $flow_dir/floorplan/geometry.tcl
set cell_area_synth $cell_area
estimate_parasitics -placement
set block [ord::get_db_block]
set out_dir $flow_dir/reports
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Setup at the slow corner
# ----------------------------------------------------------------------------
set report [open $out_dir/setup.txt w]
puts $report [format "worst slack  %.3f ns" [sta::worst_slack -max]]
puts $report [format "total neg    %.3f ns" [sta::total_negative_slack -max]]
close $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out_dir/setup_paths.txt

# Worst endpoints within a tenth of the period, grouped by the unit and
# sub-unit that hold them. Scan data pins form their own group, because their
# paths are live in the shift mode only.
set near [expr {0.1 * [get_property [get_clocks core_clk] period]}]
set by_unit [dict create]
set functional_worst 1e9
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $near] {
  set name [get_full_name [$path_end pin]]
  set slack [expr {[$path_end slack] * 1e9}]
  if {[string match */SCD $name]} {
    set unit "scan data (SCD)"
  } elseif {![regexp {^u_core\.(u_[a-z0-9_]+(\.u_[a-z0-9_]+)?)} $name -> unit]} {
    set unit chip
  }
  if {$unit ne "scan data (SCD)"} {
    set functional_worst [expr {min($functional_worst, $slack)}]
  }
  if {![dict exists $by_unit $unit]} {
    dict set by_unit $unit [list 0 0 $slack $name]
  }
  lassign [dict get $by_unit $unit] count failing worst worst_pin
  if {$slack < $worst} {
    set worst $slack
    set worst_pin $name
  }
  if {$slack < 0} {
    incr failing
  }
  dict set by_unit $unit [list [incr count] $failing $worst $worst_pin]
}
set report [open $out_dir/setup_by_unit.txt w]
puts $report "Endpoints with less than [format %.3f $near] ns of setup slack, by unit"
puts $report [format "%-28s %9s %8s %10s  %s" Unit Endpoints Failing "Worst ns" "Worst endpoint"]
foreach unit [lsort [dict keys $by_unit]] {
  lassign [dict get $by_unit $unit] count failing worst worst_pin
  puts $report [format "%-28s %9d %8d %10.3f  %s" $unit $count $failing $worst $worst_pin]
}
close $report
set report [open $out_dir/setup.txt a]
if {$functional_worst < 1e9} {
  puts $report [format "worst slack without scan data pins  %.3f ns" $functional_worst]
} else {
  puts $report [format "worst slack without scan data pins  above %.3f ns" $near]
}
close $report

# Worst functional endpoints, and the full worst path
set report [open $out_dir/setup_functional.txt w]
puts $report "Worst setup endpoints without scan data pins"
set listed 0
set worst_end {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
  set name [get_full_name [$path_end pin]]
  if {[string match */SCD $name]} {
    continue
  }
  if {$worst_end eq {}} {
    set worst_end $path_end
  }
  puts $report [format "%8.3f  %s" [expr {[$path_end slack] * 1e9}] $name]
  if {[incr listed] == 20} {
    break
  }
}
close $report
if {$worst_end ne {}} {
  sta::redirect_file_append_begin $out_dir/setup_functional.txt
  sta::report_path_end $worst_end
  sta::redirect_file_end
}

# Cell area by unit. Synthesis names only registers and kept cells by their
# hierarchy, so most logic falls in the unnamed row.
set unit_area [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  if {![regexp {^u_core\.(u_[a-z0-9_]+)} [$inst getName] -> unit]} {
    set unit "cells without a unit name"
  }
  dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) +
    [$master getWidth] * [$master getHeight] / 1e6}]
}
set report [open $out_dir/area_by_unit.txt w]
puts $report [format "%-24s %12s" Unit "Area um2"]
foreach {unit area} [lsort -stride 2 -index 1 -real -decreasing $unit_area] {
  puts $report [format "%-24s %12.0f" $unit $area]
}
close $report

# ----------------------------------------------------------------------------
# Utilization of the L: cells and macros over the L's area
# ----------------------------------------------------------------------------
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  switch -glob [$master getType] {
    BLOCK { set macro_area [expr {$macro_area + $area}] }
    CORE* {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set report [open $out_dir/utilization.txt w]
puts $report [format "die              %.0f um square" $die_side]
puts $report [format "core             %.2f x %.2f um, notch from (%.2f, %.2f)" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $notch_x $notch_y]
puts $report [format "synthesized      %d cells, %.0f um2" [expr {int($cell_count)}] $cell_area_synth]
puts $report [format "cells            %d" $cells]
puts $report [format "cell area        %.0f um2" $cell_area]
puts $report [format "macro area       %.0f um2" $macro_area]
puts $report [format "L area           %.0f um2" $l_area]
puts $report [format "utilization      %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
close $report

foreach file {setup.txt utilization.txt setup_by_unit.txt area_by_unit.txt} {
  puts [read [open $out_dir/$file]]
}
