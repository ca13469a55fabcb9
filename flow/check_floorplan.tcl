# Floorplan and scan check

set results $::env(FBC_RESULTS)
set failures 0

proc pass {message} {
  puts "PASS  $message"
}

proc fail {message} {
  global failures
  incr failures
  puts "FAIL  $message"
}

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

# Read the flow's settings, as make resolved them
set settings {}
set handle [open $::env(FBC_SETTINGS)]
foreach line [split [read $handle] \n] {
  if {[regexp {^([A-Z_0-9]+): ?(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $handle
foreach name {DIE_AREA CORE_AREA FBC_UTILIZATION_WINDOW FBC_HALO FBC_CHANNEL FBC_SCAN_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    puts "FAIL  setting $name is missing"
    exit 1
  }
}
set halo [dict get $settings FBC_HALO]
set channel [dict get $settings FBC_CHANNEL]
set chain_count [dict get $settings FBC_SCAN_CHAINS]

puts "== routing layers"
check {[dict get $settings MAX_ROUTING_LAYER] eq "M7"} \
  "signals route up to [dict get $settings MAX_ROUTING_LAYER] (M7 at most)"
check {[regexp {^M[1-7]$} [dict get $settings MIN_ROUTING_LAYER]]} \
  "signals route from [dict get $settings MIN_ROUTING_LAYER]"

# Starting utilization and shape, from the floorplan before taps and repair
puts "== floorplan"
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $results/2_1_floorplan.odb
set start [[$start_db getChip] getBlock]
set dbu [$start getDbUnitsPerMicron]
set core [$start getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set area 0.0
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$area / ($core_width * $core_height)}]
lassign [dict get $settings FBC_UTILIZATION_WINDOW] lowest highest
check {$utilization >= $lowest && $utilization <= $highest} \
  [format "starting utilization %.2f%% with macros, window %.1f%% to %.1f%%" \
    [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $highest}]]

# Outline against the figures fixed at the RTL freeze
proc outline {box dbu} {
  format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}
proc fixed {text} {
  format "%.3f %.3f %.3f %.3f" {*}$text
}
set die_outline [outline [$start getDieArea] $dbu]
set core_outline [outline [$start getCoreArea] $dbu]
check {$die_outline eq [fixed [dict get $settings DIE_AREA]]} \
  "die $die_outline um, fixed [fixed [dict get $settings DIE_AREA]]"
check {$core_outline eq [fixed [dict get $settings CORE_AREA]]} \
  "core $core_outline um, fixed [fixed [dict get $settings CORE_AREA]]"

# The placed design from here on
read_db $results/3_place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo_dbu [expr {round($halo * $dbu)}]

# Collect macros and cells
set banks {}
set header {}
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    set name [$inst getName]
    if {[$master getName] eq "fakeregfile_64x64" &&
        [regexp {lane(?:_|\\?\[)([0-9]+)} $name -> lane] && [regexp {u_bank_?([01])} $name -> bank]} {
      dict set banks $lane $bank $inst
    } elseif {[$master getName] eq "fakeram_256x64"} {
      lappend header $inst
    } else {
      fail "unexpected macro $name of [$master getName]"
    }
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed [expr {($cell_area + $macro_area) / $core_width / $core_height}]
puts [format "INFO  placed utilization %.1f%% with macros, taps and buffers (%.0f um2 cells, %.0f um2 macros)" \
  [expr {100 * $placed}] $cell_area $macro_area]

puts "== macros"
set lane_count [dict size $banks]
check {$lane_count in {3 4} && [llength $macros] == 2 * $lane_count + 1 && [llength $header] == 1} \
  "[llength $macros] macros: $lane_count lanes of banks and [llength $header] header SRAM"
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set inst_halo [$inst getHalo]
  set has_halo [expr {$inst_halo ne "NULL" && [$inst_halo xMin] >= $halo_dbu && [$inst_halo yMin] >= $halo_dbu &&
                      [$inst_halo xMax] >= $halo_dbu && [$inst_halo yMax] >= $halo_dbu}]
  check {$inside && $fixed && $has_halo} "[$inst getName]: inside the core, fixed, halo of $halo um"
}

# Lanes: north for 0 and 1, south for 2 (and 3), flush, pins facing across the channel
set lane_x {}
dict for {lane pair} $banks {
  if {[dict size $pair] != 2} {
    fail "lane $lane has [dict size $pair] banks"
    continue
  }
  set west [dict get $pair 0]
  set east [dict get $pair 1]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if {$lane < 2} {
    set flush [expr {[$west_box yMax] == [$core yMax] && [$east_box yMax] == [$core yMax]}]
    set edge north
  } else {
    set flush [expr {[$west_box yMin] == [$core yMin] && [$east_box yMin] == [$core yMin]}]
    set edge south
  }
  check {$flush} "lane $lane: both banks flush with the $edge edge"
  check {[$west getOrient] in {MY R180} && [$east getOrient] in {R0 MX}} \
    "lane $lane: bank 0 [$west getOrient] pins east, bank 1 [$east getOrient] pins west"
  set gap [expr {double([$east_box xMin] - [$west_box xMax]) / $dbu}]
  check {abs($gap - $channel) < 0.01} [format "lane %d: %.2f um channel between the bank pin edges" $lane $gap]
  dict set lane_x $lane [$west_box xMin]
}
if {[dict size $lane_x] >= 3} {
  check {[dict get $lane_x 0] == [dict get $lane_x 2] && [dict get $lane_x 0] < [dict get $lane_x 1] &&
         (![dict exists $lane_x 3] || [dict get $lane_x 1] == [dict get $lane_x 3])} \
    "lanes stacked north over south in columns, west to east"
  set wavelet_end [expr {[$core xMin] + [$core dx] / 3}]
  set lanes_west [expr {[dict get $lane_x 0] - $halo_dbu}]
  if {$lanes_west >= $wavelet_end} {
    pass [format "lane rows start %.1f um east of the core's west edge, beyond its west third" [expr {double($lanes_west - [$core xMin]) / $dbu}]]
  } else {
    puts [format "INFO  lane rows start %.1f um east of the core's west edge, inside its west third (%.1f um), so that the header strip fits" \
      [expr {double($lanes_west - [$core xMin]) / $dbu}] [expr {double($wavelet_end - [$core xMin]) / $dbu}]]
  }
}
if {[llength $header] == 1} {
  set box [[lindex $header 0] getBBox]
  check {[$box xMax] == [$core xMax] && [[lindex $header 0] getOrient] eq "R0"} \
    "header SRAM flush with the east edge, R0 with its pins facing west"
  set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
  check {abs(([$box yMin] + [$box yMax]) / 2.0 - $middle) < 0.5 * $dbu} "header SRAM centred on the middle band"
  set clear 1
  foreach inst $macros {
    if {$inst ne [lindex $header 0] && [[$inst getBBox] xMax] + 2 * $halo_dbu > [$box xMin]} {
      set clear 0
    }
  }
  check {$clear} "banks and their halos clear of the header SRAM's strip"
}

# Keep-outs: no standard cell inside a macro's halo
puts "== keep-outs"
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo_dbu && [$box xMin] < [$macro_box xMax] + $halo_dbu &&
        [$box yMax] > [$macro_box yMin] - $halo_dbu && [$box yMin] < [$macro_box yMax] + $halo_dbu} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
check {[llength $intruders] == 0} "no cell within $halo um of a macro ([llength $intruders] found[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}])"

# Pin sides
puts "== pins"
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}
set corner_reach [expr {round(8.0 * $dbu)}]
set south_end [expr {[$die xMin] + [$die dx] / 3}]
set misplaced {}
set counts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pin [pin_box $bterm]
  if {$pin eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign $pin layer x0 y0 x1 y1
  set left [expr {$x0 == [$die xMin]}]
  set right [expr {$x1 == [$die xMax]}]
  set bottom [expr {$y0 == [$die yMin]}]
  set top [expr {$y1 == [$die yMax]}]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set side supply
    set good [expr {$layer eq "M9"}]
  } elseif {[string match s_pix_* $name]} {
    set side west
    set good $left
  } elseif {[string match m_pay_* $name] || [string match m_hdr_* $name]} {
    set side east
    set good $right
  } elseif {[string match s_axil_* $name] || [string match scan_* $name] || $name in {test_mode ctl_phase}} {
    set side south
    set good [expr {$bottom && ($x0 + $x1) / 2 <= $south_end}]
  } elseif {$name in {clk rst_n}} {
    set side northwest
    set good [expr {($top && ($x0 + $x1) / 2 - [$die xMin] <= $corner_reach) ||
                    ($left && [$die yMax] - ($y0 + $y1) / 2 <= $corner_reach)}]
  } else {
    set side none
    set good 0
  }
  if {![regexp {^M[1-7]$} $layer] && $side ne "supply"} {
    set good 0
  }
  dict incr counts $side
  if {!$good} {
    lappend misplaced "$name ($side) on $layer at [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]"
  }
}
check {[llength $misplaced] == 0} "pins by side: $counts[expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 9]" : ""}]"

