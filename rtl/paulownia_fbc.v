// Paulownia-FBC top level

// Coder lanes: 3 (paulownia_fbc) or 4 (paulownia_fbc_l4). A configuration
// selects four with the define FBC_LANES=4 in its design description and
// its flow settings, so that the units and the bench stay as they are.
`ifndef FBC_LANES
`define FBC_LANES 3
`endif

module paulownia_fbc #(
    parameter LANES = `FBC_LANES
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         s_pix_tvalid,
    output wire         s_pix_tready,
    input  wire [79:0]  s_pix_tdata,
    input  wire [23:0]  s_pix_tuser,
    input  wire         s_pix_tlast,

    output wire         m_pay_tvalid,
    input  wire         m_pay_tready,
    output wire [127:0] m_pay_tdata,
    output wire [3:0]   m_pay_tid,
    output wire [55:0]  m_pay_tuser,
    output wire         m_pay_tlast,

    output wire         m_hdr_tvalid,
    input  wire         m_hdr_tready,
    output wire [63:0]  m_hdr_tdata,
    output wire         m_hdr_tlast,

    input  wire         s_axil_aresetn,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [7:0]   s_axil_awaddr,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    output wire [1:0]   s_axil_bresp,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    input  wire [7:0]   s_axil_araddr,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,

    output wire         ctl_phase,

    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

    // Sample the core reset
    reg core_reset;

    always @(posedge clk) begin
        core_reset <= ~rst_n;
    end

    // Divide the control clock
    wire ctl_clk;

    fbc_clock_divider u_clock_divider (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .ctl_clk   (ctl_clk),
        .ctl_phase (ctl_phase)
    );

    // Control registers
    wire [6:0]  budget;
    wire        input_held;
    wire [31:0] dropped_count;
    wire [31:0] tiles_count;
    reg         block_idle;

    fbc_control #(
        .LANES (LANES)
    ) u_control (
        .ctl_clk           (ctl_clk),
        .s_axil_aresetn    (s_axil_aresetn),
        .s_axil_awvalid    (s_axil_awvalid),
        .s_axil_awready    (s_axil_awready),
        .s_axil_awaddr     (s_axil_awaddr),
        .s_axil_wvalid     (s_axil_wvalid),
        .s_axil_wready     (s_axil_wready),
        .s_axil_wdata      (s_axil_wdata),
        .s_axil_wstrb      (s_axil_wstrb),
        .s_axil_bvalid     (s_axil_bvalid),
        .s_axil_bready     (s_axil_bready),
        .s_axil_bresp      (s_axil_bresp),
        .s_axil_arvalid    (s_axil_arvalid),
        .s_axil_arready    (s_axil_arready),
        .s_axil_araddr     (s_axil_araddr),
        .s_axil_rvalid     (s_axil_rvalid),
        .s_axil_rready     (s_axil_rready),
        .s_axil_rdata      (s_axil_rdata),
        .s_axil_rresp      (s_axil_rresp),
        .budget            (budget),
        .core_reset_status (core_reset),
        .input_held        (input_held),
        .block_idle        (block_idle),
        .dropped_count     (dropped_count),
        .tiles_count       (tiles_count)
    );

    // Tile assembler
    wire [15:0] window_base;
    wire        skip_valid;
    wire [15:0] skip_from;
    wire [2:0]  skip_count;
    wire        drop_valid;
    wire [5:0]  drop_number;
    wire        drop_frame_end;
    wire        row_valid;
    wire [2:0]  row_index;
    wire [79:0] row_data;
    wire [45:0] tile_desc;
    wire        tile_start_ok;
    wire        asm_idle;

    fbc_tile_assembler u_tile_assembler (
        .clk            (clk),
        .rst_n          (rst_n),
        .core_reset     (core_reset),
        .s_pix_tvalid   (s_pix_tvalid),
        .s_pix_tready   (s_pix_tready),
        .s_pix_tdata    (s_pix_tdata),
        .s_pix_tuser    (s_pix_tuser),
        .s_pix_tlast    (s_pix_tlast),
        .budget         (budget),
        .window_base    (window_base),
        .skip_valid     (skip_valid),
        .skip_from      (skip_from),
        .skip_count     (skip_count),
        .drop_valid     (drop_valid),
        .drop_number    (drop_number),
        .drop_frame_end (drop_frame_end),
        .row_valid      (row_valid),
        .row_index      (row_index),
        .row_data       (row_data),
        .tile_desc      (tile_desc),
        .tile_start_ok  (tile_start_ok),
        .dropped_count  (dropped_count),
        .asm_idle       (asm_idle),
        .input_held     (input_held)
    );

    // Wavelet
    wire [LANES-1:0] write_valid;
    wire [3:0]       write_quad;
    wire [63:0]      write_data;
    wire [49:0]      write_desc;
    wire [LANES-1:0] lane_free;
    wire             wavelet_idle;

    fbc_wavelet #(
        .LANES (LANES)
    ) u_wavelet (
        .clk           (clk),
        .core_reset    (core_reset),
        .scan_en       (scan_en),
        .row_valid     (row_valid),
        .row_index     (row_index),
        .row_data      (row_data),
        .tile_desc     (tile_desc),
        .tile_start_ok (tile_start_ok),
        .write_valid   (write_valid),
        .write_quad    (write_quad),
        .write_data    (write_data),
        .write_desc    (write_desc),
        .lane_free     (lane_free),
        .wavelet_idle  (wavelet_idle)
    );

    // Coder lanes
    wire [LANES-1:0]     beat_valid;
    wire [LANES-1:0]     beat_ready;
    wire [128*LANES-1:0] beat_data;
    wire [2*LANES-1:0]   beat_context;
    wire [56*LANES-1:0]  beat_user;
    wire [LANES-1:0]     beat_last;
    wire [LANES-1:0]     header_valid;
    wire [16*LANES-1:0]  header_number;
    wire [7*LANES-1:0]   header_length;
    wire [LANES-1:0]     header_frame_end;
    wire [LANES-1:0]     lane_idle;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            fbc_lane #(
                .LANE (lane)
            ) u_lane (
                .clk              (clk),
                .core_reset       (core_reset),
                .scan_en          (scan_en),
                .write_valid      (write_valid[lane]),
                .write_quad       (write_quad),
                .write_data       (write_data),
                .write_desc       (write_desc),
                .lane_free        (lane_free[lane]),
                .beat_valid       (beat_valid[lane]),
                .beat_ready       (beat_ready[lane]),
                .beat_data        (beat_data[128*lane +: 128]),
                .beat_context     (beat_context[2*lane +: 2]),
                .beat_user        (beat_user[56*lane +: 56]),
                .beat_last        (beat_last[lane]),
                .header_valid     (header_valid[lane]),
                .header_number    (header_number[16*lane +: 16]),
                .header_length    (header_length[7*lane +: 7]),
                .header_frame_end (header_frame_end[lane]),
                .lane_idle        (lane_idle[lane])
            );
        end
    endgenerate

    // Payload packer
    wire packer_idle;

    fbc_packer #(
        .LANES (LANES)
    ) u_packer (
        .clk          (clk),
        .rst_n        (rst_n),
        .core_reset   (core_reset),
        .beat_valid   (beat_valid),
        .beat_ready   (beat_ready),
        .beat_data    (beat_data),
        .beat_context (beat_context),
        .beat_user    (beat_user),
        .beat_last    (beat_last),
        .m_pay_tvalid (m_pay_tvalid),
        .m_pay_tready (m_pay_tready),
        .m_pay_tdata  (m_pay_tdata),
        .m_pay_tid    (m_pay_tid),
        .m_pay_tuser  (m_pay_tuser),
        .m_pay_tlast  (m_pay_tlast),
        .packer_idle  (packer_idle)
    );

    // Header window and queue
    wire header_idle;

    fbc_header_buffer #(
        .LANES (LANES)
    ) u_header_buffer (
        .clk              (clk),
        .rst_n            (rst_n),
        .core_reset       (core_reset),
        .header_valid     (header_valid),
        .header_number    (header_number),
        .header_length    (header_length),
        .header_frame_end (header_frame_end),
        .skip_valid       (skip_valid),
        .skip_from        (skip_from),
        .skip_count       (skip_count),
        .drop_valid       (drop_valid),
        .drop_number      (drop_number),
        .drop_frame_end   (drop_frame_end),
        .window_base      (window_base),
        .m_hdr_tvalid     (m_hdr_tvalid),
        .m_hdr_tready     (m_hdr_tready),
        .m_hdr_tdata      (m_hdr_tdata),
        .m_hdr_tlast      (m_hdr_tlast),
        .tiles_count      (tiles_count),
        .header_idle      (header_idle)
    );

    // Collect the idle status
    always @(posedge clk) begin
        block_idle <= asm_idle & wavelet_idle & (&lane_idle) & packer_idle & header_idle;
    end

    // Tie off the scan outputs, which the flow connects to the chains
    assign scan_out = 16'd0;

endmodule
