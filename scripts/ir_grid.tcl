# ============================================================================
# ir_grid.tcl : pad sources and static drop of one supply rail
# ============================================================================

# ----------------------------------------------------------------------------
# Sources on the core supply pads
# ----------------------------------------------------------------------------
# A pad's source sits where the grid's strap from that pad lands on the pad's
# own supply bus, on the strap's layer.
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set box [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
  lassign $box x0 y0 x1 y1
  return [expr {$x0 < $x1 && $y0 < $y1 ? $box : {}}]
}

proc pad_sources {block net_name master volts dbu prefix} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  set lines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }

    # Pin shapes of the net, the strap's own layer first; a strap on another
    # layer reaches the bus through a via
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net_name} {
        foreach geometry [$iterm getGeometries] {
          lassign $geometry layer rect
          lappend pins [list [$layer getRoutingLevel] [$layer getName] \
            [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
        }
      }
    }
    set landing {}
    foreach strap $straps {
      lassign $strap strap_layer strap_box
      foreach pin [lsort -integer -decreasing -index 0 $pins] {
        lassign $pin level pin_layer pin_box
        set shared [overlap $pin_box $strap_box]
        if {$shared ne {} && ($landing eq {} || $pin_layer eq $strap_layer)} {
          set landing $shared
          set landing_layer $strap_layer
        }
      }
    }
    if {$landing eq {}} {
      error "no grid strap lands on the $net_name pin of pad [$inst getName]"
    }
    lassign $landing x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    set size [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}]
    lappend lines [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
    puts [format "%s: %s source on %-28s %-9s at %8.2f %8.2f, %.1f um" $prefix $net_name [$inst getName] \
      $landing_layer $x $y $size]
  }
  return $lines
}

# ----------------------------------------------------------------------------
# Static drop of one rail
# ----------------------------------------------------------------------------
# The solver draws a fixed current from each cell, its power over the supply
# voltage, so the drop is linear in power. Returns the worst drop in volts at
# the computed power, with its instance, place and the count of pins.
proc rail_drop {block net_name volts dbu out_dir prefix} {
  set master [dict get $::supply_masters $net_name]
  set sources [pad_sources $block $net_name $master $volts $dbu $prefix]
  set planned [llength [lsearch -all -exact [concat $::pads_south $::pads_west $::pads_north $::pads_east] $net_name]]
  if {[llength $sources] != $planned} {
    error "expected $planned $net_name pads with a strap each, found [llength $sources]"
  }
  set vsrc $out_dir/$net_name.vsrc
  set stream [open $vsrc w]
  puts $stream [join $sources \n]
  close $stream

  set_pdnsim_net_voltage -net $net_name -voltage $volts
  set voltages $out_dir/$net_name.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $voltages \
    -error_file $out_dir/$net_name.errors.txt

  # Worst pin of the rail in the solver's file
  set worst {}
  set stream [open $voltages]
  gets $stream header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "unexpected voltage file header: $header"
  }
  set pins 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      error "unparsed line in $voltages: $line"
    }
    set drop [expr {$net_name eq "VSS" ? $voltage : $::supply_volts - $voltage}]
    if {$worst eq {} || $drop > [lindex $worst 0]} {
      set worst [list $drop $inst $x $y]
    }
    incr pins
  }
  close $stream
  if {$pins == 0} {
    error "no pins in $voltages"
  }
  return [concat $worst $pins]
}
