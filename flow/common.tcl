# ============================================================================
# common.tcl : libraries, constraints and the stage database
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

set flow_dir   $::env(FLOW_DIR)
set sdc_file   [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : {}}]

# Stages after the clock tree time both corners
if {[info exists both_corners] && $both_corners} {
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

proc open_stage {database} {
  read_db $database
  read_sdc $::sdc_file
  source $::rc_script
  set_thread_count $::threads
}

# The platform's RC script sets the via resistance for its parasitic
# estimates, at a tenth of the technology LEF's cut resistance, and that
# value stays in the database. Extraction reads the database, so the LEF's
# value is put back before each extraction.
proc restore_cut_resistance {} {
  set tech [ord::get_db_tech]
  set lef [open $::tech_lef]
  set layer ""
  while {[gets $lef line] >= 0} {
    regsub {#.*} $line "" line
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set db_layer [$tech findLayer $layer]
      if {$db_layer ne "NULL" && [$db_layer getType] eq "CUT"} {
        $db_layer setResistance $ohms
      }
    }
  }
  close $lef
}

# Copy of a SPEF with its capacitance unit scaled
proc scale_spef {from to scale} {
  set in [open $from]
  set out [open $to w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $out "*C_UNIT [expr {$value * $scale}] $unit"
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
}

proc save_stage {name} {
  file mkdir $::flow_dir/$name
  write_db $::flow_dir/$name/vcat_chip.odb
}

# Net between a pad and the core, found from the port on the pad's pad pin
proc pad_core_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match PAD* [[$inst getMaster] getType]]} {
      continue
    }
    foreach pin {p2c c2p} {
      set core_iterm [$inst findITerm $pin]
      if {$core_iterm ne "NULL"} {
        return [$core_iterm getNet]
      }
    }
  }
  error "no pad on port $port"
}

# ----------------------------------------------------------------------------
# Shift groups by clock tracing
# ----------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The four group gates are the clock gates fed from the core_clk pad, after
# the clock tree through its buffers
proc group_gates {block} {
  set nets [list [pad_core_net $block core_clk]]
  set gates {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$master in $::clock_gate_cells} {
        lappend gates [$inst getName]
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  set gates [lsort -dictionary $gates]
  if {[llength $gates] != $::scan_groups} {
    error "expected $::scan_groups group clock gates on the core_clk pad, found [llength $gates]"
  }
  return $gates
}

# Group whose gate clocks this net in test mode, or -1. The test clock muxes
# pass group 0, so either input of a mux may lead to a group.
proc clock_group {block net} {
  set key [$net getName]
  if {[dict exists $::clock_group_cache $key]} {
    return [dict get $::clock_group_cache $key]
  }
  set group -1
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set position [lsearch -exact $::group_gate_names [$inst getName]]
    if {$position >= 0} {
      set group $position
    } elseif {$master in $::clock_gate_cells} {
      set group [clock_group $block [[$inst findITerm CLK] getNet]]
    } else {
      foreach pattern $::clock_pass_cells {
        if {[string match $pattern $master]} {
          foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && [[$iterm getMTerm] getName] ne "S"} {
              set found [clock_group $block $input]
              if {$found >= 0} {
                set group $found
              }
            }
          }
        }
      }
    }
  }
  dict set ::clock_group_cache $key $group
  return $group
}
set clock_group_cache [dict create]
