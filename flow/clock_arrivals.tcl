# Clock arrivals at the sinks

# Give a sink's rising-edge arrival by clock and corner, as a pair: midway
# between early and late, and late
proc fbc_sink_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
        continue
      }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      dict lappend found "$clock $corner" [sta::time_sta_ui $time]
    }
    $paths finish
  }
  set result {}
  dict for {key times} $found {
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    dict set result $key [list [expr {($early + $late) / 2.0}] $late]
  }
  return $result
}

# List every register clock pin by clock and corner as {pin kind middle late},
# where kind is flop, macro or gate
proc fbc_clock_sinks {} {
  sta::worst_slack_cmd max
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match ICG* [$master getName]]} {
      set kind gate
    } else {
      set kind flop
    }
    set times [fbc_sink_arrivals $pin]
    if {![dict size $times]} {
      error "[get_full_name $pin] has no propagated clock arrival"
    }
    dict for {key value} $times {
      dict lappend sinks $key [list $pin $kind {*}$value]
    }
  }
  return $sinks
}

# Name the registers on port paths. scan_en and test_mode are constants in
# the functional mode, so their fanout is left out.
proc fbc_port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$end pin]
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  foreach end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 10 \
                 -unique_paths_to_endpoint] {
    set pin [[[$end path] start_path] pin]
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  return $registers
}

# Give the mean middle arrival of a clock's flops at one corner
proc fbc_flop_mean {entries} {
  set times {}
  foreach entry $entries {
    lassign $entry pin kind middle
    if {$kind eq "flop"} {
      lappend times $middle
    }
  }
  if {![llength $times]} {
    error "no flop on the clock"
  }
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}
