# ============================================================================
# scan_swap.tcl : replace flip-flops by scan flip-flops
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
open_stage $flow_dir/macros/vcat_chip.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable: the core's own net if it has one, else a gate of the pads
# ----------------------------------------------------------------------------
set scan_enable NULL
foreach net [$block getNets] {
  if {[string match $scan_enable_net [$net getName]]} {
    set scan_enable $net
  }
}
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_enable]
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_enable_gate]
  [$gate findITerm A] connect [pad_core_net $block $test_mode_port]
  [$gate findITerm B] connect [pad_core_net $block $scan_enable_port]
  [$gate findITerm X] connect $scan_enable
}

# ----------------------------------------------------------------------------
# Test enable of the functional clock gates
# ----------------------------------------------------------------------------
# Synthesis ties the test enable of the gates that it infers low. Every
# functional gate must be open in shift and capture, so a tied test enable
# moves to test_mode. The group gates keep theirs at 0, because they make the
# shift stagger.
set group_gate_names [group_gates $block]
set test_mode_net [pad_core_net $block $test_mode_port]
set tied_gates {}
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SCE]
  if {[[$inst getMaster] getName] ni $clock_gate_cells || $test_enable eq "NULL" ||
      [$inst getName] in $group_gate_names} {
    continue
  }
  set tie_net [$test_enable getNet]
  if {$tie_net eq "NULL"} {
    lappend tied_gates $inst
    continue
  }
  set driver [net_driver $tie_net]
  if {$driver ne "NULL" && [string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]} {
    lappend tied_gates $inst
  }
}

set retied 0
foreach inst $tied_gates {
  set test_enable [$inst findITerm SCE]
  set tie_net [$test_enable getNet]
  if {$tie_net ne "NULL"} {
    $test_enable disconnect
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[net_driver $tie_net] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  $test_enable connect $test_mode_net
  incr retied
}
puts "scan_swap: $retied clock gates take their test enable from test_mode"

# ----------------------------------------------------------------------------
# Swap each flop by a new instance of its scan twin under the same name
# ----------------------------------------------------------------------------
# The masters differ in pin count, so they cannot be swapped in place. Each
# scan input first reads the flop's own output, the stitch stage replaces it.
# Flops on no shift group clock (the phase counter) stay plain, because they
# must run on every pad edge in shift.
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_map $master_name]} {
    continue
  }
  if {[clock_group $block [[$inst findITerm CLK] getNet]] < 0} {
    lappend unscanned [$inst getName]
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set scan_master [$db findMaster [dict get $scan_map $master_name]]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan_swap"]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect [dict get $connections Q]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

puts "scan_swap: $swapped flops replaced, scan enable on [$scan_enable getName]"
puts "scan_swap: [llength $unscanned] flops on no shift group: [lrange $unscanned 0 9]"
save_stage scan_swap
