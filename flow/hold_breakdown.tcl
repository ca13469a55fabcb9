# Hold buffer breakdown

proc fail {message} {
  puts "hold breakdown: FAIL: $message"
  exit 1
}

proc say {message} {
  puts "hold breakdown: $message"
  flush stdout
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "no file $path"
  }
  return $path
}

proc read_lines {path} {
  set handle [open [need_file $path]]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  return [lsearch -all -inline -not -exact $lines ""]
}

proc write_lines {path lines} {
  set handle [open $path w]
  foreach line $lines {
    puts $handle $line
  }
  close $handle
}

set script [file normalize [info script]]
set work [file normalize [need FBC_WORK]]
set step [expr {[info exists ::env(FBC_STEP)] ? $::env(FBC_STEP) : "all"}]
set hold_pattern {(^|/)(hold[0-9]+|hold_fix_[0-9]+|eco_hold_[0-9]+)$}
set results [file normalize [need FBC_RESULTS]]

# Cell roles by master name
proc cell_role {cell} {
  switch -glob -- $cell {
    SDF* {return scan_flop}
    DFF* - ASYNC_DFF* {return flop}
    ICG* {return clock_gate}
    fakeram* - fakeregfile* {return macro}
    BUF* - HB* {return buffer}
    INV* - CKINV* {return inverter}
    default {return logic}
  }
}

proc pin_cell {pin} {
  return [get_property [$pin instance] ref_name]
}

# Name the kind of timing endpoint that a pin is
proc end_kind {pin} {
  if {[$pin is_top_level_port]} {
    return output_port
  }
  set port [get_property $pin lib_pin_name]
  switch [cell_role [pin_cell $pin]] {
    scan_flop {return [expr {$port in {SI SE D} ? $port : "flop_$port"}]}
    flop {return [expr {$port eq "D" ? "D" : "flop_$port"}]}
    clock_gate {return [expr {$port eq "ENA" ? "gate_ENA" : "gate_$port"}]}
    macro {return macro}
    default {return other_$port}
  }
}

proc start_kind {pin} {
  if {[$pin is_top_level_port]} {
    return input_port
  }
  set role [cell_role [pin_cell $pin]]
  if {$role in {scan_flop flop}} {
    return register
  }
  return $role
}

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# Hold slack at a pin in ps, or untimed
proc pin_slack {pin} {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return untimed
  }
  return [format %.2f $slack]
}

# Find the hold buffers of the loaded design, by full name
proc hold_buffers {} {
  set found {}
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[regexp $::hold_pattern $name]} {
      if {[cell_role [get_property $inst ref_name]] ne "buffer"} {
        fail "$name is a [get_property $inst ref_name], not a buffer"
      }
      dict set found $name $inst
    }
  }
  if {![dict size $found]} {
    fail "no hold buffer found"
  }
  return $found
}

proc input_pin {inst} {
  return [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
}

proc output_pin {inst} {
  return [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
}

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      return [sta::find_pin [get_full_name $port]]
    }
  }
  return ""
}

proc loads_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend loads [sta::find_pin [get_full_name $port]]
    }
  }
  return $loads
}

# Read the layout at one corner with its extracted parasitics, or with the
# nets around removed buffers estimated on top of them
proc read_layout {libraries} {
  foreach library $libraries {
    read_liberty $library
  }
  read_db [need_file $::results/6_final.odb]
  set ::clock_tree_built 1
}

proc read_parasitics {estimated} {
  source [need FBC_KIT]/setRC.tcl
  set_wire_rc -clock -layer [need FBC_CLOCK_LAYER]

  # Estimate every net first, so that the estimator is set up and nets that
  # the extraction does not know keep an estimate. The SPEF then replaces
  # the estimate on every net it holds.
  estimate_parasitics -placement
  read_spef [need_file $::results/6_final.spef]
  foreach pin $estimated {
    est::estimate_parasitic_net [get_nets -of_objects $pin]
  }
}

proc read_constraints {mode} {
  cd [need FBC_PROJECT]
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]

  # Leave test_mode free in shift, as the project's timing session does, so
  # that ctl_clk keeps its source latency through the divider's gate
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
  }
  cd $::work
}

# Clock gate and leaf net above a register's clock pin
proc clock_source {pin} {
  set net [get_nets -quiet -of_objects $pin]
  set leaf [expr {$net eq "" ? "" : [get_full_name $net]}]
  if {[info exists ::gate_of($leaf)]} {
    return [list $leaf $::gate_of($leaf)]
  }
  set gate ungated
  for {set level 0} {$level < 40} {incr level} {
    set driver [driver_of $pin]
    if {$driver eq "" || [$driver is_top_level_port]} {
      break
    }
    set role [cell_role [pin_cell $driver]]
    if {$role eq "clock_gate"} {
      set gate [get_full_name [$driver instance]]
      break
    }
    if {$role ni {buffer inverter}} {
      set gate "[get_full_name [$driver instance]] ([pin_cell $driver])"
      break
    }
    set pin [input_pin [$driver instance]]
  }
  set ::gate_of($leaf) $gate
  return [list $leaf $gate]
}

