# ============================================================================
# vcat_common.sdc : board conditions and derates for every mode
# ============================================================================

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------
# Outputs drive 10 pF; the board drives inputs with a 1 ns edge at the pad
set_load             10.0 [all_outputs]
set_input_transition 1.0  [all_inputs]
