# ============================================================================
# handoff_read.tcl : hand-off views read back by the timer
# ============================================================================
set view    $::env(VIEW)
set out_dir $::env(HANDOFF_DIR)
source [file join [file dirname [info script]] .. flow settings.tcl]

proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "handoff_read $::view: $message"
  }
}

if {$view eq "model"} {
  # --------------------------------------------------------------------------
  # Abstract and timing model, as a board or package design uses them
  # --------------------------------------------------------------------------
  source [file join [file dirname [info script]] corners.tcl]
  read_lef $tech_lef
  read_lef $out_dir/lef/vcat_chip.lef
  read_liberty $out_dir/liberty/vcat_chip_$corner.lib

  set master [[ord::get_db] findMaster vcat_chip]
  check {$master ne "NULL"} "no vcat_chip macro in the LEF"
  set lef_pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      dict set lef_pins [$term getName] [string tolower [$term getIoType]]
    }
  }
  set lib_pins {}
  foreach pin [get_lib_pins vcat_chip/*] {
    lappend lib_pins [get_property $pin name]
  }
  set lib_bits [lsearch -all -inline -not -regexp $lib_pins {^[a-z0-9_]+$}]
  foreach name $lib_pins {
    if {[regexp {^[a-z0-9_]+$} $name] && "$name\[0\]" ni $lib_pins} {
      lappend lib_bits $name
    }
  }
  check {[dict size $lef_pins] == 80} "the LEF has [dict size $lef_pins] signal pins, not 80"
  check {[lsort [dict keys $lef_pins]] eq [lsort $lib_bits]} "LEF and Liberty pins differ"

  # A board top with the chip as its one cell, every pin or bus on a port
  set widths {}
  dict for {name direction} $lef_pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      set name $bus
      set bit [expr {$bit + 1}]
    } else {
      set bit 0
    }
    set width [expr {[dict exists $widths $name] ? max([lindex [dict get $widths $name] 1], $bit) : $bit}]
    dict set widths $name [list $direction $width]
  }
  set declarations {}
  set connections {}
  dict for {name entry} [lsort -stride 2 $widths] {
    lassign $entry direction width
    lappend declarations "  $direction [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
    lappend connections ".$name\($name\)"
  }
  set board [file join $out_dir logs board_$corner.v]
  set stream [open $board w]
  puts $stream "module board ([join [dict keys $widths] {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  vcat_chip u_chip ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $board
  link_design board

  create_clock -name core_clk -period 8.474  [get_ports core_clk]
  create_clock -name line_clk -period 51.440 [get_ports line_clk]
  create_clock -name spi_clk  -period 100.0  [get_ports spi_clk]
  set_input_delay  -clock line_clk 22.0 [get_ports {drop_data* drop_spe drop_v5 drop_c1j1 add_spe add_c1j1}]
  set_output_delay -clock line_clk 23.44 [get_ports {add_data* add_v5}]
  set_input_delay  -clock line_clk 26.0 [get_ports {tx_enb_n tx_data* tx_mod tx_sop tx_eop tx_adr* rx_enb_n rx_adr*}]
  set_output_delay -clock line_clk 27.44 [get_ports {tx_ptpa rx_data* rx_mod rx_sop rx_eop rx_err rx_val rx_prpa}]
  set_load 10.0 [all_outputs]
  report_checks -path_delay max -group_path_count 2 -digits 3
  report_checks -path_delay min -group_path_count 2 -digits 3
  set setup [llength [find_timing_paths -path_delay max -group_path_count 1000]]
  set hold  [llength [find_timing_paths -path_delay min -group_path_count 1000]]
  check {$setup > 0 && $hold > 0} "the model gives no timed path ($setup setup, $hold hold)"
  puts [format "handoff_read model %s: macro %.1f x %.1f um, %d pins, %d setup and %d hold paths through the model" \
    $corner [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
    [llength $lib_bits] $setup $hold]
} elseif {$view eq "netlist"} {
  # --------------------------------------------------------------------------
  # Final netlist, linked against the kit's views
  # --------------------------------------------------------------------------
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_verilog $out_dir/netlist/vcat_chip.v
  link_design vcat_chip
  set block [ord::get_db_block]
  set cells [llength [get_cells *]]
  set ports [llength [get_ports *]]
  check {$ports == 80} "the netlist has $ports ports, not 80"

  # Every flop of the scan description is a scan flop of the netlist. The
  # description gives names without the escapes of the database.
  set scan_flops [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      dict set scan_flops [string map {\\ {}} [$inst getName]] 1
    }
  }
  set flops 0
  set stream [open $out_dir/scan/vcat_chip_scan.txt]
  while {[gets $stream line] >= 0} {
    if {[regexp {^  (\S+)$} $line -> name]} {
      check {[dict exists $scan_flops $name]} "scan flop $name is not in the netlist"
      incr flops
    }
  }
  close $stream
  puts "handoff_read netlist: $cells instances, $ports ports, $flops scan flops of the description found"
} elseif {$view eq "parasitics"} {
  # --------------------------------------------------------------------------
  # Parasitics of one corner on the final netlist, with timing
  # --------------------------------------------------------------------------
  source [file join [file dirname [info script]] corners.tcl]
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_corner_libs
  read_verilog $out_dir/netlist/vcat_chip.v
  link_design vcat_chip
  read_sdc $out_dir/sdc/vcat_func.sdc
  read_spef $out_dir/spef/vcat_chip_$corner.spef

  # The nets from the ports to the pad cells join the bond pads by abutment
  # and have no wire to extract, and a driver whose net has no load has no
  # wire either. Every other driver must be annotated.
  tee -variable annotation {report_parasitic_annotation -report_unannotated}
  set counts {}
  set section ""
  set bare {}
  set loadless {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
      dict set counts $section $count
    } elseif {$section ne "" && [string trim $line] ne ""} {
      set driver [string trim $line]
      if {[llength [get_ports -quiet $driver]] != 0 || [regexp {u_pad(_\w+)?/pad$} $driver]} {
        continue
      }
      set pin [get_pins -quiet $driver]
      set loads {}
      if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1} {
          set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                       [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
      }
      if {$section eq "unannotated" && [llength $pin] == 1 && [llength $loads] == 0} {
        lappend loadless $driver
      } else {
        lappend bare "$section $driver"
      }
    }
  }
  check {[dict size $counts] == 2} "unparsed annotation report"
  check {[llength $bare] == 0} "[llength $bare] drivers without parasitics, first [lindex $bare 0]"
  if {[llength $loadless] > 0} {
    puts "handoff_read parasitics $corner: [llength $loadless] drivers with no load and no wire: [join $loadless { }]"
  }
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    check {$path ne ""} "no $delay path"
    puts [format "handoff_read parasitics %s: %d pad nets without wires, worst %s slack %.3f ns at %s" $corner \
      [expr {[dict get $counts unannotated] - [llength $loadless]}] \
      [dict get {max setup min hold} $delay] [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
  }
} elseif {$view eq "sdc"} {
  # --------------------------------------------------------------------------
  # Constraints of one mode on the final netlist
  # --------------------------------------------------------------------------
  # A name that matches nothing is only a warning of the reader, so any
  # warning fails the read-back but one. The shift mode's false path to every
  # pin named D also takes the D inputs of gates such as sg13g2_or4_1, which
  # the reader reports as no endpoint (STA-1551) and leaves out.
  set mode $::env(MODE)
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_verilog $out_dir/netlist/vcat_chip.v
  link_design vcat_chip
  tee -variable messages [list read_sdc $out_dir/sdc/vcat_$mode.sdc]
  set warnings [lsearch -all -inline -regexp [split $messages \n] {(?i)warning|error}]
  set no_endpoint [lsearch -all -inline -regexp $warnings {STA-1551.* is not a valid endpoint|STA-1551. message limit}]
  set warnings [lsearch -all -inline -not -regexp $warnings {STA-1551.* is not a valid endpoint|STA-1551. message limit}]
  check {[llength $warnings] == 0} "[llength $warnings] messages reading the $mode constraints, first [lindex $warnings 0]"
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  check {[llength $clocks] > 0} "no clock in the $mode constraints"
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  check {$path ne ""} "no timed path in the $mode constraints"
  puts "handoff_read sdc $mode: clocks [join $clocks {, }], [llength $no_endpoint] STA-1551 messages of pins that are no endpoint"
} elseif {$view eq "scan"} {
  # --------------------------------------------------------------------------
  # Scan DEF on the routed design, against the plain table
  # --------------------------------------------------------------------------
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $::env(FLOW_DIR)/eco/vcat_chip.def
  read_def -incremental $out_dir/scan/vcat_chip_scan.def
  set block [ord::get_db_block]

  set table {}
  set stream [open $out_dir/scan/vcat_chip_scan.txt]
  while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} {
      dict set table chain$chain {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      dict lappend table chain$chain $name
    }
  }
  close $stream

  set chains [[$block getDft] getScanChains]
  check {[llength $chains] == [dict size $table]} "[llength $chains] chains in the DEF, [dict size $table] in the table"
  set flops 0
  foreach chain $chains {
    set order {}
    foreach partition [$chain getScanPartitions] {
      foreach list [$partition getScanLists] {
        foreach scan_inst [$list getScanInsts] {
          lappend order [string map {\\ {}} [[$scan_inst getInst] getName]]
        }
      }
    }
    set name [$chain getName]
    check {[dict exists $table $name] && $order eq [dict get $table $name]} "$name differs from the table"
    incr flops [llength $order]
  }
  puts "handoff_read scan: [llength $chains] chains of $flops flops in the DEF, in the order of the table"
} else {
  error "handoff_read: unknown view $view"
}
