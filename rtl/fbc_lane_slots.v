// Lane tile slots

module fbc_lane_slots (
    input  wire        clk,
    input  wire        core_reset,

    input  wire        write_valid,
    input  wire [3:0]  write_quad,
    input  wire [63:0] write_data,
    input  wire [49:0] write_desc,
    output reg         lane_free,

    output wire [1:0]  store_enable,
    output wire [5:0]  store_address,
    output wire [63:0] store_data,

    output wire        ready_valid,
    output wire [2:0]  ready_slot,
    output wire [6:0]  ready_budget,
    output wire [3:0]  ready_top,
    output wire [1:0]  ready_age,
    input  wire        ready_take,

    input  wire        release_valid,
    input  wire [2:0]  release_slot,

    input  wire [2:0]  info_slot,
    output wire [38:0] info,

    output wire        slots_busy
);

    // Slot occupancy
    reg  [7:0] used;
    reg  [2:0] free_slot;
    reg  [7:0] claim;
    reg  [7:0] freed;
    wire [7:0] used_next;
    wire       start_write = write_valid & (write_quad == 4'd0);
    integer    search;
    integer    decode;

    always @(*) begin
        free_slot = 3'd0;
        for (search = 7; search >= 0; search = search - 1) begin
            if (~used[search]) begin
                free_slot = search[2:0];
            end
        end
    end

    always @(*) begin
        for (decode = 0; decode < 8; decode = decode + 1) begin
            claim[decode] = start_write & (free_slot == decode[2:0]);
            freed[decode] = release_valid & (release_slot == decode[2:0]);
        end
    end

    assign used_next = (used | claim) & ~freed;

    always @(posedge clk) begin
        if (core_reset) begin
            used      <= 8'd0;
            lane_free <= 1'b0;
        end else begin
            used      <= used_next;
            lane_free <= ~&used_next;
        end
    end

    // Slot being written
    reg [2:0] write_slot;

    always @(posedge clk) begin
        if (start_write) begin
            write_slot <= free_slot;
        end
    end

    // Write register in front of the banks
    reg        hold_valid;
    reg [2:0]  hold_slot;
    reg [3:0]  hold_quad;
    reg [63:0] hold_data;

    always @(posedge clk) begin
        if (core_reset) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= write_valid;
        end
    end

    always @(posedge clk) begin
        hold_slot <= start_write ? free_slot : write_slot;
        hold_quad <= write_quad;
        hold_data <= write_data;
    end

    assign store_enable  = {hold_valid & hold_slot[2], hold_valid & ~hold_slot[2]};
    assign store_address = {hold_slot[1:0], hold_quad};
    assign store_data    = hold_data;

    // Descriptor of each slot, taken with word 15. A context copies only the
    // budget and T. Its beats and header read the tile fields here, which hold
    // until the slot's next word 15, at least 15 cycles after the last decision
    // frees the slot.
    reg [49:0] descriptor [0:7];

    always @(posedge clk) begin
        if (write_valid & (write_quad == 4'd15)) begin
            descriptor[write_slot] <= write_desc;
        end
    end

    // Complete slots in order of completion. A slot is queued in the cycle
    // its word 15 reaches the bank, so the first read follows the write.
    reg  [2:0] ready_order [0:7];
    reg  [2:0] ready_head;
    reg  [2:0] ready_tail;
    reg  [3:0] ready_count;
    wire       complete = hold_valid & (hold_quad == 4'd15);

    always @(posedge clk) begin
        if (core_reset) begin
            ready_head  <= 3'd0;
            ready_tail  <= 3'd0;
            ready_count <= 4'd0;
        end else begin
            ready_head  <= ready_head + {2'd0, ready_take};
            ready_tail  <= ready_tail + {2'd0, complete};
            ready_count <= ready_count + {3'd0, complete} - {3'd0, ready_take};
        end
    end

    always @(posedge clk) begin
        if (complete) begin
            ready_order[ready_tail] <= hold_slot;
        end
    end

    // Cycles since each slot became complete, saturating at 3. A context that
    // takes a slot while idle starts the tile's cycle count from this age.
    reg [15:0] age;
    genvar     slot;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : slot_age
            always @(posedge clk) begin
                if (complete & (hold_slot == slot)) begin
                    age[2*slot +: 2] <= 2'd0;
                end else if (age[2*slot +: 2] != 2'd3) begin
                    age[2*slot +: 2] <= age[2*slot +: 2] + 2'd1;
                end
            end
        end
    endgenerate

    // Oldest complete slot
    wire [49:0] ready_descriptor = descriptor[ready_slot];

    assign ready_valid  = ready_count != 4'd0;
    assign ready_slot   = ready_order[ready_head];
    assign ready_budget = ready_descriptor[45:39];
    assign ready_top    = ready_descriptor[49:46];
    assign ready_age    = age[2*ready_slot +: 2];

    // Tile fields for beats and headers
    wire [49:0] info_descriptor = descriptor[info_slot];

    assign info       = info_descriptor[38:0];
    assign slots_busy = (used != 8'd0) | hold_valid;

endmodule
