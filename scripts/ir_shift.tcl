# ============================================================================
# ir_shift.tcl : static IR drop at scan-shift power
# ============================================================================
source [file join [file dirname [info script]] .. flow settings.tcl]

set flow_dir  $::env(FLOW_DIR)
set routed    $flow_dir/eco
set out_dir   $flow_dir/ir_shift
set limit_pct 2.0
set scale     1.25
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Routed design at the typical corner
# ----------------------------------------------------------------------------
# The typical corner is the one at which sign-off judges IR drop
set typical_libs [string map {slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C slow_1p08V_125C typ_1p20V_25C} $slow_libs]
set supply_volts 1.2
foreach lib $typical_libs {
  read_liberty $lib
}
read_db $routed/vcat_chip.odb
read_sdc [file join [file dirname [info script]] .. constraints vcat_shift.sdc]
read_spef $routed/vcat_chip.spef
set_thread_count $threads
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops by shift group
# ----------------------------------------------------------------------------
set scan_masters [dict values $scan_map]
set scan_flops [dict create]
set scan_count 0
foreach group {0 1 2 3} {
  set flops {}
  foreach register [all_registers -clock [get_clocks scan_group$group] -edge_triggered] {
    if {[get_property $register ref_name] in $scan_masters} {
      lappend flops $register
    }
  }
  if {[llength $flops] == 0} {
    error "no scan flops on scan_group$group"
  }
  dict set scan_flops $group $flops
  incr scan_count [llength $flops]
  puts [format "ir_shift: scan_group%d %6d scan flops" $group [llength $flops]]
}
set register_count [llength [all_registers -edge_triggered]]
puts [format "ir_shift: %d of %d edge-triggered registers are scan flops" $scan_count $register_count]

# ----------------------------------------------------------------------------
# Clock rates for the power engine
# ----------------------------------------------------------------------------
# The power engine carries the pad clock's rate straight through the group
# gates, whose latched enable it cannot evaluate, and it ignores activities
# set on clock nets. The pad clock is therefore given the 25 MHz of each
# group tree, in place of the four generated group clocks. The trunk from the
# pad to the group gates really runs at 100 MHz, so the power of the cells on
# it is taken four times below.
foreach group {0 1 2 3} {
  delete_generated_clock [get_clocks scan_group$group]
}
set group_period 40.0
set trunk_rate   4.0
create_clock -name scan_clk -period $group_period [get_ports core_clk]
set_propagated_clock [all_clocks]

proc trunk_cells {pin} {
  set cells {}
  set drivers [list $pin]
  while {[llength $drivers]} {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      lappend cells $cell
      if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
        lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  return $cells
}
# The port's net also reaches the bond pad, which has no output
set pad_pin [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects \
  [get_ports core_clk]]]] -filter "direction == output"]
if {[llength $pad_pin] != 1} {
  error "expected one pad output behind the core_clk port, found [llength $pad_pin]"
}
set trunk [trunk_cells $pad_pin]

# ----------------------------------------------------------------------------
# Shift with random fill
# ----------------------------------------------------------------------------
# The power engine does not take the case analysis into its activities, so
# every net that the mode holds is set still on its driver. The SRAM enables
# are among them, since test_mode forces them low. Each scan flop toggles
# with a probability of one half on every edge of its group clock, as do the
# scan inputs, and the logic behind them takes its activity by propagation.
set_power_activity -input -activity 0.0
set held 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    set_power_activity -pins $pin -activity 0.0 -duty $value
    incr held
  }
}
puts "ir_shift: $held held nets"
foreach group {0 1 2 3} {
  set outputs [get_pins -of_objects [dict get $scan_flops $group] -filter "direction == output"]
  set_power_activity -pins $outputs -activity 0.5 -duty 0.5 -clock scan_clk
  set inputs [get_ports [list "tx_data[[expr {2 * $group}]]" "tx_data[[expr {2 * $group + 1}]]"]]
  set_power_activity -input_ports $inputs -activity 0.5 -duty 0.5 -clock scan_clk
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The pads draw their own current from their supply buses, outside the core
# grid, so their power is left out of the analysis and of the figure.
report_power
set corner [sta::cmd_corner]
set pads 0
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    incr pads
  }
}

set trunk_mw 0.0
foreach cell $trunk {
  if {[string match PAD* [[[$block findInst [get_full_name $cell]] getMaster] getType]]} {
    continue
  }
  set power [lindex [sta::instance_power $cell $corner] 3]
  set trunk_mw [expr {$trunk_mw + 1e3 * $power}]
  set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$trunk_rate * $power}]
}

set groups [sta::design_power $corner]
set total_mw [expr {1e3 * [lindex $groups 3]}]
set pad_mw   [expr {1e3 * [lindex $groups 23]}]
set core_mw  [expr {$total_mw - $pad_mw + ($trunk_rate - 1.0) * $trunk_mw}]
puts [format "ir_shift: clock trunk %d cells, %.3f mW at 25 MHz, taken at %.0f times" [llength $trunk] \
  $trunk_mw $trunk_rate]
puts [format "ir_shift: shift power %.2f mW in the core, %.2f mW in %d pads left out" $core_mw $pad_mw $pads]
if {!($core_mw > 0.0)} {
  error "no core power"
}

# ----------------------------------------------------------------------------
# Static drop of each rail, scaled to 1.25 times the shift power
# ----------------------------------------------------------------------------
# The drop at the computed power is multiplied by the scale, which is
# exactly the drop at the scaled power.
source [file join [file dirname [info script]] ir_grid.tcl]
set failed 0
foreach {net_name volts} [list VDD $supply_volts VSS 0.0] {
  lassign [rail_drop $block $net_name $volts $dbu $out_dir ir_shift] drop inst x y pins
  set drop_mv [expr {1e3 * $scale * $drop}]
  set drop_pct [expr {100.0 * $scale * $drop / $supply_volts}]
  set verdict [expr {$drop_pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "ir_shift: %s worst drop %.2f mV (%.2f %%) at %.2f x %.2f mW, limit %.1f %%, %s" \
    $net_name $drop_mv $drop_pct $scale $core_mw $limit_pct $verdict]
  puts [format "ir_shift: %s worst pin of %s at %.1f %.1f um, %d pins" $net_name $inst $x $y $pins]
}

if {$failed} {
  error "static IR drop over $limit_pct % at $scale times the shift power"
}
