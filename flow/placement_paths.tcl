# Worst setup paths by unit before the tree

proc fail {message} {
  puts "paths: FAIL: $message"
  exit 1
}

# Load the placed design at one corner with ideal clocks
set database $::env(FBC_DATABASE)
if {![file isfile $database]} {
  fail "no database $database"
}
foreach library $::env(FBC_LIBS) {
  read_liberty $library
}
read_db $database
cd $::env(FBC_PROJECT)
read_sdc constraints/flow.sdc
source $::env(FBC_KIT)/setRC.tcl
estimate_parasitics -placement

# Name a pin's unit from its instance path
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return "port"
  }
  set name [get_full_name [$pin instance]]
  if {[regexp {^g_lane\[([0-9]+)\]} $name -> lane]} {
    return "lane $lane"
  }
  if {[regexp {^u_(\w+?)/} $name -> unit]} {
    return $unit
  }
  return "top"
}

# Summarise the design and list the worst endpoints with their units
set worst [sta::worst_slack_cmd max]
puts [format "paths: worst setup slack %.1f ps, TNS %.1f ps (%s)" [sta::time_sta_ui $worst] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [file tail $database]]
set by_pair {}
set count 0
foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
  set start [[[$end path] start_path] pin]
  set finish [$end pin]
  set pair "[unit_of $start] -> [unit_of $finish]"
  set slack [sta::time_sta_ui [$end slack]]
  if {![dict exists $by_pair $pair]} {
    dict set by_pair $pair [list $slack 0 [get_full_name $start] [get_full_name $finish]]
  }
  set entry [dict get $by_pair $pair]
  lset entry 1 [expr {[lindex $entry 1] + 1}]
  dict set by_pair $pair $entry
  incr count
}
if {!$count} {
  fail "no setup path found"
}
puts "paths: worst path of each unit pair among the $count worst endpoints"
dict for {pair entry} $by_pair {
  lassign $entry slack endpoints start finish
  puts [format "paths: %-34s %8.1f ps  %4d endpoints  %s -> %s" $pair $slack $endpoints $start $finish]
}
