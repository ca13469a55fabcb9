// Tile wavelet and lane writer

module fbc_wavelet #(
    parameter LANES = 4
) (
    input  wire             clk,
    input  wire             core_reset,
    input  wire             scan_en,

    input  wire             row_valid,
    input  wire [2:0]       row_index,
    input  wire [79:0]      row_data,
    input  wire [45:0]      tile_desc,
    output wire             tile_start_ok,

    output reg  [LANES-1:0] write_valid,
    output reg  [3:0]       write_quad,
    output reg  [63:0]      write_data,
    output reg  [49:0]      write_desc,
    input  wire [LANES-1:0] lane_free,

    output wire             wavelet_idle
);

    genvar column;
    genvar band;
    genvar quad;

    wire wavelet_clk;
    wire busy;

    // Gate the clock while idle
    fbc_clock_gate clock_gate (
        .clk         (clk),
        .enable      (busy | core_reset),
        .test_enable (scan_en),
        .gated_clk   (wavelet_clk)
    );

    // Predict along each row
    wire [79:0] row_sample;
    wire [43:0] row_detail;

    reg         row_predict_valid;
    reg  [2:0]  row_predict_index;
    reg  [39:0] row_predict_even;
    reg  [43:0] row_predict_detail;

    generate
        for (column = 0; column < 8; column = column + 1) begin : sample_shift
            assign row_sample[10*column +: 10] = {~row_data[10*column+9], row_data[10*column +: 9]};
        end

        for (column = 0; column < 4; column = column + 1) begin : row_predict
            fbc_wavelet_predict #(.WIDTH(10)) step (
                .odd        (row_sample[20*column+10 +: 10]),
                .even_left  (row_sample[20*column +: 10]),
                .even_right (row_sample[(column == 3 ? 60 : 20*column+20) +: 10]),
                .detail     (row_detail[11*column +: 11])
            );
        end
    endgenerate

    always @(posedge wavelet_clk) begin
        row_predict_index <= row_index;
        row_predict_even <= {row_sample[60 +: 10], row_sample[40 +: 10], row_sample[20 +: 10], row_sample[0 +: 10]};
        row_predict_detail <= row_detail;
    end

    // Update along each row
    wire [43:0] row_smooth;

    reg         row_update_valid;
    reg  [2:0]  row_update_index;
    reg         row_update_last;
    reg  [87:0] row_update_line;

    generate
        for (column = 0; column < 4; column = column + 1) begin : row_update
            fbc_wavelet_update #(.WIDTH(10)) step (
                .even         (row_predict_even[10*column +: 10]),
                .detail_left  (row_predict_detail[(column == 0 ? 0 : 11*column-11) +: 11]),
                .detail_right (row_predict_detail[11*column +: 11]),
                .smooth       (row_smooth[11*column +: 11])
            );
        end
    endgenerate

    always @(posedge wavelet_clk) begin
        row_update_index <= row_predict_index;
        row_update_last <= (row_predict_index == 3'd7);
        row_update_line <= {row_predict_detail, row_smooth};
    end

    // Predict down the columns, one row at a time
    wire        column_last = row_update_last;
    wire        column_pair = ~row_update_index[0] & (row_update_index != 3'd0);
    wire [95:0] column_detail;

    reg  [87:0] column_even_line;
    reg  [87:0] column_odd_line;

    reg         column_predict_valid;
    reg  [1:0]  column_predict_band;
    reg  [95:0] column_predict_detail;
    reg  [87:0] column_predict_even;

    // Take the mirrored last row through its own subtractor, so that the row
    // select acts after the adders and stays off the critical path
    generate
        for (column = 0; column < 8; column = column + 1) begin : column_predict
            wire [11:0] inner_detail;
            wire [11:0] edge_detail;
            wire [10:0] incoming = row_update_line[11*column +: 11];
            wire [10:0] previous = column_even_line[11*column +: 11];

            fbc_wavelet_predict #(.WIDTH(11)) step (
                .odd        (column_odd_line[11*column +: 11]),
                .even_left  (previous),
                .even_right (incoming),
                .detail     (inner_detail)
            );

            assign edge_detail = {incoming[10], incoming} - {previous[10], previous};
            assign column_detail[12*column +: 12] = column_last ? edge_detail : inner_detail;
        end
    endgenerate

    always @(posedge wavelet_clk) begin
        if (row_update_valid & ~row_update_index[0]) begin
            column_even_line <= row_update_line;
        end
        if (row_update_valid & row_update_index[0] & ~column_last) begin
            column_odd_line <= row_update_line;
        end
        column_predict_band <= column_last ? 2'd3 : row_update_index[2:1] - 2'd1;
        column_predict_detail <= column_detail;
        column_predict_even <= column_even_line;
    end

    // Update down the columns
    wire [95:0] column_smooth;

    reg  [95:0] column_detail_line;

    reg         low_row_valid;
    reg  [1:0]  low_row_band;
    reg  [47:0] low_row;

    generate
        for (column = 0; column < 8; column = column + 1) begin : column_update
            fbc_wavelet_update #(.WIDTH(11)) step (
                .even         (column_predict_even[11*column +: 11]),
                .detail_left  (column_detail_line[12*column +: 12]),
                .detail_right (column_predict_detail[12*column +: 12]),
                .smooth       (column_smooth[12*column +: 12])
            );
        end
    endgenerate

    // Load the first detail row straight from the predict step, since it is
    // also its own left neighbour. Later rows load after their own update.
    wire column_first = row_update_valid & (row_update_index == 3'd2);
    wire column_middle = column_predict_valid & ((column_predict_band == 2'd1) | (column_predict_band == 2'd2));

    always @(posedge wavelet_clk) begin
        if (column_first) begin
            column_detail_line <= column_detail;
        end else if (column_middle) begin
            column_detail_line <= column_predict_detail;
        end
        low_row_band <= column_predict_band;
        low_row <= column_smooth[47:0];
    end

    // Predict along the level 2 rows
    wire [25:0] low_detail;

    reg         low_predict_valid;
    reg  [1:0]  low_predict_band;
    reg  [23:0] low_predict_even;
    reg  [25:0] low_predict_detail;

    fbc_wavelet_predict #(.WIDTH(12)) low_predict_left (
        .odd        (low_row[12 +: 12]),
        .even_left  (low_row[0 +: 12]),
        .even_right (low_row[24 +: 12]),
        .detail     (low_detail[0 +: 13])
    );

    fbc_wavelet_predict #(.WIDTH(12)) low_predict_right (
        .odd        (low_row[36 +: 12]),
        .even_left  (low_row[24 +: 12]),
        .even_right (low_row[24 +: 12]),
        .detail     (low_detail[13 +: 13])
    );

    always @(posedge wavelet_clk) begin
        low_predict_band <= low_row_band;
        low_predict_even <= {low_row[24 +: 12], low_row[0 +: 12]};
        low_predict_detail <= low_detail;
    end

    // Update along the level 2 rows
    wire [25:0] low_smooth;

    reg         low_update_valid;
    reg  [1:0]  low_update_band;
    reg         low_update_last;
    reg  [51:0] low_update_line;

    fbc_wavelet_update #(.WIDTH(12)) low_update_left (
        .even         (low_predict_even[0 +: 12]),
        .detail_left  (low_predict_detail[0 +: 13]),
        .detail_right (low_predict_detail[0 +: 13]),
        .smooth       (low_smooth[0 +: 13])
    );

    fbc_wavelet_update #(.WIDTH(12)) low_update_right (
        .even         (low_predict_even[12 +: 12]),
        .detail_left  (low_predict_detail[0 +: 13]),
        .detail_right (low_predict_detail[13 +: 13]),
        .smooth       (low_smooth[13 +: 13])
    );

    always @(posedge wavelet_clk) begin
        low_update_band <= low_predict_band;
        low_update_last <= (low_predict_band == 2'd3);
        low_update_line <= {low_predict_detail, low_smooth};
    end

    // Predict down the level 2 columns
    wire        band_last = low_update_last;
    wire [55:0] band_detail;

    reg  [51:0] band_even_line;
    reg  [51:0] band_odd_line;

    reg         band_predict_valid;
    reg         band_predict_last;
    reg  [55:0] band_predict_detail;
    reg  [51:0] band_predict_even;

    generate
        for (column = 0; column < 4; column = column + 1) begin : band_predict
            wire [13:0] inner_detail;
            wire [13:0] edge_detail;
            wire [12:0] incoming = low_update_line[13*column +: 13];
            wire [12:0] previous = band_even_line[13*column +: 13];

            fbc_wavelet_predict #(.WIDTH(13)) step (
                .odd        (band_odd_line[13*column +: 13]),
                .even_left  (previous),
                .even_right (incoming),
                .detail     (inner_detail)
            );

            assign edge_detail = {incoming[12], incoming} - {previous[12], previous};
            assign band_detail[14*column +: 14] = band_last ? edge_detail : inner_detail;
        end
    endgenerate

    always @(posedge wavelet_clk) begin
        if (low_update_valid & ~low_update_band[0]) begin
            band_even_line <= low_update_line;
        end
        if (low_update_valid & (low_update_band == 2'd1)) begin
            band_odd_line <= low_update_line;
        end
        band_predict_last <= band_last;
        band_predict_detail <= band_detail;
        band_predict_even <= band_even_line;
    end

    // Update down the level 2 columns
    wire [55:0] band_smooth;
    wire [55:0] band_detail_line;

    generate
        for (column = 0; column < 4; column = column + 1) begin : band_update
            fbc_wavelet_update #(.WIDTH(13)) step (
                .even         (band_predict_even[13*column +: 13]),
                .detail_left  (band_detail_line[14*column +: 14]),
                .detail_right (band_predict_detail[14*column +: 14]),
                .smooth       (band_smooth[14*column +: 14])
            );
        end
    endgenerate

    // Gather the finished coefficients by row
    wire         commit_in = row_valid & (row_index == 3'd7);
    wire [223:0] gather_top_left;
    wire [191:0] gather_top_right;
    wire [383:0] gather_bottom;
    reg  [45:0]  gather_desc;
    reg          gather_full;
    wire         gather_desc_clk;

    // Each store group has its own clock gate instead of an enable on every flop
    generate
        for (band = 0; band < 4; band = band + 1) begin : gather_band
            wire       band_clk;
            reg [95:0] bottom_row;
            reg [47:0] right_row;

            fbc_clock_gate clock_gate (
                .clk         (clk),
                .enable      (column_predict_valid & (column_predict_band == band)),
                .test_enable (scan_en),
                .gated_clk   (band_clk)
            );

            always @(posedge band_clk) begin
                bottom_row <= column_predict_detail;
                right_row <= column_smooth[95:48];
            end

            assign gather_bottom[96*band +: 96] = bottom_row;
            assign gather_top_right[48*band +: 48] = right_row;
        end

        for (band = 0; band < 2; band = band + 1) begin : gather_smooth
            wire       smooth_clk;
            reg [55:0] smooth_row;

            fbc_clock_gate clock_gate (
                .clk         (clk),
                .enable      (band_predict_valid & (band_predict_last == band)),
                .test_enable (scan_en),
                .gated_clk   (smooth_clk)
            );

            always @(posedge smooth_clk) begin
                smooth_row <= band_smooth;
            end

            assign gather_top_left[56*band +: 56] = smooth_row;
        end

        // Store the level 2 detail rows from the predict step. The first of
        // them is also the left neighbour of both level 2 updates.
        for (band = 0; band < 2; band = band + 1) begin : gather_detail
            wire       detail_clk;
            reg [55:0] detail_row;

            fbc_clock_gate clock_gate (
                .clk         (clk),
                .enable      (low_update_valid & low_update_band[1] & (low_update_band[0] == band)),
                .test_enable (scan_en),
                .gated_clk   (detail_clk)
            );

            always @(posedge detail_clk) begin
                detail_row <= band_detail;
            end

            assign gather_top_left[56*band+112 +: 56] = detail_row;
        end
    endgenerate

    assign band_detail_line = gather_top_left[112 +: 56];

    fbc_clock_gate gather_desc_gate (
        .clk         (clk),
        .enable      (commit_in),
        .test_enable (scan_en),
        .gated_clk   (gather_desc_clk)
    );

    always @(posedge gather_desc_clk) begin
        gather_desc <= tile_desc;
    end

    // Reorder rows into quad words
    wire [223:0] gather_quad_top;
    wire [575:0] gather_quad_rest;

    generate
        for (quad = 0; quad < 4; quad = quad + 1) begin : top_quads
            localparam ROW = 2 * (2 * ((quad >> 3) & 1) + ((quad >> 1) & 1));
            localparam COLUMN = 2 * (2 * ((quad >> 2) & 1) + (quad & 1));
            assign gather_quad_top[56*quad +: 14] = gather_top_left[56*ROW + 14*COLUMN +: 14];
            assign gather_quad_top[56*quad+14 +: 14] = gather_top_left[56*ROW + 14*COLUMN + 14 +: 14];
            assign gather_quad_top[56*quad+28 +: 14] = gather_top_left[56*ROW + 56 + 14*COLUMN +: 14];
            assign gather_quad_top[56*quad+42 +: 14] = gather_top_left[56*ROW + 56 + 14*COLUMN + 14 +: 14];
        end

        for (quad = 4; quad < 8; quad = quad + 1) begin : right_quads
            localparam ROW = 2 * (2 * ((quad >> 3) & 1) + ((quad >> 1) & 1));
            localparam COLUMN = 2 * (2 * ((quad >> 2) & 1) + (quad & 1)) - 4;
            assign gather_quad_rest[48*(quad-4) +: 12] = gather_top_right[48*ROW + 12*COLUMN +: 12];
            assign gather_quad_rest[48*(quad-4)+12 +: 12] = gather_top_right[48*ROW + 12*COLUMN + 12 +: 12];
            assign gather_quad_rest[48*(quad-4)+24 +: 12] = gather_top_right[48*ROW + 48 + 12*COLUMN +: 12];
            assign gather_quad_rest[48*(quad-4)+36 +: 12] = gather_top_right[48*ROW + 48 + 12*COLUMN + 12 +: 12];
        end

        for (quad = 8; quad < 16; quad = quad + 1) begin : bottom_quads
            localparam ROW = 2 * (2 * ((quad >> 3) & 1) + ((quad >> 1) & 1)) - 4;
            localparam COLUMN = 2 * (2 * ((quad >> 2) & 1) + (quad & 1));
            assign gather_quad_rest[48*(quad-4) +: 12] = gather_bottom[96*ROW + 12*COLUMN +: 12];
            assign gather_quad_rest[48*(quad-4)+12 +: 12] = gather_bottom[96*ROW + 12*COLUMN + 12 +: 12];
            assign gather_quad_rest[48*(quad-4)+24 +: 12] = gather_bottom[96*ROW + 96 + 12*COLUMN +: 12];
            assign gather_quad_rest[48*(quad-4)+36 +: 12] = gather_bottom[96*ROW + 96 + 12*COLUMN + 12 +: 12];
        end
    endgenerate

    // Track the drain store
    reg  [223:0] drain_top;
    reg  [575:0] drain_rest;
    reg  [45:0]  drain_desc;
    reg          drain_full;
    reg          drain_started;
    reg  [3:0]   drain_word;
    reg  [12:0]  drain_magnitude_or;

    reg  [1:0]       lane_next;
    reg              pick_found;
    reg  [1:0]       pick_index;
    reg              pick_wraps;
    reg  [LANES-1:0] pick_onehot;
    integer          offset;
    integer          candidate;

    wire drain_last = drain_started & (drain_word == 4'd15);
    wire drain_load = gather_full & (~drain_full | drain_last);
    wire drain_start = drain_full & ~drain_started & pick_found;
    wire drain_send = drain_start | drain_started;
    wire band_finish = band_predict_valid & band_predict_last;

    // Pick the next free lane in turn
    always @* begin
        pick_found = 1'b0;
        pick_index = 2'd0;
        pick_wraps = 1'b0;
        for (offset = LANES - 1; offset >= 0; offset = offset - 1) begin
            candidate = {30'd0, lane_next} + offset;
            if (candidate >= LANES) begin
                candidate = candidate - LANES;
            end
            if (lane_free[candidate[1:0]]) begin
                pick_found = 1'b1;
                pick_index = candidate[1:0];
                pick_wraps = (candidate == LANES - 1);
            end
        end
        for (offset = 0; offset < LANES; offset = offset + 1) begin
            pick_onehot[offset] = (pick_index == offset[1:0]);
        end
    end

    // Let a new tile start only if the gather store is copied out before the
    // tile's first write, five cycles after its first row arrives. A commit is
    // copied out eight cycles after its row arrives at the earliest, so a
    // commit at the input or in the first stage blocks a start, and a busy
    // drain store must already be sending word 9 or later.
    wire commit_early = commit_in | (row_predict_valid & (row_predict_index == 3'd7));
    wire commit_late = (row_update_valid & row_update_last)
                     | (column_predict_valid & (column_predict_band == 2'd3))
                     | (low_row_valid & (low_row_band == 2'd3))
                     | (low_predict_valid & (low_predict_band == 2'd3))
                     | (low_update_valid & low_update_last)
                     | (band_predict_valid & band_predict_last);
    wire drain_free_soon = ~drain_full | (drain_started & (drain_word >= 4'd9));

    assign tile_start_ok = ~(commit_early | commit_late | gather_full) | (~commit_early & drain_free_soon);

    // Advance the stage valid bits and tile control
    always @(posedge wavelet_clk) begin
        if (core_reset) begin
            row_predict_valid <= 1'b0;
            row_update_valid <= 1'b0;
            column_predict_valid <= 1'b0;
            low_row_valid <= 1'b0;
            low_predict_valid <= 1'b0;
            low_update_valid <= 1'b0;
            band_predict_valid <= 1'b0;
            gather_full <= 1'b0;
            drain_full <= 1'b0;
            drain_started <= 1'b0;
            drain_word <= 4'd0;
            lane_next <= 2'd0;
            write_valid <= {LANES{1'b0}};
        end else begin
            row_predict_valid <= row_valid;
            row_update_valid <= row_predict_valid;
            column_predict_valid <= row_update_valid & (column_pair | column_last);
            low_row_valid <= column_predict_valid;
            low_predict_valid <= low_row_valid;
            low_update_valid <= low_predict_valid;
            band_predict_valid <= low_update_valid & low_update_band[1];

            if (band_finish) begin
                gather_full <= 1'b1;
            end else if (drain_load) begin
                gather_full <= 1'b0;
            end

            if (drain_load) begin
                drain_full <= 1'b1;
            end else if (drain_last) begin
                drain_full <= 1'b0;
            end

            if (drain_start) begin
                drain_started <= 1'b1;
            end else if (drain_last) begin
                drain_started <= 1'b0;
            end

            if (drain_send) begin
                drain_word <= drain_word + 4'd1;
            end

            if (drain_start) begin
                lane_next <= pick_wraps ? 2'd0 : pick_index + 2'd1;
            end

            if (drain_start) begin
                write_valid <= pick_onehot;
            end else if (~drain_started) begin
                write_valid <= {LANES{1'b0}};
            end
        end
    end

    // Load or shift the drain store
    wire [55:0] rest_widened;
    wire        drain_clk;
    wire        drain_desc_clk;

    generate
        for (column = 0; column < 4; column = column + 1) begin : widen
            assign rest_widened[14*column +: 14] = {{2{drain_rest[12*column+11]}}, drain_rest[12*column +: 12]};
        end
    endgenerate

    fbc_clock_gate drain_gate (
        .clk         (clk),
        .enable      (drain_load | drain_send),
        .test_enable (scan_en),
        .gated_clk   (drain_clk)
    );

    fbc_clock_gate drain_desc_gate (
        .clk         (clk),
        .enable      (drain_load),
        .test_enable (scan_en),
        .gated_clk   (drain_desc_clk)
    );

    always @(posedge drain_clk) begin
        if (drain_load) begin
            drain_top <= gather_quad_top;
            drain_rest <= gather_quad_rest;
        end else begin
            drain_top <= {rest_widened, drain_top[223:56]};
            drain_rest <= {drain_rest[575:528], drain_rest[575:48]};
        end
    end

    always @(posedge drain_desc_clk) begin
        drain_desc <= gather_desc;
    end

    // Pack the head quad in sign and magnitude
    wire [51:0] head_magnitude;
    wire [12:0] head_or;
    wire [12:0] tile_or;
    wire [3:0]  head_top;
    wire [3:0]  tile_top;

    generate
        for (column = 0; column < 4; column = column + 1) begin : magnitude
            wire [13:0] coefficient = drain_top[14*column +: 14];
            assign head_magnitude[13*column +: 13] = (coefficient[12:0] ^ {13{coefficient[13]}}) + {12'd0, coefficient[13]};
        end
    endgenerate

    assign head_or = head_magnitude[0 +: 13] | head_magnitude[13 +: 13] | head_magnitude[26 +: 13] | head_magnitude[39 +: 13];
    assign tile_or = drain_start ? head_or : (drain_magnitude_or | head_or);

    function [3:0] bit_length;
        input [12:0] value;
        integer bit_position;
        begin
            bit_length = 4'd0;
            for (bit_position = 0; bit_position < 13; bit_position = bit_position + 1) begin
                if (value[bit_position]) begin
                    bit_length = bit_position[3:0] + 4'd1;
                end
            end
        end
    endfunction

    assign head_top = bit_length(head_or);
    assign tile_top = bit_length(tile_or);

    // Register the write bus
    always @(posedge wavelet_clk) begin
        drain_magnitude_or <= tile_or;
        write_quad <= drain_word;
        write_data <= {4'd0, head_top,
                       drain_top[55], head_magnitude[39 +: 13],
                       drain_top[41], head_magnitude[26 +: 13],
                       drain_top[27], head_magnitude[13 +: 13],
                       drain_top[13], head_magnitude[0 +: 13]};
        write_desc <= {tile_top, drain_desc};
    end

    assign busy = row_valid | row_predict_valid | row_update_valid | column_predict_valid
                | low_row_valid | low_predict_valid | low_update_valid | band_predict_valid
                | gather_full | drain_full | (|write_valid);

    assign wavelet_idle = ~busy;

endmodule
