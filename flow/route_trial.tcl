# ============================================================================
# route_trial.tcl : global route of the placed design
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
open_stage $flow_dir/detail_place/vcat_chip.odb

set_routing_layers -signal $routing_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

file mkdir $flow_dir/reports
global_route -congestion_report_file $flow_dir/reports/congestion.rpt -allow_congestion -verbose
