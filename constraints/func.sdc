# Functional mode

source constraints/clocks_func.sdc

# Hold scan off: in func the scan enable and test mode are tied low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.sdc
source constraints/variation.sdc
