# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set halo $::env(FBC_HALO)
set channel $::env(FBC_CHANNEL)

# Find the banks by master, and their lane and bank by instance path
# (g_lane[N].u_lane/u_bankB/u_macro)
set banks {}
set header {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  lappend macros $inst
  switch [$master getName] {
    fakeregfile_64x64 {
      if {![regexp {lane(?:_|\\?\[)([0-9]+)} $name -> lane] ||
          ![regexp {u_bank_?([01])} $name -> bank]} {
        utl::error FLW 920 "macro placement: $name is not in a lane's bank"
      }
      dict set banks $lane $bank $inst
      set bank_width [expr {double([$master getWidth]) / $dbu}]
      set bank_height [expr {double([$master getHeight]) / $dbu}]
    }
    fakeram_256x64 {
      lappend header $inst
      set header_width [expr {double([$master getWidth]) / $dbu}]
      set header_height [expr {double([$master getHeight]) / $dbu}]
    }
    default {
      utl::error FLW 921 "macro placement: $name is an unexpected macro [$master getName]"
    }
  }
}
set lanes [lsort -integer [dict keys $banks]]
if {$lanes ni {{0 1 2} {0 1 2 3}} || [llength $header] != 1} {
  utl::error FLW 922 "macro placement: expected 3 or 4 lanes of 2 banks and 1 header SRAM, found lanes {$lanes} and [llength $header] header SRAMs"
}
dict for {lane pair} $banks {
  if {[dict size $pair] != 2} {
    utl::error FLW 923 "macro placement: lane $lane has [dict size $pair] banks"
  }
}

# Size the lanes: two banks across a channel, each inside its own halo
set lane_pitch [expr {2 * $bank_width + $channel + 2 * $halo}]

# Start the lane rows at the end of the wavelet's west third, or further west
# when the rows and the header SRAM's strip would not fit east of it
set east_limit [expr {$core_x1 - $header_width - 2 * $halo - 2 * $lane_pitch}]
set lane_x0 [expr {min($core_x0 + $core_width / 3.0, $east_limit)}]
if {$lane_x0 < $core_x0} {
  utl::error FLW 924 "macro placement: the lanes and the header SRAM need [format %.1f [expr {$core_x1 - $east_limit}]] um, the core is [format %.1f $core_width] um wide"
}

# Place a macro with its lower left corner at x y
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Lanes 0 and 1 along the north edge, 2 (and 3) along the south edge. Bank 0
# stands west with its pins facing east, bank 1 east with its pins facing
# west, so that the pins face each other across the channel. The north row is
# flipped top to bottom, which keeps the pins on the M4 tracks with the bank
# flush against the edge.
set north_y [expr {$core_y1 - $bank_height}]
set south_y $core_y0
foreach lane $lanes {
  set column [expr {$lane % 2}]
  set west_x [expr {$lane_x0 + $column * $lane_pitch + $halo}]
  set east_x [expr {$west_x + $bank_width + $channel}]
  if {$lane < 2} {
    place_at [dict get $banks $lane 0] $west_x $north_y R180
    place_at [dict get $banks $lane 1] $east_x $north_y MX
  } else {
    place_at [dict get $banks $lane 0] $west_x $south_y MY
    place_at [dict get $banks $lane 1] $east_x $south_y R0
  }
}

# Header SRAM flush with the east edge, pins facing west, centred on the
# middle band and kept on the row grid
set row_height 0.27
set header_y [expr {$core_y0 + round(($core_y1 - $core_y0 - $header_height) / 2 / $row_height) * $row_height}]
place_at [lindex $header 0] [expr {$core_x1 - $header_width}] $header_y R0

# Keep-out halos for the placer
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Check that the banks and the header SRAM are still flush after snapping
foreach inst $macros {
  set box [$inst getBBox]
  set flush [expr {[$box yMax] == [$core yMax] || [$box yMin] == [$core yMin] || [$box xMax] == [$core xMax]}]
  if {!$flush} {
    utl::error FLW 925 "macro placement: [$inst getName] is not flush with the core edge"
  }
}