proc block_of {name} {
  if {[regexp {^g_lane\[([0-9]+)\]} $name -> lane]} {
    return lane$lane
  }
  return [lindex [split $name /] 0]
}

# Stage step: list the hold buffers of one database
if {$step eq "stage"} {
  read_db [need_file [need FBC_STAGE_DATABASE]]
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $hold_pattern $name]} {
      lappend names "$name\t[[$inst getMaster] getName]"
    }
  }
  write_lines [need FBC_OUTPUT] $names
  say "[llength $names] hold buffers in [file tail $::env(FBC_STAGE_DATABASE)]"
  exit 0
}

# Classification step: trace each hold buffer at the fast corner
if {$step eq "classify"} {
  set mode [need FBC_MODE]
  read_layout [need FBC_FAST_LIBS]
  read_parasitics {}
  read_constraints $mode
  say "$mode fast: worst hold slack [ps [sta::worst_slack_cmd min]] ps"
  set buffers [hold_buffers]
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # Follow each buffer up through other hold buffers to the driver, and
  # down to the pins that its chain feeds
  set rows {}
  dict for {name inst} $buffers {
    set pin [input_pin $inst]
    set depth 0
    set driver [driver_of $pin]
    while {$driver ne "" && ![$driver is_top_level_port]
           && [dict exists $buffers [get_full_name [$driver instance]]]} {
      incr depth
      set driver [driver_of [input_pin [$driver instance]]]
    }
    set loads {}
    set pending [list [output_pin $inst]]
    while {[llength $pending]} {
      set pending [lassign $pending from]
      foreach load [loads_of $from] {
        if {![$load is_top_level_port] && [dict exists $buffers [get_full_name [$load instance]]]} {
          lappend pending [output_pin [$load instance]]
        } else {
          lappend loads "[get_full_name $load]:[end_kind $load]"
        }
      }
    }
    set master [[sta::sta_to_db_inst $inst] getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {$driver eq ""} {
      set driven "none\tnone"
    } else {
      set driven "[get_full_name $driver]\t[start_kind $driver]"
    }
    lappend rows [join [list $name [$master getName] [format %.5f $area] $driven $depth [join $loads ,]] \t]
  }
  if {$mode eq "func"} {
    write_lines $work/buffers.tsv $rows
  }

  # Find the endpoints behind each buffer, with the worst hold path to each
  set rows {}
  set count 0
  set untimed 0
  dict for {name inst} $buffers {
    set ends [find_timing_paths -path_delay min -through [output_pin $inst] \
      -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
      incr untimed
    }

    # Read the path ends before the endpoint slacks, whose search frees them
    set found {}
    foreach end $ends {
      set endpoint [$end pin]
      set start [[[$end path] start_path] pin]
      set launch [get_property $end startpoint_clock]
      set capture [$end target_clk]
      lappend found [list $endpoint $name [get_full_name $endpoint] [end_kind $endpoint] \
        [get_full_name $start] [start_kind $start] \
        [expr {$launch eq "" || $launch eq "NULL" ? "none" : [get_name $launch]}] \
        [expr {$capture eq "" || $capture eq "NULL" ? "none" : [get_name $capture]}] \
        [ps [$end slack]]]
    }
    foreach entry $found {
      lappend rows [join [list {*}[lrange $entry 1 end] [pin_slack [lindex $entry 0]]] \t]
    }
    if {[incr count] % 500 == 0} {
      say "$mode: $count of [dict size $buffers] buffers traced"
    }
  }
  write_lines $work/ends_$mode.tsv $rows
  say "$mode: [dict size $buffers] buffers, [llength $rows] buffer endpoints, $untimed buffers on no timed path"
  if {$mode ne "func"} {
    exit 0
  }

  # Pair each scan flop with the flop or port that drives its scan input.
  # Each clock pin's nominal arrival is taken midway between its early and
  # late rising arrivals, since the derates are symmetric. The clock term of
  # the check is the capture clock's late arrival less the launch clock's
  # early one, less the reconvergence credit, plus the uncertainty.
  set rows {}
  foreach inst [get_cells *] {
    if {[cell_role [get_property $inst ref_name]] ne "scan_flop"} {
      continue
    }
    set capture [get_full_name $inst]
    set scan_input [$inst find_pin SI]
    set repairs 0
    set others 0
    set driver [driver_of $scan_input]
    while {$driver ne "" && ![$driver is_top_level_port]
           && [cell_role [pin_cell $driver]] eq "buffer"} {
      if {[dict exists $buffers [get_full_name [$driver instance]]]} {
        incr repairs
      } else {
        incr others
      }
      set driver [driver_of [input_pin [$driver instance]]]
    }
    if {$driver eq ""} {
      continue
    }
    set capture_clock [$inst find_pin CLK]
    set capture_source [clock_source $capture_clock]
    set kind [start_kind $driver]
    set skews {none none none}
    if {$kind eq "register"} {
      set launch [$driver instance]
      set launch_clock [$launch find_pin CLK]
      set launch_source [clock_source $launch_clock]
      set launch_name [get_full_name $launch]
      set early [get_property $launch_clock arrival_min_rise]
      set late [get_property $capture_clock arrival_max_rise]
      set nominal [expr {($late + [get_property $capture_clock arrival_min_rise]
                          - $early - [get_property $launch_clock arrival_max_rise]) / 2.0}]
      set end [lindex [find_timing_paths -path_delay min -to $scan_input] 0]
      if {$end ne ""} {
        set term [expr {[sta::time_sta_ui [$end data_required_time]] - [sta::time_sta_ui [$end margin]] - $early}]
        set skews [list [format %.2f $nominal] [format %.2f [expr {$late - $early}]] [format %.2f $term]]
      }
    } else {
      set launch_source {none none}
      set launch_name [get_full_name $driver]
    }
    lappend rows [join [list $capture $launch_name $kind $repairs $others \
      {*}$launch_source {*}$capture_source [block_of $launch_name] [block_of $capture] \
      {*}$skews [pin_slack $scan_input]] \t]
  }
  write_lines $work/pairs.tsv $rows
  say "func: [llength $rows] scan inputs paired"

  # Show which hold arc the timer takes at one scan input with scan_en held
  # at 0: the example pair across lanes
  set flop [get_cells -quiet [need FBC_ARC_FLOP]]
  if {[llength $flop] != 1} {
    fail "no single flop $::env(FBC_ARC_FLOP)"
  }
  set arcs $work/liberty_arcs.rpt
  set handle [open $arcs w]
  puts $handle "cell [get_property $flop ref_name], SE at [sta::pin_sim_logic_value [$flop find_pin SE]] by case analysis"
  close $handle
  sta::redirect_file_append_begin $arcs
  report_edges -from [$flop find_pin CLK] -to [$flop find_pin SI]
  report_checks -path_delay min -to [$flop find_pin SI] -format full_clock_expanded -digits 2
  puts "With the unconditional arcs disabled (sta_cond_default_arcs_enabled 0):"
  set ::sta_cond_default_arcs_enabled 0
  report_checks -path_delay min -to [$flop find_pin SI] -digits 2
  sta::redirect_file_end
  say "func: arcs at [get_full_name $flop]/SI written to [file tail $arcs]"
  exit 0
}

# Power step: each instance at the typical corner with the workload's
# activity, as sign-off takes it: drivers and loads from the SDC, no clocks
if {$step eq "power"} {
  read_layout [need FBC_TT_LIBS]
  read_spef [need_file $results/6_final.spef]
  foreach line [read_lines [need FBC_PROJECT]/constraints/ports.sdc] {
    if {[regexp {^(set_driving_cell|set_load) } $line]} {
      eval $line
    }
  }
  namespace eval ::so {}
  source [need_file [need FBC_ACTIVITY]]
  set buffers [hold_buffers]
  set totals {0.0 0.0 0.0 0.0}
  set macros {}
  set rows {}
  set unannotated 0
  foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set totals [lmap total $totals part $power {expr {$total + $part}}]
    set name [get_full_name $inst]
    if {[dict exists $buffers $name]} {
      lappend rows [join [list $name {*}$power] \t]
      foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
          continue
        }
        if {[lindex [get_property $pin activity] 2] ne "user"} {
          incr unannotated
        }
      }
    }
    if {[cell_role [get_property $inst ref_name]] eq "macro"} {
      dict lappend macros [get_property $inst ref_name] [lindex $power 3]
    }
  }
  if {$unannotated} {
    fail "$unannotated hold buffer pins have no activity from [file tail $::env(FBC_ACTIVITY)]"
  }
  write_lines $work/power.tsv $rows
  set lines [list [join [list cells {*}$totals] \t]]
  dict for {master watts} $macros {
    lappend lines [join [list macro $master [llength $watts] [tcl::mathop::+ {*}$watts]] \t]
  }
  write_lines $work/power_total.tsv $lines
  say [format "typical: cells %.3f mW, %d hold buffers %.3f mW" [expr {[lindex $totals 3] * 1e3}] \
    [llength $rows] [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex [split $row \t] 4}]] * 1e3}]]
  exit 0
}

