# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(FBC_SPARE_GRID) columns rows
set clearance [expr {round($::env(FBC_SPARE_CLEARANCE) * $micron)}]

# Find the macros' boxes, widened by the clearance
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

# Move a point out of any macro to the nearest side that lies in the core.
# A point is tried against every box again after each move, since the
# lanes' banks stand close together.
proc fbc_spare_clear {x y keepouts core} {
  set x0_point $x
  set y0_point $y
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set best {}
      foreach {nx ny} [list $x0 $y $x1 $y $x $y0 $x $y1] {
        if {$nx < [$core xMin] || $nx > [$core xMax] || $ny < [$core yMin] || $ny > [$core yMax]} {
          continue
        }
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $nx $ny]
        }
      }
      lassign $best distance x y
      set moved 1
    }
    if {!$moved} {
      return [list $x $y]
    }
  }

  # Where keep-outs overlap, as between two lanes' banks, the moves can
  # swing between them. Take the nearest free point straight out from the
  # grid point instead.
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  for {set distance [expr {$micron / 2}]} {$distance <= 60 * $micron} {incr distance [expr {$micron / 2}]} {
    foreach {nx ny} [list [expr {$x0_point - $distance}] $y0_point [expr {$x0_point + $distance}] $y0_point \
                       $x0_point [expr {$y0_point - $distance}] $x0_point [expr {$y0_point + $distance}]] {
      if {$nx < [$core xMin] || $nx > [$core xMax] || $ny < [$core yMin] || $ny > [$core yMax]} {
        continue
      }
      set free 1
      foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$nx > $x0 && $nx < $x1 && $ny > $y0 && $ny < $y1} {
          set free 0
          break
        }
      }
      if {$free} {
        return [list $nx $ny]
      }
    }
  }
  utl::error FLW 980 "no place for a spare cluster near ([expr {$x0_point / double($micron)}], [expr {$y0_point / double($micron)}])"
}

# Place one cluster at each point of a regular grid over the core. Each
# cluster has two tie cells, one for its gates and one for its flops.
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
set site [[lindex [$block getRows] 0] getSite]
set step_x [expr {8 * [$site getWidth]}]
set step_y [$site getHeight]
set tie_master [$db findMaster $::env(FBC_SPARE_TIE)]
set clock_net [[$block findBTerm clk] getNet]
set count 0
set cluster 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set name [format spare_%02d [incr cluster]]
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    lassign [fbc_spare_clear $x $y $keepouts $core] x y

    # Lay the cells out in five columns around the point
    set cells {}
    foreach {master_name number} $::env(FBC_SPARE_CELLS) {
      for {set index 0} {$index < $number} {incr index} {
        lappend cells $master_name
      }
    }
    set ties {}
    foreach kind {logic flop} {
      set tie [odb::dbInst_create $block $tie_master ${name}_tie_$kind]
      set net [odb::dbNet_create $block ${name}_tie_${kind}_net]
      [$tie findITerm L] connect $net
      dict set ties $kind $net
    }
    set placed [list [$block findInst ${name}_tie_logic] [$block findInst ${name}_tie_flop]]
    set index 0
    foreach master_name $cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 981 "no master $master_name for the spare cells"
      }
      regexp {^([A-Z]+[0-9]*)} $master_name kind
      set inst [odb::dbInst_create $block $master ${name}_[string tolower $kind]_[incr index]]
      set flop 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
          set flop 1
        }
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$flop && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect [dict get $ties [expr {$flop ? "flop" : "logic"}]]
        }
      }

      lappend placed $inst
    }
    set slot 0
    foreach inst $placed {
      $inst setLocation [expr {$x + (($slot % 5) - 2) * $step_x}] [expr {$y + (($slot / 5) - 2) * $step_y}]
      $inst setPlacementStatus PLACED
      incr slot
    }
    incr count [llength $placed]
    puts [format "spare cells: %s at (%.1f, %.1f), %d cells" $name [expr {$x / double($micron)}] \
      [expr {$y / double($micron)}] [llength $placed]]
  }
}

# Connect the supplies, then keep repair and the ECO off the spares. Flops
# stay free, since the tree builder stops on a sink that it may not touch.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match spare_*_tie_*_net [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
  }
}
puts "spare cells: $count cells in $cluster clusters"

source $::env(FBC_FLOW_DIR)/placement_check.tcl
