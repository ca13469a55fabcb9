# Implementation constraints

# Time the functional clocks with scan_en and test_mode left free, so that
# placement and repair also see the shift paths, hold included. The mode files
# pin them down for sign-off.
source constraints/clocks_func.sdc
source constraints/ports.sdc
source constraints/variation.sdc

# Give the scan controls about 9.4 ns for setup: eight clk cycles, or four
# ctl_clk cycles. They are held at 0 in func, and scan_en changes only in
# scan test, whose clock has a 10 ns period, so the scan enable tree need not
# be built for 850 MHz. The shift mode times scan_en against that clock with
# its 530 ps budget, 0.6 ns looser than this. test_mode is static in every
# mode. The hold checks stay on the launching edge.
set scan_controls [get_ports {scan_en test_mode}]
set_multicycle_path -setup -end 8 -from $scan_controls -to [get_clocks clk]
set_multicycle_path -hold -end 7 -from $scan_controls -to [get_clocks clk]
set_multicycle_path -setup -end 4 -from $scan_controls -to [get_clocks ctl_clk]
set_multicycle_path -hold -end 3 -from $scan_controls -to [get_clocks ctl_clk]
