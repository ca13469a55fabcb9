// Payload packer

module fbc_packer #(
    parameter LANES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  core_reset,

    input  wire [LANES-1:0]      beat_valid,
    output wire [LANES-1:0]      beat_ready,
    input  wire [128*LANES-1:0]  beat_data,
    input  wire [2*LANES-1:0]    beat_context,
    input  wire [56*LANES-1:0]   beat_user,
    input  wire [LANES-1:0]      beat_last,

    output reg                   m_pay_tvalid,
    input  wire                  m_pay_tready,
    output reg  [127:0]          m_pay_tdata,
    output reg  [3:0]            m_pay_tid,
    output reg  [55:0]           m_pay_tuser,
    output reg                   m_pay_tlast,

    output wire                  packer_idle
);

    // Pick the next lane after the last one served
    localparam [2:0] LANE_COUNT = LANES[2:0];

    reg [1:0]       last_lane;
    reg [1:0]       grant_lane;
    reg [LANES-1:0] grant;
    reg             found;
    reg [2:0]       candidate;
    integer         offset;

    always @(*) begin
        grant_lane = last_lane;
        grant      = {LANES{1'b0}};
        found      = 1'b0;
        for (offset = 1; offset <= LANES; offset = offset + 1) begin
            candidate = {1'b0, last_lane} + offset[2:0];
            if (candidate >= LANE_COUNT) begin
                candidate = candidate - LANE_COUNT;
            end
            if (!found && beat_valid[candidate[1:0]]) begin
                found            = 1'b1;
                grant_lane       = candidate[1:0];
                grant[candidate[1:0]] = 1'b1;
            end
        end
    end

    // Take a beat whenever the skid register is empty
    reg  skid_valid;
    wire take = found & ~skid_valid;

    assign beat_ready = grant & {LANES{~skid_valid}};

    always @(posedge clk) begin
        if (core_reset) begin
            last_lane <= 2'd0;
        end else if (take) begin
            last_lane <= grant_lane;
        end
    end

    // Select the granted lane's beat
    reg [127:0] pick_data;
    reg [3:0]   pick_id;
    reg [55:0]  pick_user;
    reg         pick_last;

    always @(*) begin
        pick_data = beat_data[128*grant_lane +: 128];
        pick_id   = {grant_lane, beat_context[2*grant_lane +: 2]};
        pick_user = beat_user[56*grant_lane +: 56];
        pick_last = beat_last[grant_lane];
    end

    // Skid register
    reg [127:0] skid_data;
    reg [3:0]   skid_id;
    reg [55:0]  skid_user;
    reg         skid_last;

    wire output_open = ~m_pay_tvalid | m_pay_tready;

    always @(posedge clk) begin
        if (core_reset) begin
            skid_valid <= 1'b0;
        end else if (output_open) begin
            skid_valid <= 1'b0;
        end else if (take) begin
            skid_valid <= 1'b1;
        end
    end

    // Load the skid data on every beat taken, so that m_pay_tready reaches
    // only the output registers
    always @(posedge clk) begin
        if (take) begin
            skid_data <= pick_data;
            skid_id   <= pick_id;
            skid_user <= pick_user;
            skid_last <= pick_last;
        end
    end

    // Output registers. The valid also clears from rst_n itself, so that no
    // beat is offered in the first cycle of a core reset.
    always @(posedge clk) begin
        if (~rst_n | core_reset) begin
            m_pay_tvalid <= 1'b0;
        end else if (output_open) begin
            m_pay_tvalid <= skid_valid | take;
        end
    end

    always @(posedge clk) begin
        if (output_open & skid_valid) begin
            m_pay_tdata <= skid_data;
            m_pay_tid   <= skid_id;
            m_pay_tuser <= skid_user;
            m_pay_tlast <= skid_last;
        end else if (output_open & take) begin
            m_pay_tdata <= pick_data;
            m_pay_tid   <= pick_id;
            m_pay_tuser <= pick_user;
            m_pay_tlast <= pick_last;
        end
    end

    assign packer_idle = ~m_pay_tvalid & ~skid_valid;

endmodule
