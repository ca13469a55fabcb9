# Hand-off views

proc fail {message} {
  puts "views: FAIL: $message"
  exit 1
}

# Stop unless a view was written and holds something
proc written {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "[file tail $path] is missing or empty"
  }
  puts "views: [file tail $path] written, [file size $path] bytes"
}

set session $::env(FBC_SESSION)
set results $::env(FBC_RESULTS)
set views [file normalize $::env(FBC_VIEWS)]
set libraries [dict create \
  slow $::env(FBC_WC_NLDM_LIB_FILES) \
  typical $::env(FBC_TC_NLDM_LIB_FILES) \
  fast $::env(FBC_BC_NLDM_LIB_FILES) \
  func $::env(FBC_WC_NLDM_LIB_FILES) \
  shift $::env(FBC_WC_NLDM_LIB_FILES)]
if {![dict exists $libraries $session]} {
  fail "no session $session"
}
set database $results/6_final.odb
if {![file isfile $database]} {
  fail "no database $database"
}

# Load the final layout with one corner's cells and the SRAM views
foreach library [concat [dict get $libraries $session] $::env(FBC_ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]
set name [$block getName]
cd $::env(FBC_PROJECT)

# Let at_mean_arrival take the clocks as propagated
set ::clock_tree_built 1

# Mode constraints, timed at the slow corner on its extracted parasitics,
# which fixes the registers that stand for the mean clock arrival
if {$session in {func shift}} {
  set spef $views/${name}_slow.spef
  if {![file isfile $spef]} {
    fail "no $spef: the slow session runs first"
  }
  read_spef $spef
  read_sdc constraints/$session.sdc
  write_sdc -no_timestamp $views/${name}_$session.sdc
  written $views/${name}_$session.sdc
}
if {$session eq "shift"} {
  exit
}

# Netlist without the physical-only cells: every master that has no signal
# pin (taps, fillers, decaps). Tie cells keep their place.
if {$session eq "func"} {
  set physical {}
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} {
      incr removed
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
      incr removed
    }
  }
  write_verilog -remove_cells $physical $views/$name.v
  written $views/$name.v
  puts "views: $removed physical-only instances of [llength $physical] masters left out of the netlist"

  # Find the layers that signal wires reach
  set signal_layers {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                                 $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
      } else {
        continue
      }
      dict set signal_layers [$layer getName] 1
    }
  }
  puts "views: signal wires on [lsort [dict keys $signal_layers]]"

  # Count the supply shapes on M9 that are not pins
  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend pin_boxes [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set strap_boxes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend strap_boxes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set loose 0
  foreach box $strap_boxes {
    if {$box ni $pin_boxes} {
      incr loose
    }
  }
  puts "views: [llength $pin_boxes] supply pins and [llength $strap_boxes] straps on M9, $loose straps not pins"
  if {[llength $pin_boxes] == 0} {
    fail "the block has no supply pin on M9"
  }

  # Write the abstract. The bloated obstructions cover every layer that the
  # block uses, M9 included, which would keep the chip's own M9 straps off
  # the supply pins. M9 carries nothing but those pins, so its obstruction
  # is taken out.
  set lef $views/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef
  if {[dict exists $signal_layers M9] || $loose} {
    puts "views: M9 holds more than the supply pins, so its obstruction stays"
  } else {
    set handle [open $lef]
    set text [read $handle]
    close $handle
    set start [string first "\n  OBS\n" $text]
    set obstructions [string range $text $start end]
    if {$start < 0 || ![regsub {\n *LAYER M9 ;\n *RECT [^\n]*;} $obstructions {} obstructions]} {
      fail "no M9 obstruction in $lef"
    }
    set handle [open $lef w]
    puts -nonewline $handle "[string range $text 0 [expr {$start - 1}]]$obstructions"
    close $handle
    puts "views: M9 obstruction taken out of the abstract"
  }
  written $lef

  # Copy the GDS
  if {![file isfile $results/6_final.gds]} {
    fail "no GDS $results/6_final.gds"
  }
  file copy -force $results/6_final.gds $views/$name.gds
  written $views/$name.gds
  exit
}

# Parasitics of one corner. ASAP7 has one set of extraction rules, so the
# files of the three corners hold the same values.
set corner $session
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(FBC_RCX_RULES)
write_spef $views/${name}_$corner.spef
written $views/${name}_$corner.spef
read_spef $views/${name}_$corner.spef

# Model constraints: clk, scan held off, and the derates. Driving cells,
# loads and port budgets stay out, because write_timing_model counts the
# clock port's driver into every arc and the output load into every
# clock-to-output table. ctl_clk is taken out before anything refers to it,
# so that clk reaches the control registers through the divider's gate: the
# model gives arcs only against clocks on ports, and with ctl_clk defined the
# AXI4-Lite ports would have none. Deleting it once the port budgets refer
# to it crashes OpenSTA.
read_sdc constraints/clocks_func.sdc
delete_generated_clock [get_clocks ctl_clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
read_sdc constraints/variation.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Check the model's constraints for driving cells and clocks
close [file tempfile check .sdc]
write_sdc -no_timestamp $check
set handle [open $check]
set text [read $handle]
close $handle
file delete $check
foreach command {set_driving_cell set_load set_input_delay set_output_delay} {
  if {[string first $command $text] >= 0} {
    fail "the model's constraints hold $command"
  }
}
if {[llength [all_clocks]] != 1} {
  fail "the model's constraints hold [llength [all_clocks]] clocks, expected clk alone"
}

# Write the timing model, marked as an estimate
set lib $views/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner -cell_name $name $lib
set handle [open $lib]
set text [read $handle]
close $handle
set note "Estimate: the SRAM macros have typical Liberty views only, which stand in at every corner"
if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
  fail "no comment attribute in $lib"
}
set handle [open $lib w]
puts -nonewline $handle $text
close $handle
written $lib
puts "views: $corner parasitics and timing model written"
