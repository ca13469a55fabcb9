// Clock gate cell model for four-state simulation

module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    // Follow the enables while the clock is low and hold them while it is
    // high. An unknown clock makes a latch that could change unknown.
    always @(CLK or ENA or SE) begin
        if (CLK === 1'b0) begin
            enable_latch = ENA | SE;
        end else if (CLK !== 1'b1 && enable_latch !== (ENA | SE)) begin
            enable_latch = 1'bx;
        end
    end

    assign GCLK = CLK & enable_latch;

    // Report an unknown gated clock to the testbench. Icarus takes 0 to x as a
    // rising edge, so the registers behind such a gate would load their reset
    // values anyway and hide a gate that is closed in reset. The divider's
    // gate is left to the testbench, because ctl_clk may be unknown until
    // the first core reset ends.
    always @(GCLK) begin
        if (GCLK !== 1'b0 && GCLK !== 1'b1 && $sformatf("%m") != "fourstate_tb.dut.u_clock_divider.u_gate.u_icg") begin
            fourstate_tb.gated_clock_unknown = 1'b1;
            fourstate_tb.gated_clock_name = $sformatf("%m");
        end
    end

endmodule