# Slack step: endpoint hold slack at the fast corner with a class's buffers
# removed, or with the nets around every hold buffer estimated for reference
if {$step eq "slack"} {
  set mode [need FBC_MODE]
  set removed [read_lines [need FBC_REMOVE]]
  read_layout [need FBC_FAST_LIBS]
  set buffers [hold_buffers]
  set estimated {}
  if {[llength $removed]} {
    set unmatched [lmap name $removed {expr {[dict exists $buffers $name] ? [continue] : $name}}]
    if {[llength $unmatched]} {
      fail "[llength $unmatched] buffers to remove not found, first [lindex $unmatched 0]"
    }

    # Take the nearest driver that stays, to estimate its merged net later
    set doomed {}
    foreach name $removed {
      dict set doomed $name 1
    }
    foreach name $removed {
      set driver [driver_of [input_pin [dict get $buffers $name]]]
      while {$driver ne "" && ![$driver is_top_level_port]
             && [dict exists $doomed [get_full_name [$driver instance]]]} {
        set driver [driver_of [input_pin [$driver instance]]]
      }
      if {$driver eq ""} {
        fail "$name has no driver"
      }
      dict set estimated [get_full_name $driver] $driver
    }

    # Remove by instance, never by pattern: an empty list strips every
    # buffer of the design, the clock tree included
    set instances [lmap name $removed {dict get $buffers $name}]
    if {![llength $instances]} {
      fail "empty removal list"
    }
    rsz::remove_buffers_cmd $instances
    set kept [hold_buffers]
    set left [llength [lmap name $removed {expr {[dict exists $kept $name] ? $name : [continue]}}]]
    if {$left || [dict size $kept] != [dict size $buffers] - [llength $removed]} {
      fail "removal left $left of [llength $removed] buffers, [dict size $kept] hold buffers in the design"
    }
    say "$mode: [llength $removed] hold buffers removed, [dict size $estimated] merged nets to estimate"
  } elseif {[need FBC_AROUND]} {
    dict for {name inst} $buffers {
      set driver [driver_of [input_pin $inst]]
      if {$driver ne ""} {
        dict set estimated $name,in $driver
      }
      dict set estimated $name,out [output_pin $inst]
    }
    say "$mode: no buffer removed, [dict size $estimated] nets around the hold buffers to estimate"
  } else {
    say "$mode: no buffer removed, extracted parasitics alone"
  }
  read_parasitics [dict values $estimated]
  read_constraints $mode
  say "$mode fast: worst hold slack [ps [sta::worst_slack_cmd min]] ps"

  # Report the listed endpoints
  set instances {}
  foreach inst [get_cells *] {
    dict set instances [get_full_name $inst] $inst
  }
  set rows {}
  foreach name [read_lines [need FBC_ENDPOINTS]] {
    set split [string last / $name]
    set instance [string range $name 0 [expr {$split - 1}]]
    if {$split < 0} {
      set pin [sta::find_pin $name]
    } elseif {[dict exists $instances $instance]} {
      set pin [[dict get $instances $instance] find_pin [string range $name [expr {$split + 1}] end]]
    } else {
      set pin NULL
    }
    if {$pin eq "NULL" || $pin eq ""} {
      fail "endpoint $name not found"
    }
    lappend rows "$name\t[pin_slack $pin]"
  }
  write_lines [need FBC_OUTPUT] $rows
  say "$mode: [llength $rows] endpoints reported"
  exit 0
}

