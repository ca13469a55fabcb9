// Control registers

module fbc_control #(
    parameter LANES = 4
) (
    input  wire        ctl_clk,
    input  wire        s_axil_aresetn,

    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [7:0]  s_axil_awaddr,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    output reg  [1:0]  s_axil_bresp,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    input  wire [7:0]  s_axil_araddr,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,
    output reg  [31:0] s_axil_rdata,
    output reg  [1:0]  s_axil_rresp,

    output reg  [6:0]  budget,
    input  wire        core_reset_status,
    input  wire        input_held,
    input  wire        block_idle,
    input  wire [31:0] dropped_count,
    input  wire [31:0] tiles_count
);

    localparam [31:0] IDENT      = 32'h46424331;
    localparam [31:0] CAPABILITY = {8'd0, 8'd96, 4'd0, 4'd8, 4'd3, LANES[3:0]};
    localparam [1:0]  OKAY       = 2'b00;
    localparam [1:0]  SLVERR     = 2'b10;

    // Sample the control reset
    reg control_reset;

    always @(posedge ctl_clk) begin
        control_reset <= ~s_axil_aresetn;
    end

    // The handshake registers also clear from the raw reset, so that no
    // transfer completes at the edge after the one that samples it low.
    wire handshake_clear = ~s_axil_aresetn | control_reset;

    // Hold the ready and response valid outputs low while the reset port is
    // low. This covers the edge that first samples it, and a power-on reset
    // before the registers have been cleared.
    reg write_ready;
    reg write_response;
    reg read_ready;
    reg read_response;

    assign s_axil_awready = write_ready & s_axil_aresetn;
    assign s_axil_wready  = write_ready & s_axil_aresetn;
    assign s_axil_bvalid  = write_response & s_axil_aresetn;
    assign s_axil_arready = read_ready & s_axil_aresetn;
    assign s_axil_rvalid  = read_response & s_axil_aresetn;

    // Write address and data, taken together
    wire write_start = s_axil_awvalid & s_axil_wvalid & ~write_ready & ~write_response;
    wire write_fire  = s_axil_awready & s_axil_awvalid & s_axil_wvalid;

    always @(posedge ctl_clk) begin
        if (handshake_clear) begin
            write_ready <= 1'b0;
        end else begin
            write_ready <= write_start;
        end
    end

    // Decode the write
    wire write_budget = s_axil_awaddr == 8'h08;

    // Form the value that the register would hold after the write. Bytes
    // without a strobe keep their contents: the budget in byte 0, and 0
    // above it. Every write to BUDGET is judged, and loaded, by that value.
    wire [31:0] strobed_data = {s_axil_wdata[31:24] & {8{s_axil_wstrb[3]}},
                                s_axil_wdata[23:16] & {8{s_axil_wstrb[2]}},
                                s_axil_wdata[15:8]  & {8{s_axil_wstrb[1]}},
                                s_axil_wstrb[0] ? s_axil_wdata[7:0] : {1'b0, budget}};
    wire budget_in_range = (strobed_data[31:7] == 25'd0) &
                           (strobed_data[6:0] >= 7'd16) &
                           (strobed_data[6:0] <= 7'd64);
    wire budget_take     = write_budget & budget_in_range;
    wire write_refused   = ~write_budget | ~budget_in_range;

    // Budget register
    always @(posedge ctl_clk) begin
        if (control_reset) begin
            budget <= 7'd64;
        end else if (write_fire & budget_take) begin
            budget <= strobed_data[6:0];
        end
    end

    // Write response
    always @(posedge ctl_clk) begin
        if (handshake_clear) begin
            write_response <= 1'b0;
        end else if (write_fire) begin
            write_response <= 1'b1;
        end else if (s_axil_bready) begin
            write_response <= 1'b0;
        end
    end

    always @(posedge ctl_clk) begin
        if (write_fire) begin
            s_axil_bresp <= write_refused ? SLVERR : OKAY;
        end
    end

    // Read address
    wire read_start = s_axil_arvalid & ~read_ready & ~read_response;
    wire read_fire  = s_axil_arready & s_axil_arvalid;

    always @(posedge ctl_clk) begin
        if (handshake_clear) begin
            read_ready <= 1'b0;
        end else begin
            read_ready <= read_start;
        end
    end

    // Select the read data
    reg [31:0] read_value;
    reg        read_listed;

    always @(*) begin
        read_listed = s_axil_araddr[1:0] == 2'b00;
        case (s_axil_araddr[7:2])
            6'h00:   read_value = IDENT;
            6'h01:   read_value = CAPABILITY;
            6'h02:   read_value = {25'd0, budget};
            6'h03:   read_value = {29'd0, block_idle, input_held, core_reset_status};
            6'h04:   read_value = dropped_count;
            6'h05:   read_value = tiles_count;
            default: begin
                read_value  = 32'd0;
                read_listed = 1'b0;
            end
        endcase
    end

    // Read response
    always @(posedge ctl_clk) begin
        if (handshake_clear) begin
            read_response <= 1'b0;
        end else if (read_fire) begin
            read_response <= 1'b1;
        end else if (s_axil_rready) begin
            read_response <= 1'b0;
        end
    end

    always @(posedge ctl_clk) begin
        if (read_fire) begin
            s_axil_rdata <= read_listed ? read_value : 32'd0;
            s_axil_rresp <= read_listed ? OKAY : SLVERR;
        end
    end

endmodule
