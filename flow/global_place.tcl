# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
open_stage $flow_dir/pdn/vcat_chip.odb

# Constraints: every endpoint timed, every clock reaching its registers
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops -multiple_clock

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

global_placement -timing_driven -routability_driven -density $place_density -random_seed 1

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage global_place
