# Hand-off views

proc fail {message} {
  puts "views: FAIL: $message"
  exit 1
}

set session $::env(FBC_SESSION)
set results $::env(FBC_RESULTS)
set views $::env(FBC_VIEWS)
set name paulownia_fbc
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
cd $::env(FBC_PROJECT)
set ::clock_tree_built 1

# Write the netlist, the abstract and the functional constraints
if {$session eq "func"} {
  read_spef $views/${name}_slow.spef
  read_sdc constraints/func.sdc
  write_sdc -no_timestamp $views/${name}_func.sdc
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] ||
          [string match {DECAP*} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/${name}.v
  write_abstract_lef -bloat_occupied_layers $views/${name}.lef
  if {[file isfile $results/6_final.gds]} {
    file copy -force $results/6_final.gds $views/${name}.gds
  } else {
    fail "no GDS $results/6_final.gds"
  }
  puts "views: netlist, abstract, functional constraints and GDS written"
  exit
}

# Write the scan shift constraints
if {$session eq "shift"} {
  read_spef $views/${name}_slow.spef
  read_sdc constraints/shift.sdc
  write_sdc -no_timestamp $views/${name}_shift.sdc
  puts "views: shift constraints written"
  exit
}

# Timing model of one corner
set corner $session

# Read the functional constraints without driving cells, because
# write_timing_model would count the clock port's driver into every arc
rename ::set_driving_cell {}
rename ::sta::set_driving_cell {}
proc ::set_driving_cell {args} {}
proc ::sta::set_driving_cell {args} {}
read_sdc constraints/func.sdc

# Extract this corner's parasitics. ASAP7 has one set of extraction rules, so
# the files of the three corners hold the same values.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(FBC_RCX_RULES)
write_spef $views/${name}_$corner.spef
read_spef $views/${name}_$corner.spef

# Write the timing model with the clocks propagated and no source latency
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib
puts "views: $corner parasitics and timing model written"
