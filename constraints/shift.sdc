# Scan shift mode

source constraints/clocks_shift.sdc

# Hold test mode on: the divider's gate then passes every pulse of clk, and
# every clock gate has scan_en as its test enable. scan_en is not held: it is timed as an input
# with its 530 ps budget against the 100 MHz shift clock (ports.sdc), through
# its buffer tree to every scan flop's input mux and every clock gate's test
# enable. Both of its values are timed, so this mode also times capture: the
# functional paths at the shift clock.
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc
source constraints/variation.sdc