# Scan chains: trace each from scan_in[i] to scan_out[i] through buffers
puts "== scan"
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Return the scan inputs and scan_out ports that a net reaches through buffers
proc scan_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[is_buffer $inst] && [$iterm isInputSignal]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Return 1 when a flop's D comes from an input port through buffers only
proc samples_port {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return [string match -nocase *sync* [$inst getName]]
}

# Spare flops stand off the chains with their inputs tied
set scan_flops {}
set spare_flops {}
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      dict set spare_flops $inst 0
    } else {
      dict set scan_flops $inst 0
    }
  }
}
set lengths {}
set visited {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $index: scan_in\[$index\] is missing or open"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set problem ""
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set problem "[llength $sinks] scan successors after [expr {$last eq "" ? "scan_in\[$index\]" : [$last getName]}]"
      break
    }
    lassign [lindex $sinks 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        set problem "ends on $target"
      }
      break
    }
    if {[dict exists $visited $target]} {
      set problem "revisits [$target getName]"
      break
    }
    dict set visited $target $index
    incr length
    set last $target
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      set problem "[$target getName] has an open QN"
      break
    }
  }
  if {$problem eq "" && $last ne "" && [samples_port $last]} {
    set problem "ends on [$last getName], which samples an input port"
  }
  if {$problem eq ""} {
    lappend lengths $length
  } else {
    fail "chain $index: $problem"
  }
}
check {[llength $lengths] == $chain_count} "[llength $lengths] of $chain_count chains traced from scan_in to scan_out"
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  check {$longest - $shortest <= 1} "chains balanced: $shortest to $longest flops"
}
check {[dict size $visited] == [dict size $scan_flops] && [dict size $scan_flops] > 0} \
  "[dict size $visited] of [dict size $scan_flops] scan flops on a chain"
set chained_spares 0
foreach inst [dict keys $spare_flops] {
  if {[dict exists $visited $inst]} {
    incr chained_spares
  }
}
check {$chained_spares == 0} "[dict size $spare_flops] spare flops, $chained_spares of them on a chain"

# Every scan enable reaches scan_en through buffers
set scan_enable [[$block findBTerm scan_en] getNet]
set enabled {}
set queue [list $scan_enable]
while {[llength $queue]} {
  set queue [lassign $queue current]
  foreach iterm [$current getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE" && [dict exists $scan_flops $inst]} {
      dict set enabled $inst 1
    } elseif {[is_buffer $inst] && [$iterm isInputSignal]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
}
check {[dict size $enabled] == [dict size $scan_flops]} "[dict size $enabled] of [dict size $scan_flops] scan enables on scan_en"

# Non-scan flops left behind
set plain 0
foreach inst $cells {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
check {$plain == 0} "$plain flops without scan"

if {$failures} {
  puts "check-floorplan: $failures failed"
  exit 1
}
puts "check-floorplan: all passed"