if {$step ne "all"} {
  fail "unknown step $step"
}

# Run sub-sessions of this script, a few at a time, each with one corner
proc run_sessions {sessions} {
  set jobs [expr {[info exists ::env(FBC_JOBS)] ? $::env(FBC_JOBS) : 1}]
  set running {}
  set failed {}
  while {[llength $sessions] || [dict size $running]} {
    while {[llength $sessions] && [dict size $running] < $jobs} {
      set sessions [lassign $sessions session]
      lassign $session name environment
      set log $::work/$name.log
      file delete $::work/$name.exit
      exec env {*}$environment sh -c "openroad -no_splash -threads 1 -exit $::script > $log 2>&1; echo \$? > $::work/$name.exit" &
      dict set running $name $log
      say "started $name"
    }
    after 3000
    foreach name [dict keys $running] {
      if {[file exists $::work/$name.exit]} {
        set code [string trim [lindex [read_lines $::work/$name.exit] 0]]
        if {$code eq ""} {
          continue
        }
        dict unset running $name
        foreach line [read_lines $::work/$name.log] {
          if {[string match "hold breakdown:*" $line]} {
            puts "  $line"
          }
        }
        flush stdout
        if {$code ne "0"} {
          lappend failed $name
        }
      }
    }
  }
  if {[llength $failed]} {
    fail "sessions [join $failed {, }] failed, see their logs in $::work"
  }
}

proc with {step args} {
  return [list FBC_STEP=$step FBC_WORK=$::work FBC_RESULTS=$::results {*}$args]
}

# Check the inputs
file mkdir $work
set project [file normalize [need FBC_PROJECT]]
set logs [need FBC_LOGS]
set signoff [need FBC_SIGNOFF]
foreach path [list $results/4_cts.odb $results/5_1_grt.odb $results/5_3_fillcell.odb $results/5_4_eco.odb \
                $results/6_final.odb $results/6_final.spef $logs/4_1_cts.log $logs/5_1_grt.log $logs/5_4_eco.log \
                [need FBC_ACTIVITY] $signoff/report.json $signoff/power/instances.tsv \
                $project/signoff/paulownia_fbc.limits.toml [need FBC_KIT]/setRC.tcl] {
  need_file $path
}
foreach variable {FBC_FAST_LIBS FBC_TT_LIBS} {
  foreach library [need $variable] {
    need_file $library
  }
}
set common [list FBC_PROJECT=$project FBC_KIT=$::env(FBC_KIT) FBC_CLOCK_LAYER=[need FBC_CLOCK_LAYER] \
  FBC_FAST_LIBS=$::env(FBC_FAST_LIBS) FBC_TT_LIBS=$::env(FBC_TT_LIBS) FBC_ACTIVITY=$::env(FBC_ACTIVITY)]
