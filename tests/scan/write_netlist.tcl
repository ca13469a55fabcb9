# Netlist for the scan shift simulation

read_db $::env(SCAN_DATABASE)

# Leave out cells without logic, so that no model is needed for them
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    set signals 0
    foreach mterm [$cell getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$cell getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan: wrote $::env(SCAN_NETLIST)"
