// Control clock divider

module fbc_clock_divider (
    input  wire clk,
    input  wire rst_n,
    input  wire s_axil_aresetn,
    input  wire test_mode,
    output wire ctl_clk,
    output reg  ctl_phase
);

    // Sample both resets on clk
    reg core_reset;
    reg control_reset;

    always @(posedge clk) begin
        core_reset    <= ~rst_n;
        control_reset <= ~s_axil_aresetn;
    end

    // Load the phase only while both resets are asserted, so that a reset of
    // one domain alone neither stops ctl_clk nor runs it at the clk rate.
    wire both_reset = core_reset & control_reset;

    reg  phase;
    wire phase_next = ~both_reset & ~phase;

    always @(posedge clk) begin
        phase     <= phase_next;
        ctl_phase <= phase_next;
    end

    // Open the gate every other cycle, and on every cycle during both resets
    fbc_clock_gate u_gate (
        .clk         (clk),
        .enable      (phase | both_reset),
        .test_enable (test_mode),
        .gated_clk   (ctl_clk)
    );

endmodule