set example [expr {[info exists ::env(FBC_ARC_FLOP)] ? $::env(FBC_ARC_FLOP) : {g_lane[1].u_lane/u_slots/hold_data[51]$_DFF_P_}}]

# List the hold buffers of each stage, and trace them in both modes
set stages {4_cts 5_1_grt 5_3_fillcell 5_4_eco 6_final}
set sessions {}
foreach stage $stages {
  lappend sessions [list stage_$stage [with stage FBC_STAGE_DATABASE=$results/$stage.odb FBC_OUTPUT=$work/stage_$stage.txt]]
}
foreach mode {func shift} {
  lappend sessions [list classify_$mode [with classify {*}$common FBC_MODE=$mode FBC_ARC_FLOP=$example]]
}
lappend sessions [list power [with power {*}$common]]
run_sessions $sessions

# Reconcile the counts with the logs
proc log_count {path pattern {absent fail}} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set counts [lmap {match count} [regexp -all -inline $pattern $text] {set count}]
  if {![llength $counts]} {
    if {$absent eq "zero"} {
      say "no line matching '$pattern' in $path, so that repair counts 0"
      return 0
    }
    fail "no line matching '$pattern' in $path"
  }
  return [tcl::mathop::+ {*}$counts]
}

# From release 1.1 on, the flow's own repair after global route is skipped
# (SKIP_INCREMENTAL_REPAIR), and the ECO reports its cells round by round
set logged [dict create \
  post_tree [log_count $logs/4_1_cts.log {RSZ-0032\] Inserted ([0-9]+) hold buffers}] \
  route_repair [log_count $logs/5_1_grt.log {RSZ-0032\] Inserted ([0-9]+) hold buffers} zero] \
  hold_fix [log_count $logs/5_1_grt.log {hold repair: [0-9]+ endpoints [^\n]*, ([0-9]+) buffers}] \
  eco [log_count $logs/5_4_eco.log {eco: (?:round [0-9]+: )?([0-9]+) (?:buffers|cells inserted)}]]
set present {}
foreach stage $stages {
  dict set present $stage {}
  foreach line [read_lines $work/stage_$stage.txt] {
    dict set present $stage [lindex [split $line \t] 0] [lindex [split $line \t] 1]
  }
}
set origin {}
dict for {name master} [dict get $present 6_final] {
  if {[string match *eco_hold_* $name]} {
    dict set origin $name eco
  } elseif {[string match *hold_fix_* $name]} {
    dict set origin $name hold_fix
  } elseif {[dict exists $present 4_cts $name]} {
    dict set origin $name post_tree
  } elseif {[dict exists $present 5_1_grt $name]} {
    dict set origin $name route_repair
  } else {
    dict set origin $name unknown
  }
}
set report [list "Hold buffers by stage (instance names hold<N>, hold_fix_<N>, eco_hold_<N>)" ""]
lappend report [format "%-14s %8s %8s %8s %8s" stage hold<N> hold_fix eco_hold total]
foreach stage $stages {
  set names [dict keys [dict get $present $stage]]
  set fixes [llength [lsearch -all $names *hold_fix_*]]
  set ecos [llength [lsearch -all $names *eco_hold_*]]
  lappend report [format "%-14s %8d %8d %8d %8d" $stage [expr {[llength $names] - $fixes - $ecos}] $fixes $ecos [llength $names]]
}
set gone 0
set swapped 0
foreach stage [lrange $stages 0 end-1] {
  dict for {name master} [dict get $present $stage] {
    if {![dict exists $present 6_final $name]} {
      incr gone
    } elseif {[dict get $present 6_final $name] ne $master} {
      incr swapped
    }
  }
}
lappend report "" [format "%-14s %8s %8s" origin logged final]
foreach source {post_tree route_repair hold_fix eco} {
  set final [llength [lsearch -all [dict values $origin] $source]]
  lappend report [format "%-14s %8d %8d" $source [dict get $logged $source] $final]
}
lappend report [format "%-14s %8d %8d" total [tcl::mathop::+ {*}[dict values $logged]] [dict size $origin]]
set unknown [llength [lsearch -all [dict values $origin] unknown]]
lappend report "buffers of earlier stages missing from 6_final: $gone, with another master there: $swapped,\
  of unknown origin: $unknown"
set masters {}
dict for {name master} [dict get $present 6_final] {
  dict incr masters $master
}
lappend report "masters in 6_final: $masters" ""

# Class of each buffer endpoint. Scan inputs and clock gate enables go by
# the pin, and data pins by the launch: a port, the other clock, or a
# register.
proc end_class {end_kind start_kind launch capture} {
  if {$end_kind eq "SI"} {
    return [expr {$start_kind eq "input_port" ? "scan_in_port" : "scan_shift"}]
  }
  if {[string match gate_* $end_kind]} {
    return clock_gate_enable
  }
  if {$end_kind eq "SE"} {
    return scan_enable
  }
  if {$start_kind eq "input_port"} {
    return input_port
  }
  if {$launch ne $capture && $launch ne "none" && $capture ne "none"} {
    return clock_crossing
  }
  if {$end_kind eq "macro"} {
    return sram_input
  }
  if {$end_kind eq "D"} {
    return register
  }
  return other_$end_kind
}

