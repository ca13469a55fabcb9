# Floorplan outline check

source $::env(FBC_FLOW_DIR)/scan_swap.tcl

# Measure the netlist, scan flops and macros included
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the fixed core from the settings
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
lassign $::env(FBC_UTILIZATION_WINDOW) lowest highest
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]

# Record the starting utilization
set sizing [open $::env(REPORTS_DIR)/floorplan_sizing.txt w]
puts $sizing "cell_area_um2 [format %.1f $cell_area]"
puts $sizing "macro_area_um2 [format %.1f $macro_area]"
puts $sizing "core_width_um [format %.3f $width]"
puts $sizing "core_height_um [format %.3f $height]"
puts $sizing "utilization [format %.4f $utilization]"
close $sizing
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $width $height [expr {100 * $utilization}]]

# Stop when the netlist no longer fits the frozen outline as planned
if {$utilization < $lowest || $utilization > $highest} {
  utl::error FLW 980 [format "starting utilization %.2f%% is outside %.1f%% to %.1f%%: the netlist no longer fits the outline fixed at the RTL freeze" \
    [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $highest}]]
}
