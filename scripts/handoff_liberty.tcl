# ============================================================================
# handoff_liberty.tcl : chip timing model at one corner
# ============================================================================
source [file join [file dirname [info script]] corners.tcl]

set flow_dir $::env(FLOW_DIR)
set out_dir  $::env(HANDOFF_DIR)
set sdc_file [file normalize [file join [file dirname [info script]] .. constraints vcat_func.sdc]]

# A driving cell on the inputs would be counted into every arc of the model,
# so the functional constraints must give the board's input transition only
foreach file [list $sdc_file [file join [file dirname $sdc_file] vcat_common.sdc]] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {[regexp -line {^\s*set_driving_cell} $text]} {
    error "$file sets a driving cell, which the timing model would count into every arc"
  }
}

# ----------------------------------------------------------------------------
# Final database at this corner alone
# ----------------------------------------------------------------------------
# One corner is loaded per session, because with several a generated clock's
# latency and the clock-to-output arcs take the slow corner's values.
read_corner_libs
read_db $flow_dir/eco/vcat_chip.odb
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $corner_spef
set_thread_count $threads

report_parasitic_annotation
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
file mkdir $out_dir/liberty
write_timing_model -library_name vcat_chip_$corner -cell_name vcat_chip $out_dir/liberty/vcat_chip_$corner.lib