# Classify each buffer by its worst endpoint in func, or in shift where no
# func path passes it
foreach mode {func shift} {
  set ends($mode) {}
  foreach line [read_lines $work/ends_$mode.tsv] {
    lassign [split $line \t] name endpoint end_kind start start_kind launch capture slack end_slack
    dict lappend ends($mode) $name [list $endpoint [end_class $end_kind $start_kind $launch $capture] \
      $slack $end_slack $start $launch $capture]
  }
}
set class {}
set counted {}
set mixed {}
set crossing {}
dict for {name source} $origin {
  set mode [expr {[dict exists $ends(func) $name] ? "func" : "shift"}]
  if {![dict exists $ends($mode) $name]} {
    dict set class $name untimed
    continue
  }
  set entries [lsort -real -index 2 [dict get $ends($mode) $name]]
  dict set class $name [lindex $entries 0 1]
  dict incr counted $mode
  if {[llength [lsort -unique [lmap entry $entries {lindex $entry 1}]]] > 1} {
    dict lappend mixed [lindex $entries 0 1] $name
  }
  if {[lsearch -exact [lmap entry $entries {expr {[lindex $entry 5] ne [lindex $entry 6]}}] 1] >= 0} {
    dict lappend crossing [lindex $entries 0 1] $name
  }
}
set classes [lsort -unique [dict values $class]]

