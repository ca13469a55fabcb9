# Clock tree setup

# Estimate and route clock wires on the upper layers. The platform estimates
# clock wires at 51 mohm/um, while M5 has 19.
set_wire_rc -clock -layer $::env(FBC_CLOCK_LAYER)
set_routing_layers -clock $::env(FBC_CLOCK_LAYERS)

# Take the SRAM clock pins off their nets. The tree builder would otherwise
# give the macros a tree of their own, clocked well ahead of the registers
# beside them, and the post-tree script hangs them on the register tree.
set ::fbc_macro_clocks {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 970 "[get_full_name $pin] has no clock net"
  }

  # The banks take both their clocks from one net
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $net} {
      lappend ::fbc_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
if {![llength $::fbc_macro_clocks]} {
  utl::error FLW 971 "no SRAM clock pin found"
}
puts "clock tree: [llength $::fbc_macro_clocks] SRAM clock pins taken off the tree"

# Build the tree of BUFx12-class buffers. The non-default rule goes on after
# timing repair, which stops on a net that already has one (ODB-0445).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list $::env(FBC_CLOCK_BUFFERS) -root_buf $::env(FBC_CLOCK_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
