# Synthesis hierarchy

# Keep the main units as modules, so that cells can be counted by unit and
# synthesis cannot merge equal registers of different lanes into one flop
# that would then serve the whole die. Parameterised units carry their
# parameters in the module name.
set units {fbc_tile_assembler fbc_wavelet fbc_lane fbc_packer fbc_header_buffer fbc_control}
set kept {}
foreach module [split [string trim [tee -q -s result.string select -list-mod =*]] \n] {
  if {![regexp {^\\?(?:\$paramod\\)?([A-Za-z0-9_]+)} $module -> base]} {
    continue
  }
  if {$base in $units} {
    setattr -mod -set keep_hierarchy 1 =$module
    lappend kept $base
  }
}
foreach unit $units {
  if {$unit ni $kept} {
    error "synthesis: no module $unit to keep"
  }
}
puts "synthesis: keeping [llength $kept] modules of [llength $units] units"