# Sum the power and area of each class
set power {}
foreach line [read_lines $work/power.tsv] {
  lassign [split $line \t] name internal switching leakage total
  dict set power $name [list $internal $switching $leakage $total]
}
set cells {}
foreach line [read_lines $work/power_total.tsv] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "cells"} {
    set cells [lrange $fields 1 end]
  } else {
    dict set macro_count [lindex $fields 1] [lindex $fields 2]
  }
}
set macro_added 0.0
foreach line [read_lines $project/signoff/paulownia_fbc.limits.toml] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
    if {![info exists macro_count] || ![dict exists $macro_count $master]} {
      fail "macro_mw.$master names no macro of the layout"
    }
    set macro_added [expr {$macro_added + $milliwatts * [dict get $macro_count $master]}]
  }
}
set design [expr {[lindex $cells 3] * 1e3 + $macro_added}]
set handle [open $signoff/report.json]
set json [read $handle]
close $handle
if {![regexp {"power_mw":\s*\{\s*"value":\s*([0-9.eE+-]+)} $json -> signed]} {
  fail "no power_mw in $signoff/report.json"
}
set deviation [expr {100.0 * ($design - $signed) / $signed}]
lappend report "Power at TT with the workload's activity" "" \
  [format "cells %.3f mW (internal %.3f, switching %.3f, leakage %.4f) plus macros %.3f mW from the limits, total %.3f mW" \
    [expr {[lindex $cells 3] * 1e3}] [expr {[lindex $cells 0] * 1e3}] [expr {[lindex $cells 1] * 1e3}] \
    [expr {[lindex $cells 2] * 1e3}] $macro_added $design] \
  [format "sign-off's figure %.3f mW, this run %+.2f%%" $signed $deviation]
if {abs($deviation) > 2.0} {
  fail "the total power is [format %.2f $deviation]% off sign-off's, so per-instance shares are not trusted"
}
set theirs 0.0
set ours 0.0
foreach line [read_lines $signoff/power/instances.tsv] {
  set fields [split $line \t]
  if {[dict exists $origin [lindex $fields 0]]} {
    set theirs [expr {$theirs + [lindex $fields 5]}]
  }
}
dict for {name parts} $power {
  set ours [expr {$ours + [lindex $parts 3]}]
}
lappend report [format "hold buffers %.4f mW here, %.4f mW in sign-off's own instance table (its own extraction)" \
  [expr {$ours * 1e3}] [expr {$theirs * 1e3}]] ""

lappend report "Classes (each buffer counted once, by its worst endpoint; func, else shift)" ""
lappend report [format "%-18s %6s %6s %6s %6s %5s %9s %8s %7s %7s %8s %5s %5s" class buffers tree route fix eco \
  area_um2 power_uW %hold %total leak_nW mixed cross]
proc listed {lists group} {
  if {$group eq "all"} {
    return [llength [concat {*}[dict values $lists]]]
  }
  return [expr {[dict exists $lists $group] ? [llength [dict get $lists $group]] : 0}]
}
set areas {}
foreach line [read_lines $work/buffers.tsv] {
  dict set areas [lindex [split $line \t] 0] [lindex [split $line \t] 2]
}
foreach group [concat $classes all] {
  set members [expr {$group eq "all" ? [dict keys $class] : [dict keys [dict filter $class value $group]]}]
  set sources {}
  set area 0.0
  set watts {0.0 0.0 0.0 0.0}
  foreach name $members {
    dict incr sources [dict get $origin $name]
    set area [expr {$area + [dict get $areas $name]}]
    set watts [lmap sum $watts part [dict get $power $name] {expr {$sum + $part}}]
  }
  set count [llength $members]
  lappend report [format "%-18s %6d %6d %6d %6d %5d %9.3f %8.2f %7.2f %7.3f %8.1f %5d %5d" $group $count \
    [expr {[dict exists $sources post_tree] ? [dict get $sources post_tree] : 0}] \
    [expr {[dict exists $sources route_repair] ? [dict get $sources route_repair] : 0}] \
    [expr {[dict exists $sources hold_fix] ? [dict get $sources hold_fix] : 0}] \
    [expr {[dict exists $sources eco] ? [dict get $sources eco] : 0}] \
    $area [expr {[lindex $watts 3] * 1e6}] [expr {100.0 * [lindex $watts 3] / $ours}] \
    [expr {100.0 * [lindex $watts 3] * 1e3 / $design}] [expr {[lindex $watts 2] * 1e9}] \
    [listed $mixed $group] [listed $crossing $group]]
}
set shift_only [expr {[dict exists $counted shift] ? [dict get $counted shift] : 0}]
lappend report "classified in func: [dict get $counted func], in shift only: $shift_only"
lappend report "tree, route, fix, eco: post-tree repair, repair after global route, flow/hold_fix.tcl, flow/eco.tcl"
lappend report "mixed: the buffer also delays endpoints of other classes; cross: one of its paths launches and captures on different clocks" ""

# Endpoint classes behind the buffers, whichever class the buffers took
lappend report [format "%-18s %-6s %9s %9s" "endpoint class" mode endpoints buffers]
foreach mode {func shift} {
  set seen {}
  dict for {name entries} $ends($mode) {
    foreach entry $entries {
      dict set seen [lindex $entry 1] ends [lindex $entry 0] 1
      dict set seen [lindex $entry 1] buffers $name 1
    }
  }
  foreach group [lsort [dict keys $seen]] {
    lappend report [format "%-18s %-6s %9d %9d" $group $mode [dict size [dict get $seen $group ends]] \
      [dict size [dict get $seen $group buffers]]]
  }
}
lappend report ""

# Endpoints of each class: those of its buffers that are of the class
# themselves, and the others behind the same buffers. Sessions time them
# without the class's buffers.
set sessions {}
set endpoints {}
set behind {}
foreach group $classes {
  if {$group eq "untimed"} {
    continue
  }
  set members [dict keys [dict filter $class value $group]]
  set own {}
  set other {}
  foreach name $members {
    foreach mode {func shift} {
      if {[dict exists $ends($mode) $name]} {
        foreach entry [dict get $ends($mode) $name] {
          dict set [expr {[lindex $entry 1] eq $group ? "own" : "other"}] [lindex $entry 0] 1
        }
      }
    }
  }
  set other [dict keys [dict remove $other {*}[dict keys $own]]]
  dict set endpoints $group [dict keys $own]
  dict set behind $group $other
  write_lines $work/remove_$group.txt $members
  write_lines $work/endpoints_$group.txt [concat [dict keys $own] $other]
  foreach mode {func shift} {
    lappend sessions [list without_${group}_$mode [with slack {*}$common FBC_MODE=$mode \
      FBC_REMOVE=$work/remove_$group.txt FBC_AROUND=0 FBC_ENDPOINTS=$work/endpoints_$group.txt \
      FBC_OUTPUT=$work/without_${group}_$mode.tsv]]
  }
}
set every [lsort -unique [concat {*}[dict values $endpoints] {*}[dict values $behind]]]
write_lines $work/remove_none.txt {}
write_lines $work/endpoints_all.txt $every
foreach mode {func shift} {
  foreach around {0 1} {
    set name [expr {$around ? "estimated" : "extracted"}]_$mode
    lappend sessions [list $name [with slack {*}$common FBC_MODE=$mode FBC_REMOVE=$work/remove_none.txt \
      FBC_AROUND=$around FBC_ENDPOINTS=$work/endpoints_all.txt FBC_OUTPUT=$work/$name.tsv]]
  }
}
run_sessions $sessions

# Histogram of endpoint hold slack
set bins {-40 -20 -10 0 5 10}
proc histogram {slacks} {
  set counts [lrepeat [expr {[llength $::bins] + 1}] 0]
  foreach slack $slacks {
    set bin 0
    while {$bin < [llength $::bins] && $slack >= [lindex $::bins $bin]} {
      incr bin
    }
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
  }
  return $counts
}
proc timed {slacks} {
  return [lmap slack $slacks {expr {$slack eq "untimed" ? [continue] : $slack}}]
}
proc slack_file {path} {
  set slacks {}
  foreach line [read_lines $path] {
    dict set slacks {*}[split $line \t]
  }
  return $slacks
}

# With the buffers, on the extracted parasitics alone
foreach mode {func shift} {
  set extracted($mode) [slack_file $work/extracted_$mode.tsv]
}
lappend report "Endpoint hold slack at the fast corner, ps (bins <-40, -40..-20, -20..-10, -10..0, 0..5, 5..10, >=10)" ""
lappend report [format "%-18s %-6s %-8s %6s %7s %8s  %s" class mode buffers ends untimed worst histogram]
foreach group [dict keys $endpoints] {
  foreach mode {func shift} {
    set pins [dict get $endpoints $group]
    set without [slack_file $work/without_${group}_$mode.tsv]
    foreach {label values} [list with [lmap pin $pins {dict get $extracted($mode) $pin}] \
                              without [lmap pin $pins {dict get $without $pin}]] {
      set values [timed $values]
      set worst [expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "-"}]
      lappend report [format "%-18s %-6s %-8s %6d %7d %8s  %s" $group $mode $label [llength $values] \
        [expr {[llength $pins] - [llength $values]}] $worst [histogram $values]]
    }
    set others [timed [lmap pin [dict get $behind $group] {dict get $without $pin}]]
    if {[llength $others]} {
      lappend report [format "%-18s %-6s %-8s %6d %7s %8.1f  (endpoints of other classes behind the same buffers)" \
        $group $mode without [llength $others] "" [tcl::mathfunc::min {*}$others]]
    }
  }
}

