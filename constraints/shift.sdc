# Scan shift mode

source constraints/clocks_shift.sdc

# Hold scan on: in shift every clock gate is open and every flop takes its
# scan input
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc
source constraints/variation.sdc
