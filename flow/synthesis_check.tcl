# Synthesis checks

source $::env(FBC_FLOW_DIR)/checks.tcl

# Check the constraints against the netlist
check_constraint_objects $::env(SDC_FILE)
check_timing_setup synthesis

# Check that synthesis mapped no SLVT cell, which only timing repair may use
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
if {$slvt} {
  utl::error FLW 905 "synthesis mapped $slvt SLVT cells"
}
puts "synthesis: no SLVT cell in the netlist"
