# ============================================================================
# pads.tcl : pad ring from the slot lists
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
open_stage $flow_dir/floorplan/vcat_chip.odb
source $flow_dir/floorplan/geometry.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pads by query: signal pads by the port on their pad pin, supply pads by
# master in name order
# ----------------------------------------------------------------------------
proc pad_of_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      return $inst
    }
  }
  error "no pad on port $port"
}

set supply_pool [dict create]
dict for {kind master} $supply_masters {
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend insts $inst
    }
  }
  dict set supply_pool $kind [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

# ----------------------------------------------------------------------------
# Supply nets of the ring, joined before abutment names nets of its own
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# ----------------------------------------------------------------------------
# Rows and placement
# ----------------------------------------------------------------------------
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset [expr {$seal_ring_um + $bond_pad_um}]

set placed 0
foreach {side row} {south IO_SOUTH west IO_WEST north IO_NORTH east IO_EAST} {
  set slots [set pads_$side]
  if {[llength $slots] != $pad_slots_side} {
    error "$side side lists [llength $slots] slots, not $pad_slots_side"
  }
  for {set slot 0} {$slot < $pad_slots_side} {incr slot} {
    set entry [lindex $slots $slot]
    if {$entry eq "-"} {
      continue
    }
    if {[dict exists $supply_pool $entry]} {
      set pool [dict get $supply_pool $entry]
      if {[llength $pool] == 0} {
        error "more $entry slots than $entry pads"
      }
      set inst [lindex $pool 0]
      dict set supply_pool $entry [lrange $pool 1 end]
    } else {
      set inst [pad_of_port $block $entry]
    }
    set location [expr {$pad_inner + $slot * $pad_pitch}]
    place_pad -row $row -location $location [$inst getName]
    incr placed
  }
}

dict for {kind pool} $supply_pool {
  if {[llength $pool] > 0} {
    error "[llength $pool] $kind pads have no slot"
  }
}
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]] && [$inst getPlacementStatus] eq "NONE"} {
    error "pad [$inst getName] has no slot"
  }
}

place_corners $pad_corner_master
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment
global_connect
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond $pad_bond_master $pad_cells -offset [list 5.0 [expr {-$bond_pad_um}]]
remove_io_rows

# ----------------------------------------------------------------------------
# Signal ports on the I/O cells' Metal5 pin shapes
# ----------------------------------------------------------------------------
# The bond pads leave every port on TopMetal2, above the signal layers, so
# each signal port is drawn on the Metal5 shape of its I/O cell's pad pin,
# which lies under the bond pad's own connection. The supply ports stay on
# the bond pads, where the grid is fed.
set moved 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set shape {}
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match PAD* [$master getType]] || [$master getName] eq $pad_bond_master} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "Metal5"} {
        set shape [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  if {$shape eq {}} {
    error "no Metal5 pin shape on the I/O cell of port [$bterm getName]"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin {*}$shape
  $bpin setPlacementStatus FIRM
  incr moved
}
puts "pads: $moved signal ports on Metal5"

puts "pads: $placed placed"
save_stage pads
