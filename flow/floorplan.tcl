# Floorplan sizing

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

# Size the core for the target utilization with macros counted, long side
# east-west. The banks stand flush with the north and south edges with their
# pins on the M4 tracks, and the rows keep the 0.27 um grid: that holds only
# when the core starts on a multiple of 2.16 um and its height is an odd
# multiple of 1.08 um. Of the two nearest such heights, the one whose width
# for the target utilization gives the aspect closest to the target is taken.
set utilization $::env(FBC_UTILIZATION)
set aspect $::env(FBC_ASPECT)
set margin $::env(FBC_MARGIN)
set height_step 2.16
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set ideal_height [expr {sqrt($core_area / $aspect)}]
set steps [expr {floor(($ideal_height - 1.08) / $height_step)}]
set best_error 1e9
foreach candidate [list [expr {1.08 + $steps * $height_step}] [expr {1.08 + ($steps + 1) * $height_step}]] {
  set candidate_width [expr {round($core_area / $candidate / $site_width) * $site_width}]
  set error [expr {abs($candidate_width / $candidate - $aspect)}]
  if {$error < $best_error} {
    set best_error $error
    set height $candidate
    set width $candidate_width
  }
}

# Place the core inside a margin for the pins
set core_x1 [expr {$margin + $width}]
set core_y1 [expr {$margin + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_x1 $core_y1]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]]

# Record the sizing
set sizing [open $::env(REPORTS_DIR)/floorplan_sizing.txt w]
puts $sizing "cell_area_um2 [format %.1f $cell_area]"
puts $sizing "macro_area_um2 [format %.1f $macro_area]"
puts $sizing "core_width_um [format %.3f $width]"
puts $sizing "core_height_um [format %.3f $height]"
puts $sizing "aspect [format %.4f [expr {$width / $height}]]"
puts $sizing "utilization [format %.4f [expr {($cell_area + $macro_area) / ($width * $height)}]]"
close $sizing
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
