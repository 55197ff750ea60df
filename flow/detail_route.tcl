# ============================================================================
# detail_route.tcl : fillers, detailed routing and antennas
# ============================================================================
set both_corners 1
source [file join [file dirname [info script]] common.tcl]
open_stage $flow_dir/hold_repair/vcat_chip.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
lassign [split $routing_layers -] route_bottom route_top
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Fillers go in ahead of the route, so that it sees their rails. Decap cells
# are left out because they break the kit's rule M1.b.
filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Guides and detailed route
# ----------------------------------------------------------------------------
global_route -allow_congestion
file mkdir $flow_dir/reports
detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
  -droute_time_limit $route_time_limit -output_drc $flow_dir/reports/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The route cures most violations itself. What is left gets diodes, and the
# touched nets are routed again.
set antennas [check_antennas -report_file $flow_dir/reports/antenna.rpt]
if {$antennas > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  check_placement -verbose
  detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
    -droute_time_limit $route_time_limit -output_drc $flow_dir/reports/route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $flow_dir/reports/antenna.rpt]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Hold on the extracted wires is repaired in the ECO stage, in every mode
drt::check_drc -output_file $flow_dir/reports/route_drc.rpt
set violations [regexp -all {violation type:} [read [open $flow_dir/reports/route_drc.rpt]]]
set report [open $flow_dir/reports/route.txt w]
puts $report [format "route violations %d" $violations]
puts $report [format "antenna nets     %d" $antennas]
close $report

save_stage detail_route
write_def $flow_dir/detail_route/vcat_chip.def
write_verilog $flow_dir/detail_route/vcat_chip.v
