# Withdrawn shape check

set withdrawn fakeregfile_128x64
set kit $::env(FBC_KIT)
set results $::env(FBC_RESULTS)
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL  $message"
}

# Return every file below a folder
proc files_below {folder} {
  set found {}
  foreach path [glob -nocomplain -directory $folder -types f *] {
    lappend found $path
  }
  foreach path [glob -nocomplain -directory $folder -types d *] {
    lappend found {*}[files_below $path]
  }
  return $found
}

# Return 1 when a file's name or content names the shape
proc names_withdrawn {path} {
  global withdrawn
  if {[string first $withdrawn [file tail $path]] >= 0} {
    return 1
  }
  set handle [open $path rb]
  set data [read $handle]
  close $handle
  if {[file extension $path] eq ".gz"} {
    set data [zlib gunzip $data]
  }
  return [expr {[string first $withdrawn $data] >= 0}]
}

# Kit copy
if {![file exists $kit/config.mk]} {
  fail "no kit at $kit"
} else {
  set kit_files [files_below $kit]
  set named 0
  foreach path $kit_files {
    if {[names_withdrawn $path]} {
      fail "kit file $path names $withdrawn"
      incr named
    }
  }
  puts "kit: [llength $kit_files] files read, $named name $withdrawn"
}

# LEF and Liberty lists that the flow reads
foreach {kind list} [list LEF $::env(FBC_LEFS) Liberty $::env(FBC_LIBS)] {
  if {![llength $list]} {
    fail "the flow's $kind list is empty"
  }
  foreach path $list {
    if {![file exists $path]} {
      fail "$kind list entry $path does not exist"
    } elseif {[names_withdrawn $path]} {
      fail "$kind list entry $path names $withdrawn"
    }
  }
  puts "[string tolower $kind] list: [llength $list] files read"
}

# Build outputs: netlists, constraints, databases, DEF, LEF, Liberty, SPEF, GDS
if {![file exists $results/1_2_yosys.v]} {
  fail "no synthesized netlist in $results"
}
set checked 0
foreach path [files_below $results] {
  if {[file extension $path] in {.v .sdc .odb .def .lef .lib .spef .gds .gz .json .tcl}} {
    incr checked
    if {[names_withdrawn $path]} {
      fail "build output $path names $withdrawn"
    }
  }
}
puts "build outputs: $checked files read"

# Require the GDS once the final database exists. Its structure names are
# plain text, so the search above has read them.
if {[file exists $results/6_final.odb]} {
  if {![file exists $results/6_final.gds]} {
    fail "6_final.odb exists but 6_final.gds does not"
  } else {
    puts "gds: 6_final.gds read, [file size $results/6_final.gds] bytes"
  }
}

# Latest database: no library master and no instance of the shape
set databases [lsort [glob -nocomplain -directory $results {[0-9]_*.odb}]]
if {[llength $databases]} {
  set latest [lindex $databases end]
  read_db $latest
  set masters 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      incr masters
      if {[$master getName] eq $withdrawn} {
        fail "[file tail $latest] holds the master $withdrawn in [$lib getName]"
      }
    }
  }
  set instances 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr instances
    if {[[$inst getMaster] getName] eq $withdrawn} {
      fail "[file tail $latest] instantiates $withdrawn as [$inst getName]"
    }
  }
  puts "database [file tail $latest]: $masters masters, $instances instances queried"
}

if {$failures} {
  puts "check-withdrawn: $failures failed"
  exit 1
}
puts "check-withdrawn: $withdrawn appears nowhere"
