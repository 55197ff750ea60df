# ============================================================================
# ir_workload.tcl : static IR drop at the workload's power
# ============================================================================
source [file join [file dirname [info script]] .. flow settings.tcl]

set flow_dir  $::env(FLOW_DIR)
set routed    $flow_dir/eco
set out_dir   $flow_dir/ir_workload
set limit_pct 2.0
set scale     1.25
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Routed design at the typical corner
# ----------------------------------------------------------------------------
set typical_libs [string map {slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C slow_1p08V_125C typ_1p20V_25C} $slow_libs]
set supply_volts 1.2
foreach lib $typical_libs {
  read_liberty $lib
}
read_db $routed/vcat_chip.odb
read_sdc [file join [file dirname [info script]] .. constraints vcat_func.sdc]
read_spef $routed/vcat_chip.spef
set_thread_count $threads
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Power of each instance in the workload
# ----------------------------------------------------------------------------
# The sign-off power check simulates the workload on the final netlist and
# lists the power of every instance. Each instance takes that power here, and
# the pads, whose current the pad supply buses carry, take none.
set stream [open $::env(POWER_FILE)]
gets $stream header
set columns [split $header \t]
set name_column  [lsearch -exact $columns instance]
set power_column [lsearch -exact $columns total_w]
if {$name_column < 0 || $power_column < 0} {
  error "no instance or total_w column in $::env(POWER_FILE): $header"
}
set listed [dict create]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  set power [lindex $fields $power_column]
  if {![string is double -strict $power]} {
    error "unparsed line in $::env(POWER_FILE): $line"
  }
  dict set listed [lindex $fields $name_column] [expr {1e3 * $power}]
}
close $stream

set core_mw 0.0
set pads 0
set missing {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set type [[$inst getMaster] getType]
  if {[string match PAD* $type]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    incr pads
  } elseif {[dict exists $listed $name]} {
    set power [dict get $listed $name]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * $power}]
    set core_mw [expr {$core_mw + $power}]
  } elseif {[llength [[$inst getMaster] getMTerms]] > 2} {
    # Fillers and tap cells have only their supply pins
    lappend missing $name
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] instances have no workload power, first [lindex $missing 0]"
}
puts [format "ir_workload: workload power %.2f mW in the core, %d pads left out" $core_mw $pads]
if {!($core_mw > 0.0)} {
  error "no core power"
}

# ----------------------------------------------------------------------------
# Static drop of each rail, scaled to 1.25 times the workload power
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] ir_grid.tcl]
set failed 0
foreach {net_name volts} [list VDD $supply_volts VSS 0.0] {
  lassign [rail_drop $block $net_name $volts $dbu $out_dir ir_workload] drop inst x y pins
  set drop_mv [expr {1e3 * $scale * $drop}]
  set drop_pct [expr {100.0 * $scale * $drop / $supply_volts}]
  set verdict [expr {$drop_pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "ir_workload: %s worst drop %.2f mV (%.2f %%) at %.2f x %.2f mW, limit %.1f %%, %s" \
    $net_name $drop_mv $drop_pct $scale $core_mw $limit_pct $verdict]
  puts [format "ir_workload: %s worst pin of %s at %.1f %.1f um, %d pins" $net_name $inst $x $y $pins]
}

if {$failed} {
  error "static IR drop over $limit_pct % at $scale times the workload power"
}
