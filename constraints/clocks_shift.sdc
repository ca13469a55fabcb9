# Scan shift clocks

# Shift clock, 100 MHz
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]

# Control clock in scan: test_mode holds the divider's gate open, so ctl_clk
# carries every pulse of clk. It keeps its own name so that the AXI4-Lite
# budgets stay against the clock that they have in func.
create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 1 \
    [get_pins u_clock_divider/u_gate/u_icg/GCLK]

# Clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
