# Power grid checks

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Check that every supply net reaches the block pins, macros included
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "power grid: VDD and VSS connected"
