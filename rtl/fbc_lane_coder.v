// Lane read loop and decision

module fbc_lane_coder (
    input  wire         clk,
    input  wire         core_reset,

    output wire [1:0]   read_enable,
    output wire [5:0]   read_address,
    input  wire [63:0]  bank0_data,
    input  wire [63:0]  bank1_data,

    input  wire         ready_valid,
    input  wire [2:0]   ready_slot,
    input  wire [6:0]   ready_budget,
    input  wire [3:0]   ready_top,
    input  wire [1:0]   ready_age,
    output wire         ready_take,

    output wire         release_valid,
    output wire [2:0]   release_slot,
    output wire [2:0]   info_slot,
    input  wire [38:0]  info,

    output wire         push_valid,
    output reg  [127:0] push_data,
    output wire [37:0]  push_info,
    output wire [1:0]   push_index,
    output wire         push_last,
    output wire [15:0]  push_count,
    output wire [1:0]   push_context,
    output wire         push_extra,
    output wire [3:0]   push_extra_nibble,
    input  wire         queue_full,

    output reg          header_valid,
    output reg  [15:0]  header_number,
    output reg  [6:0]   header_length,
    output reg          header_frame_end,

    output wire         coder_busy
);

    // Context state in stage A (address)
    reg         access_busy;
    reg [2:0]   access_slot;
    reg [3:0]   access_quad;
    reg         access_first;
    reg [3:0]   access_plane;
    reg [7:0]   access_remain;
    reg [6:0]   access_position;
    reg [6:0]   access_steps;
    reg [15:0]  access_cycles;
    reg [63:0]  access_qtops;
    reg [127:0] access_beat;

    // Context state in stage R (read)
    reg         read_busy;
    reg [2:0]   read_slot;
    reg [3:0]   read_quad;
    reg         read_first;
    reg [3:0]   read_plane;
    reg [7:0]   read_remain;
    reg [6:0]   read_position;
    reg [6:0]   read_steps;
    reg [15:0]  read_cycles;
    reg [63:0]  read_qtops;
    reg [127:0] read_beat;
    reg [15:0]  read_above;
    reg [14:0]  read_reach;
    reg [12:0]  read_plane_select;
    reg         read_two_nibbles;
    reg         read_budget_end;
    reg         read_step_limit;

    // Context state in stage D (decision)
    reg         decide_busy;
    reg [2:0]   decide_slot;
    reg [3:0]   decide_quad;
    reg         decide_first;
    reg [3:0]   decide_plane;
    reg [7:0]   decide_remain;
    reg [6:0]   decide_position;
    reg [6:0]   decide_steps;
    reg [15:0]  decide_cycles;
    reg [63:0]  decide_qtops;
    reg [127:0] decide_beat;
    reg [3:0]   decide_nibble0;
    reg [3:0]   decide_nibble1;
    reg [3:0]   decide_next_quad;
    reg         decide_plane_end;
    reg         decide_tile_end;
    reg         decide_two_nibbles;
    reg         decide_push;
    reg         decide_straddle;

    // Drive both banks from the address register
    assign read_enable  = {access_busy & access_slot[2], access_busy & ~access_slot[2]};
    assign read_address = {access_slot[1:0], access_quad};

    // Compare every quad's qtop with the plane
    reg  [15:0] above;
    reg  [14:0] reach;
    reg  [3:0]  quad_qtop;
    wire [3:0]  plane_plus_one = access_plane + 4'd1;
    integer     compare;

    always @(*) begin
        for (compare = 0; compare < 16; compare = compare + 1) begin
            above[compare] = access_qtops[4*compare +: 4] > access_plane;
        end
        for (compare = 0; compare < 15; compare = compare + 1) begin
            reach[compare] = access_qtops[4*compare +: 4] >= access_plane;
        end
        quad_qtop = access_qtops[4*access_quad +: 4];
    end

    // Size the step and test the budget and step bound. A step that would
    // cross the budget keeps its first nibble only.
    wire signs_due   = ~access_first & (quad_qtop == plane_plus_one);
    wire last_nibble = access_remain == 8'd1;
    wire two_nibbles = signs_due & ~last_nibble;
    wire budget_end  = last_nibble | (signs_due & (access_remain == 8'd2));
    wire step_limit  = access_steps == 7'd95;

    always @(posedge clk) begin
        if (core_reset) begin
            read_busy <= 1'b0;
        end else begin
            read_busy <= access_busy;
        end
    end

    always @(posedge clk) begin
        read_slot         <= access_slot;
        read_quad         <= access_quad;
        read_first        <= access_first;
        read_plane        <= access_plane;
        read_remain       <= access_remain;
        read_position     <= access_position;
        read_steps        <= access_steps;
        read_cycles       <= access_cycles;
        read_qtops        <= access_qtops;
        read_beat         <= access_beat;
        read_above        <= above;
        read_reach        <= reach;
        read_plane_select <= 13'd1 << access_plane;
        read_two_nibbles  <= two_nibbles;
        read_budget_end   <= budget_end;
        read_step_limit   <= step_limit;
    end

    // Select the bank word and take bit p of each magnitude. The plane's bits
    // are picked here, in the read cycle, so that only 8 bits of the word
    // reach the decision.
    wire [63:0] word = read_slot[2] ? bank1_data : bank0_data;
    wire [3:0]  plane_bits;
    wire [3:0]  nibble0;
    wire [3:0]  nibble1;

    assign plane_bits[3] = |(word[12:0]  & read_plane_select);
    assign plane_bits[2] = |(word[26:14] & read_plane_select);
    assign plane_bits[1] = |(word[40:28] & read_plane_select);
    assign plane_bits[0] = |(word[54:42] & read_plane_select);
    assign nibble0       = read_first ? word[59:56] : plane_bits;
    assign nibble1       = {word[13], word[27], word[41], word[55]};

    // Find the next quad of this plane and the first of the next. Quad 15's
    // qtop is recorded by step 16 itself, so step 16 takes the first of quads
    // 0 to 14 whose qtop is T, else quad 15.
    reg [15:0] later;
    reg [3:0]  next_in_plane;
    reg [3:0]  first_reach;
    integer    search;

    always @(*) begin
        for (search = 0; search < 16; search = search + 1) begin
            later[search] = read_above[search] & (search > read_quad);
        end
        next_in_plane = 4'd0;
        for (search = 15; search >= 0; search = search - 1) begin
            if (later[search]) begin
                next_in_plane = search[3:0];
            end
        end
        first_reach = 4'd15;
        for (search = 14; search >= 0; search = search - 1) begin
            if (read_reach[search]) begin
                first_reach = search[3:0];
            end
        end
    end

    wire       plane_end    = read_first ? (read_quad == 4'd15) : ~|later;
    wire       sequence_end = plane_end & (read_plane == 4'd0);
    wire [3:0] next_quad    = plane_end ? first_reach : read_first ? read_quad + 4'd1 : next_in_plane;
    wire       tile_end     = read_budget_end | read_step_limit | sequence_end;

    // Find whether the step closes a beat
    wire beat_end  = read_position[4:0] == 5'd31;
    wire beat_full = beat_end | ((read_position[4:0] == 5'd30) & read_two_nibbles);
    wire straddle  = beat_end & read_two_nibbles;

    always @(posedge clk) begin
        if (core_reset) begin
            decide_busy <= 1'b0;
        end else begin
            decide_busy <= read_busy;
        end
    end

    always @(posedge clk) begin
        decide_slot        <= read_slot;
        decide_quad        <= read_quad;
        decide_first       <= read_first;
        decide_plane       <= read_plane;
        decide_remain      <= read_remain;
        decide_position    <= read_position;
        decide_steps       <= read_steps;
        decide_cycles      <= read_cycles;
        decide_qtops       <= read_qtops;
        decide_beat        <= read_beat;
        decide_nibble0     <= nibble0;
        decide_nibble1     <= nibble1;
        decide_next_quad   <= next_quad;
        decide_plane_end   <= plane_end;
        decide_tile_end    <= tile_end;
        decide_two_nibbles <= read_two_nibbles;
        decide_push        <= beat_full | tile_end;
        decide_straddle    <= straddle;
    end

    // Decide, end the tile, start the oldest complete slot. Everything that
    // forms the next address was found in stages A and R, so the decision only
    // selects. A step that closes a beat waits while the queue is full.
    wire go     = decide_busy & ~(decide_push & queue_full);
    wire finish = go & decide_tile_end;
    wire take   = (~decide_busy | finish) & ready_valid;

    // Update the counts
    wire [7:0]  step_nibbles  = decide_two_nibbles ? 8'd2 : 8'd1;
    wire [7:0]  remain_next   = decide_remain - step_nibbles;
    wire [7:0]  position_next = {1'b0, decide_position} + step_nibbles;
    wire [6:0]  steps_next    = decide_steps + 7'd1;
    wire [16:0] cycles_sum    = {1'b0, decide_cycles} + 17'd3;
    wire [15:0] cycles_next   = cycles_sum[16] ? 16'hffff : cycles_sum[15:0];

    // Place the step's nibbles in the beat. Nibble m of a beat is bits
    // [4(m^1)+3:4(m^1)], so that the first nibble of a byte is its high half.
    // A beat starts from zero at nibble 0, which clears the tail of a tile's
    // last beat without a reset of the beat register.
    wire [4:0]   place      = decide_position[4:0];
    wire [4:0]   place_next = place + 5'd1;
    wire [127:0] beat_base  = (place == 5'd0) ? 128'd0 : decide_beat;
    wire [127:0] beat_carry = {120'd0, decide_nibble1, 4'd0};
    integer      nibble;

    always @(*) begin
        for (nibble = 0; nibble < 32; nibble = nibble + 1) begin
            if (place == nibble[4:0]) begin
                push_data[4*(nibble^1) +: 4] = decide_nibble0;
            end else if (decide_two_nibbles & (place_next == nibble[4:0]) & (place != 5'd31)) begin
                push_data[4*(nibble^1) +: 4] = decide_nibble1;
            end else begin
                push_data[4*(nibble^1) +: 4] = beat_base[4*(nibble^1) +: 4];
            end
        end
    end

    wire [127:0] beat_next = decide_straddle ? beat_carry : push_data;

    // Record the qtops in the first pass
    reg [63:0] qtops_next;
    integer    record;

    always @(*) begin
        for (record = 0; record < 16; record = record + 1) begin
            if (decide_first && decide_quad == record[3:0]) begin
                qtops_next[4*record +: 4] = decide_nibble0;
            end else begin
                qtops_next[4*record +: 4] = decide_qtops[4*record +: 4];
            end
        end
    end

    // Load stage A
    always @(posedge clk) begin
        if (core_reset) begin
            access_busy <= 1'b0;
        end else begin
            access_busy <= take | (decide_busy & ~finish);
        end
    end

    always @(posedge clk) begin
        // A tile that finds its context idle counts from the cycle in which
        // its slot became complete
        if (take) begin
            access_slot     <= ready_slot;
            access_quad     <= 4'd0;
            access_first    <= 1'b1;
            access_plane    <= ready_top;
            access_remain   <= {ready_budget, 1'b0};
            access_position <= 7'd0;
            access_steps    <= 7'd0;
            access_cycles   <= finish ? 16'd0 : {14'd0, ready_age};
        end else if (go) begin
            access_slot     <= decide_slot;
            access_quad     <= decide_next_quad;
            access_first    <= decide_first & ~decide_plane_end;
            access_plane    <= decide_plane_end ? decide_plane - 4'd1 : decide_plane;
            access_remain   <= remain_next;
            access_position <= position_next[6:0];
            access_steps    <= steps_next;
            access_cycles   <= cycles_next;
        end else begin
            access_slot     <= decide_slot;
            access_quad     <= decide_quad;
            access_first    <= decide_first;
            access_plane    <= decide_plane;
            access_remain   <= decide_remain;
            access_position <= decide_position;
            access_steps    <= decide_steps;
            access_cycles   <= cycles_next;
        end
    end

    always @(posedge clk) begin
        if (go) begin
            access_qtops <= qtops_next;
            access_beat  <= beat_next;
        end else begin
            access_qtops <= decide_qtops;
            access_beat  <= decide_beat;
        end
    end

    // Number the context in stage D
    reg [1:0] decide_context;

    always @(posedge clk) begin
        if (core_reset) begin
            decide_context <= 2'd0;
        end else if (decide_context == 2'd2) begin
            decide_context <= 2'd0;
        end else begin
            decide_context <= decide_context + 2'd1;
        end
    end

    // Slot handshakes
    assign ready_take    = take;
    assign release_valid = finish;
    assign release_slot  = decide_slot;
    assign info_slot     = decide_slot;

    // Beat for the queue
    assign push_valid        = go & decide_push;
    assign push_info         = info[37:0];
    assign push_index        = decide_position[6:5];
    assign push_last         = decide_tile_end;
    assign push_count        = cycles_next;
    assign push_extra        = decide_straddle & decide_tile_end;
    assign push_context      = decide_context;
    assign push_extra_nibble = decide_nibble1;

    // Header, one per tile, in the cycle after its last decision. The length
    // is in bytes, rounded up from nibbles.
    wire [7:0] length_nibbles = position_next + 8'd1;

    always @(posedge clk) begin
        if (core_reset) begin
            header_valid <= 1'b0;
        end else begin
            header_valid <= finish;
        end
    end

    always @(posedge clk) begin
        if (finish) begin
            header_number    <= info[15:0];
            header_length    <= length_nibbles[7:1];
            header_frame_end <= info[38];
        end
    end

    assign coder_busy = access_busy | read_busy | decide_busy;

endmodule
