# Clock insertion, skew and port registers

proc fail {message} {
  puts "clocks: FAIL: $message"
  exit 1
}

# Parse the limits
set insertion_limits {}
set skew_limit ""
set port_window ""
set words $::env(FBC_CLOCK_LIMITS)
while {[llength $words]} {
  set words [lassign $words option value]
  switch -- $option {
    --insertion {
      if {![regexp {^(\w+)=([0-9.]+)$} $value -> clock limit]} {
        fail "cannot read --insertion $value"
      }
      dict set insertion_limits $clock $limit
    }
    --skew { set skew_limit $value }
    --port-window { set port_window $value }
    default { fail "unknown limit $option" }
  }
}
if {![dict size $insertion_limits] || $skew_limit eq "" || $port_window eq ""} {
  fail "limits must give --insertion for each clock, --skew and --port-window"
}

# Load the layout at one corner. With both corners in one session the
# generated clock would take the slow corner's latency up to its divider at
# the fast corner too.
set corner $::env(FBC_CORNER)
set database $::env(FBC_DATABASE)
if {![file isfile $database]} {
  fail "no database $database"
}
foreach library $::env(FBC_LIBS) {
  read_liberty $library
}
read_db $database
if {[ord::get_db_block] eq "NULL"} {
  fail "$database holds no design"
}

# Read the functional constraints with the tree built, from the project root
set ::clock_tree_built 1
cd $::env(FBC_PROJECT)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Take extracted parasitics where there are some, else estimate them as the
# flow did at that stage
source $::env(FBC_KIT)/setRC.tcl
set_wire_rc -clock -layer $::env(FBC_CLOCK_LAYER)
set spef [expr {[info exists ::env(FBC_SPEF)] ? $::env(FBC_SPEF) : ""}]
if {$spef ne ""} {
  if {![file isfile $spef]} {
    fail "no parasitics $spef"
  }
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clocks: [file tail $database] at the $corner corner, $parasitics"

# Collect the sinks and the registers on port paths
source [file join [file dirname [info script]] clock_arrivals.tcl]
if {[catch {fbc_clock_sinks} sinks]} {
  fail $sinks
}
set port_registers [fbc_port_registers]
if {![dict size $port_registers]} {
  fail "no register on a port path"
}

# Judge each clock. The detail file, when asked for, lists each clock's mean,
# every flop's arrival and every port register's offset from the mean.
set detail [expr {[info exists ::env(FBC_DETAIL)] ? [open $::env(FBC_DETAIL) w] : ""}]
set report [open $::env(FBC_REPORT) w]
puts $report "clock  corner  sinks  insertion_ps  late_insertion_ps  skew_ps  mean_ps  worst_port_offset_ps  port_register"
set failures {}
foreach clock [dict keys $insertion_limits] {
  set keys [dict keys $sinks "$clock *"]
  if {[llength $keys] != 1} {
    fail "clock $clock reaches no register, or has arrivals at more than one corner"
  }
  set entries [dict get $sinks [lindex $keys 0]]
  set latencies {}
  set late {}
  foreach entry $entries {
    lassign $entry pin kind middle worst
    if {$kind ne "gate"} {
      lappend latencies $middle
      lappend late $worst
    }
  }
  if {[catch {fbc_flop_mean $entries} mean]} {
    fail "clock $clock has no flop"
  }
  set insertion [tcl::mathfunc::max {*}$latencies]
  set late_insertion [tcl::mathfunc::max {*}$late]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$latencies]}]

  if {$detail ne ""} {
    puts $detail [list mean $clock $mean]
    foreach entry $entries {
      lassign $entry pin kind middle
      if {$kind eq "flop"} {
        puts $detail [list sink $clock [get_full_name [$pin instance]] $middle]
      }
    }
  }

  # Port registers against the mean of the clock's flops
  set worst_offset 0.0
  set worst_register ""
  foreach entry $entries {
    lassign $entry pin kind middle
    set name [get_full_name [$pin instance]]
    if {$kind ne "flop" || ![dict exists $port_registers $name]} {
      continue
    }
    set offset [expr {$middle - $mean}]
    if {$detail ne ""} {
      puts $detail [list port $clock $name $offset]
    }
    if {abs($offset) > abs($worst_offset)} {
      set worst_offset $offset
      set worst_register $name
    }
    if {abs($offset) > $port_window} {
      lappend failures [format "%s: port register %s is %+.1f ps from the mean" $clock $name $offset]
    }
  }

  puts $report [format "%-6s %-6s %6d %13.1f %18.1f %8.1f %8.1f %21.1f  %s" $clock $corner [llength $latencies] \
    $insertion $late_insertion $skew $mean $worst_offset $worst_register]
  puts [format "clocks: %s at %s: %d sinks, insertion %.1f ps (late %.1f), skew %.1f ps, mean %.1f ps, worst port register %+.1f ps" \
    $clock $corner [llength $latencies] $insertion $late_insertion $skew $mean $worst_offset]
  if {$corner eq "slow" && $insertion > [dict get $insertion_limits $clock]} {
    lappend failures [format "%s: insertion %.1f ps is above %s ps" $clock $insertion [dict get $insertion_limits $clock]]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s: skew %.1f ps is above %s ps" $clock $skew $skew_limit]
  }
}
puts $report "port registers: [dict size $port_registers]"

# Each SRAM clock pin's arrival, and the lane registers' arrivals by lane,
# on clk against its flops' mean: the reach of the tree to the banks
set keys [dict keys $sinks "clk *"]
set entries [dict get $sinks [lindex $keys 0]]
set mean [fbc_flop_mean $entries]
puts $report "sram  corner  arrival_ps  offset_from_mean_ps"
set lanes {}
foreach entry $entries {
  lassign $entry pin kind middle
  set name [get_full_name [$pin instance]]
  if {$kind eq "macro"} {
    puts $report [format "%-44s %-6s %8.1f %+8.1f" $name $corner $middle [expr {$middle - $mean}]]
    puts [format "clocks: clk at %s: SRAM %s at %.1f ps (%+.1f from the mean)" $corner $name $middle [expr {$middle - $mean}]]
  } elseif {$kind eq "flop" && [regexp {g_lane\[([0-9]+)\]} $name -> lane]} {
    dict lappend lanes $lane $middle
  }
}
puts $report "lane  corner  registers  earliest_ps  mean_ps  latest_ps"
foreach lane [lsort -integer [dict keys $lanes]] {
  set times [dict get $lanes $lane]
  set lane_mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  puts $report [format "%-5d %-6s %9d %12.1f %8.1f %9.1f" $lane $corner [llength $times] \
    [tcl::mathfunc::min {*}$times] $lane_mean [tcl::mathfunc::max {*}$times]]
  puts [format "clocks: clk at %s: lane %d registers %d, %.1f to %.1f ps, mean %.1f ps" $corner $lane \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $lane_mean]
}
if {![dict size $lanes]} {
  fail "no lane register on clk"
}
close $report
if {$detail ne ""} {
  close $detail
}

# Give the verdict
puts "clocks: [dict size $port_registers] port registers, window $port_window ps, skew limit $skew_limit ps"
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "clocks: $failure"
  }
  fail "[llength $failures] misses at the $corner corner"
}
puts "clocks: pass at the $corner corner"
