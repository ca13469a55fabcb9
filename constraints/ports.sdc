# Port boundary and budgets

source /opt/signoff/sdc.tcl

# Model the neighbouring blocks
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Reference the port budgets to the mean clock arrival at the registers
set core_clock [at_mean_arrival clk]
set control_clock [at_mean_arrival ctl_clk]

# Pixel stream, west
set pixel_inputs [get_ports {s_pix_tvalid s_pix_tdata[*] s_pix_tuser[*] s_pix_tlast}]
set_input_delay {*}$core_clock -max 530 $pixel_inputs
set_input_delay {*}$core_clock -min 0 $pixel_inputs
set_output_delay {*}$core_clock -max 590 [get_ports s_pix_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_pix_tready]

# Payload stream, east
set payload_outputs [get_ports {m_pay_tvalid m_pay_tdata[*] m_pay_tid[*] m_pay_tuser[*] m_pay_tlast}]
set_output_delay {*}$core_clock -max 590 $payload_outputs
set_output_delay {*}$core_clock -min 0 $payload_outputs
set_input_delay {*}$core_clock -max 530 [get_ports m_pay_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_pay_tready]

# Header stream, east
set header_outputs [get_ports {m_hdr_tvalid m_hdr_tdata[*] m_hdr_tlast}]
set_output_delay {*}$core_clock -max 590 $header_outputs
set_output_delay {*}$core_clock -min 0 $header_outputs
set_input_delay {*}$core_clock -max 530 [get_ports m_hdr_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_hdr_tready]

# Core reset, northwest
set_input_delay {*}$core_clock -max 530 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# Scan and divider phase, south
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_clock -max 530 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set test_outputs [get_ports {scan_out[*] ctl_phase}]
set_output_delay {*}$core_clock -max 590 $test_outputs
set_output_delay {*}$core_clock -min 0 $test_outputs

# AXI4-Lite on the control clock, south
set control_inputs [get_ports -filter "direction == input" s_axil_*]
set control_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$control_clock -max 940 $control_inputs
set_input_delay {*}$control_clock -min 0 $control_inputs
set_output_delay {*}$control_clock -max 940 $control_outputs
set_output_delay {*}$control_clock -min 0 $control_outputs
