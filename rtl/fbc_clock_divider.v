// Control clock divider

module fbc_clock_divider (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire ctl_clk,
    output reg  ctl_phase
);

    // Sample the core reset
    reg core_reset;
    reg core_reset_last;

    always @(posedge clk) begin
        core_reset      <= ~rst_n;
        core_reset_last <= core_reset;
    end

    // Restart the phase in the cycle after a core reset ends. Otherwise the
    // phase toggles freely, so ctl_clk runs at half the clk rate from
    // power-on and through every reset, and a restart can only lengthen one
    // ctl_clk period. The restart is what gives the phase a known value in
    // four-state simulation.
    wire restart = core_reset_last & ~core_reset;

    reg  phase;
    wire phase_next = ~restart & ~phase;

    always @(posedge clk) begin
        phase     <= phase_next;
        ctl_phase <= phase_next;
    end

    // Open the gate every other cycle
    fbc_clock_gate u_gate (
        .clk         (clk),
        .enable      (phase),
        .test_enable (test_mode),
        .gated_clk   (ctl_clk)
    );

endmodule
