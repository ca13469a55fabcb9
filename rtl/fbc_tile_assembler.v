// Pixel tile assembler

module fbc_tile_assembler (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_reset,

    input  wire        s_pix_tvalid,
    output reg         s_pix_tready,
    input  wire [79:0] s_pix_tdata,
    input  wire [23:0] s_pix_tuser,
    input  wire        s_pix_tlast,

    input  wire [6:0]  budget,
    input  wire [15:0] window_base,

    output reg         skip_valid,
    output reg  [15:0] skip_from,
    output reg  [2:0]  skip_count,

    output reg         drop_valid,
    output reg  [5:0]  drop_number,
    output reg         drop_frame_end,

    output reg         row_valid,
    output reg  [2:0]  row_index,
    output reg  [79:0] row_data,
    output reg  [45:0] tile_desc,
    input  wire        tile_start_ok,

    output reg  [31:0] dropped_count,
    output wire        asm_idle,
    output wire        input_held
);

    localparam MODE_NORMAL = 2'd0;
    localparam MODE_DISCARD = 2'd1;
    localparam MODE_WAIT_FRAME = 2'd2;

    // Queue two input beats
    reg  [1:0]  queue_count;
    reg  [79:0] head_data;
    reg  [23:0] head_user;
    reg         head_last;
    reg  [6:0]  head_budget;
    reg  [79:0] spare_data;
    reg  [23:0] spare_user;
    reg         spare_last;
    reg  [6:0]  spare_budget;

    wire        push = s_pix_tvalid & s_pix_tready;
    wire        pop;
    wire        head_valid = (queue_count != 2'd0);
    wire [1:0]  queue_count_next = queue_count + {1'b0, push} - {1'b0, pop};
    wire        head_from_input = push & ((queue_count == 2'd0) | ((queue_count == 2'd1) & pop));
    wire        head_from_spare = pop & (queue_count == 2'd2);
    wire        spare_from_input = push & (((queue_count == 2'd1) & ~pop) | ((queue_count == 2'd2) & pop));

    // Capture the budget with every beat. The first beat of a tile then keeps the value of its accepting edge.
    always @(posedge clk) begin
        if (head_from_input) begin
            head_data <= s_pix_tdata;
            head_user <= s_pix_tuser;
            head_last <= s_pix_tlast;
            head_budget <= budget;
        end else if (head_from_spare) begin
            head_data <= spare_data;
            head_user <= spare_user;
            head_last <= spare_last;
            head_budget <= spare_budget;
        end

        if (spare_from_input) begin
            spare_data <= s_pix_tdata;
            spare_user <= s_pix_tuser;
            spare_last <= s_pix_tlast;
            spare_budget <= budget;
        end
    end

    // Classify the head beat
    reg  [1:0]  mode;
    reg  [2:0]  beat_index;
    reg  [23:0] tile_user;
    reg  [6:0]  tile_budget;
    reg  [6:0]  frame_budget;
    reg  [15:0] tile_count;
    reg         window_room;

    wire first_beat = ((mode == MODE_WAIT_FRAME) & head_user[22]) | ((mode == MODE_NORMAL) & (beat_index == 3'd0));
    wire middle_beat = (mode == MODE_NORMAL) & (beat_index != 3'd0) & (beat_index != 3'd7);
    wire final_beat = (mode == MODE_NORMAL) & (beat_index == 3'd7);
    wire skip_beat = (mode == MODE_DISCARD) | ((mode == MODE_WAIT_FRAME) & ~head_user[22]);
    wire user_match = (head_user == tile_user);

    // Hold a first beat until the wavelet can start a tile
    wire beat_allowed = skip_beat | middle_beat | final_beat | (first_beat & tile_start_ok);

    // Hold a beat that can take a number until window_room has been formed
    // from the current tile_count. The check is registered, so it lags a
    // new count by one cycle, and the cycle after every number waits. The
    // window base only moves forward, so a check that held stays true. The
    // next number is at most tile_count + 7 and the check asks for
    // tile_count + 8 - window_base <= 64, so no number is ever 64 or more
    // ahead of window_base, even with one-beat tiles in every cycle.
    reg  number_wait;
    wire number_beat = middle_beat | final_beat | (first_beat & head_last);
    wire number_open = window_room & ~number_wait;

    assign pop = head_valid & beat_allowed & (number_open | ~number_beat);

    wire forward = pop & ((first_beat & ~head_last)
                        | (middle_beat & user_match & ~head_last)
                        | (final_beat & user_match & head_last));
    wire commit = pop & final_beat & user_match & head_last;
    wire drop = pop & ((first_beat & head_last)
                     | (middle_beat & (~user_match | head_last))
                     | (final_beat & (~user_match | ~head_last)));
    wire lose_alignment = pop & ~head_last & ((middle_beat & ~user_match) | final_beat);

    // Number the tile, aligned to eight at a frame start and after a frame
    // end. The alignment after a frame end waits for the next tile, so that
    // one tile never reports two skips. Dropped tiles that are counted take
    // a number too. A one-beat tile has its flags in head_user, because
    // tile_user is loaded at the same edge.
    reg         end_pending;
    wire [1:0]  frame_flags = first_beat ? head_user[23:22] : tile_user[23:22];
    wire        align = frame_flags[0] | end_pending;
    wire        count_unaligned = (tile_count[2:0] != 3'd0);
    wire [15:0] count_aligned = {tile_count[15:3] + {12'd0, count_unaligned}, 3'd0};
    wire [15:0] tile_number = align ? count_aligned : tile_count;
    wire        number_take = commit | drop;

    // Accept and check beats
    always @(posedge clk) begin
        if (core_reset) begin
            queue_count <= 2'd0;
            mode <= MODE_WAIT_FRAME;
            beat_index <= 3'd0;
            tile_count <= 16'd0;
            end_pending <= 1'b0;
            dropped_count <= 32'd0;
            row_valid <= 1'b0;
            skip_valid <= 1'b0;
            drop_valid <= 1'b0;
            number_wait <= 1'b0;
        end else begin
            queue_count <= queue_count_next;
            row_valid <= forward;
            skip_valid <= number_take & align & count_unaligned;
            drop_valid <= drop;
            number_wait <= number_take;

            if (drop) begin
                dropped_count <= dropped_count + 32'd1;
            end

            if (number_take) begin
                tile_count <= tile_number + 16'd1;
                end_pending <= frame_flags[1];
            end

            if (pop & first_beat) begin
                mode <= MODE_NORMAL;
                beat_index <= head_last ? 3'd0 : 3'd1;
            end else if (lose_alignment) begin
                mode <= MODE_DISCARD;
                beat_index <= 3'd0;
            end else if (pop & (middle_beat | final_beat)) begin
                beat_index <= head_last ? 3'd0 : beat_index + 3'd1;
            end else if (pop & (mode == MODE_DISCARD) & head_last) begin
                mode <= MODE_NORMAL;
            end
        end
    end

    // Hold the input while the header window has no room. Beats accepted
    // before the ready falls wait at the numbering gate above. Clear the
    // stream ready at the edge that samples rst_n low.
    wire [1:0] queue_count_after = core_reset ? 2'd0 : queue_count_next;

    always @(posedge clk) begin
        s_pix_tready <= rst_n & window_room & (queue_count_after <= 2'd1);
    end

    // Keep the tile fields from its first beat
    always @(posedge clk) begin
        if (pop & first_beat) begin
            tile_user <= head_user;
            tile_budget <= head_user[22] ? head_budget : frame_budget;
        end
        if (pop & first_beat & head_user[22]) begin
            frame_budget <= head_budget;
        end
    end

    // Check the header window against the next number
    always @(posedge clk) begin
        if (core_reset) begin
            window_room <= 1'b1;
        end else begin
            window_room <= ((tile_count + 16'd8 - window_base) <= 16'd64);
        end
    end

    // Register the row and its tile for the wavelet
    always @(posedge clk) begin
        row_index <= beat_index;
        row_data <= head_data;
        tile_desc <= {tile_budget, tile_user[23], tile_user[21:20], tile_user[19:10], tile_user[9:0], tile_number};
    end

    // Register the skipped numbers and the header of a dropped tile
    always @(posedge clk) begin
        skip_from <= tile_count;
        skip_count <= 3'd0 - tile_count[2:0];
        drop_number <= tile_number[5:0];
        drop_frame_end <= frame_flags[1];
    end

    assign asm_idle = (queue_count == 2'd0) & ~row_valid & ~drop_valid & ((mode != MODE_NORMAL) | (beat_index == 3'd0));
    assign input_held = ~window_room;

endmodule