# Estimate against extraction on the nets around every hold buffer, with
# the buffers in place: the error that the merged nets can carry
lappend report "" "Placement estimate of the nets around every hold buffer less extraction, buffers in place, ps" ""
lappend report [format "%-18s %-6s %6s %8s %8s %8s %8s %8s" class mode ends min 5% median 95% max]
foreach mode {func shift} {
  set estimated($mode) [slack_file $work/estimated_$mode.tsv]
}
foreach group [dict keys $endpoints] {
  foreach mode {func shift} {
    set differences {}
    foreach pin [dict get $endpoints $group] {
      set slack [dict get $estimated($mode) $pin]
      if {$slack ne "untimed" && [dict get $extracted($mode) $pin] ne "untimed"} {
        lappend differences [expr {$slack - [dict get $extracted($mode) $pin]}]
      }
    }
    if {![llength $differences]} {
      continue
    }
    set differences [lsort -real $differences]
    set last [expr {[llength $differences] - 1}]
    lappend report [format "%-18s %-6s %6d %8.2f %8.2f %8.2f %8.2f %8.2f" $group $mode [llength $differences] \
      [lindex $differences 0] [lindex $differences [expr {$last / 20}]] [lindex $differences [expr {$last / 2}]] \
      [lindex $differences [expr {$last - $last / 20}]] [lindex $differences end]]
  }
}

# Scan pairs: structure and clock arrivals, repaired pairs against all
set groups {repaired {} all {}}
foreach line [read_lines $work/pairs.tsv] {
  lassign [split $line \t] capture launch kind repairs others launch_leaf launch_gate capture_leaf capture_gate \
    launch_block capture_block nominal derated term slack
  if {$kind ne "register"} {
    dict lappend groups ports [list $capture $launch $repairs]
    continue
  }
  if {$nominal eq "none"} {
    fail "no hold path to the scan input of $capture"
  }
  if {$capture eq $example} {
    set example_pair "example pair: $launch to $capture, $repairs hold buffers, nominal $nominal ps,\
      late less early $derated ps, clock term $term ps, slack $slack ps"
  }
  set entry [list [expr {$launch_leaf ne $capture_leaf}] [expr {$launch_gate ne $capture_gate}] \
    [expr {$launch_block ne $capture_block}] $nominal $derated $term]
  dict lappend groups all $entry
  if {$repairs} {
    dict lappend groups repaired $entry
  }
}
set ::bins {-20 -10 0 10 20 30 40}
lappend report "" "Scan pairs, flop to flop, at FF: launch and capture on other leaf nets, clock gates, blocks" ""
lappend report [format "%-9s %6s %10s %10s %10s" pairs count other_leaf other_gate other_block]
foreach group {repaired all} {
  set entries [dict get $groups $group]
  lappend report [format "%-9s %6d %10d %10d %10d" $group [llength $entries] \
    [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] \
    [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] \
    [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]]]
}
lappend report "" "Capture minus launch clock arrival at FF, ps (bins <-20, -20..-10, -10..0, 0..10, 10..20, 20..30, 30..40, >=40)" ""
lappend report [format "%-34s %-9s %8s %8s %8s  %s" quantity pairs min median max histogram]
foreach {index label} {3 "nominal (midway early and late)" 4 "capture late less launch early" \
                       5 "clock term of the hold check"} {
  foreach group {repaired all} {
    set values [lsort -real [lmap entry [dict get $groups $group] {lindex $entry $index}]]
    lappend report [format "%-34s %-9s %8.1f %8.1f %8.1f  %s" $label $group [lindex $values 0] \
      [lindex $values [expr {[llength $values] / 2}]] [lindex $values end] [histogram $values]]
  }
}
lappend report "clock term: capture late less launch early, less the reconvergence credit, plus the hold uncertainty"
if {![info exists example_pair]} {
  fail "no scan pair captured by $example"
}
lappend report $example_pair
if {[dict exists $groups ports]} {
  foreach entry [dict get $groups ports] {
    lappend report "scan input from a port: [lindex $entry 1] to [lindex $entry 0], [lindex $entry 2] hold buffers"
  }
}

write_lines [need FBC_REPORT] $report
foreach line $report {
  puts $line
}
say "report written to $::env(FBC_REPORT)"
