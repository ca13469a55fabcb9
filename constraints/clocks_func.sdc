# Functional clocks

# Core clock, 850 MHz
create_clock -name clk -period 1176.47 -waveform {0 588.235} [get_ports clk]

# Control clock: the divider's gate passes every other pulse of clk, so ctl_clk
# is high for the first quarter of its 2353 ps period. It is defined on the
# gate's output because a generated clock on the divider's own register output
# stops the tree builder.
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clock_divider/u_gate/u_icg/GCLK]

# Clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
