// Header window and queue

module fbc_header_buffer #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 core_reset,

    input  wire [LANES-1:0]     header_valid,
    input  wire [16*LANES-1:0]  header_number,
    input  wire [7*LANES-1:0]   header_length,
    input  wire [LANES-1:0]     header_frame_end,

    input  wire                 skip_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]          skip_from,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [2:0]           skip_count,

    input  wire                 drop_valid,
    input  wire [5:0]           drop_number,
    input  wire                 drop_frame_end,

    output reg  [15:0]          window_base,

    output reg                  m_hdr_tvalid,
    input  wire                 m_hdr_tready,
    output reg  [63:0]          m_hdr_tdata,
    output reg                  m_hdr_tlast,

    output reg  [31:0]          tiles_count,
    output reg                  header_idle
);

    integer entry;
    integer lane;
    integer position;

    // Mark the skipped positions of one word
    wire [3:0] skip_end = {1'b0, skip_from[2:0]} + {1'b0, skip_count};
    reg  [7:0] skip_mask;

    always @(*) begin
        for (position = 0; position < 8; position = position + 1) begin
            skip_mask[position] = (position[2:0] >= skip_from[2:0]) & ({1'b0, position[2:0]} < skip_end);
        end
    end

    // Find the window entries written this cycle. A dropped tile writes a
    // zero-length header that keeps its frame end flag.
    reg [63:0]     entry_set;
    reg [7*64-1:0] set_length;
    reg [63:0]     set_frame_end;
    reg            drop_entry;

    always @(*) begin
        for (entry = 0; entry < 64; entry = entry + 1) begin
            drop_entry               = drop_valid & (drop_number == entry[5:0]);
            entry_set[entry]         = (skip_valid & (skip_from[5:3] == entry[5:3]) & skip_mask[entry[2:0]]) | drop_entry;
            set_length[7*entry +: 7] = 7'd0;
            set_frame_end[entry]     = drop_entry & drop_frame_end;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (header_valid[lane] && header_number[16*lane +: 6] == entry[5:0]) begin
                    entry_set[entry]         = 1'b1;
                    set_length[7*entry +: 7] = header_length[7*lane +: 7];
                    set_frame_end[entry]     = header_frame_end[lane];
                end
            end
        end
    end

    // Window entries, indexed by tile number mod 64
    wire [63:0]     entry_valid;
    wire [7*64-1:0] entry_length;
    wire [63:0]     entry_frame_end;

    // Keep the oldest entry also as a one-hot select, which takes the
    // decoder out of the retire path
    reg  [63:0] base_select;
    wire [2:0]  base_position = window_base[2:0];

    // Read the oldest entry
    reg       retire_ready;
    reg [6:0] retire_length;
    reg       retire_frame_end;

    always @(*) begin
        retire_ready     = 1'b0;
        retire_length    = 7'd0;
        retire_frame_end = 1'b0;
        for (entry = 0; entry < 64; entry = entry + 1) begin
            retire_ready     = retire_ready | (entry_valid[entry] & base_select[entry]);
            retire_length    = retire_length | (entry_length[7*entry +: 7] & {7{base_select[entry]}});
            retire_frame_end = retire_frame_end | (entry_frame_end[entry] & base_select[entry]);
        end
    end

    // Stop retiring while the queue is full
    reg  [8:0] queued_words;
    wire       queue_full = queued_words[8];
    wire       retire     = retire_ready & ~queue_full;

    genvar index;

    generate
        for (index = 0; index < 64; index = index + 1) begin : g_entry
            reg       valid;
            reg [6:0] length;
            reg       frame_end;

            always @(posedge clk) begin
                if (core_reset) begin
                    valid <= 1'b0;
                end else if (entry_set[index]) begin
                    valid <= 1'b1;
                end else if (retire & base_select[index]) begin
                    valid <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (entry_set[index]) begin
                    length    <= set_length[7*index +: 7];
                    frame_end <= set_frame_end[index];
                end
            end

            assign entry_valid[index]         = valid;
            assign entry_length[7*index +: 7] = length;
            assign entry_frame_end[index]     = frame_end;
        end
    endgenerate

    always @(posedge clk) begin
        if (core_reset) begin
            window_base <= 16'd0;
            base_select <= 64'd1;
        end else if (retire) begin
            window_base <= window_base + 16'd1;
            base_select <= {base_select[62:0], base_select[63]};
        end
    end

    // Collect retired headers into a word. A frame end closes the word
    // early, and the numbers that the next frame start skips then retire
    // into the closed word without producing another.
    reg         word_closed;
    wire [55:0] word_bytes;

    wire word_end      = (base_position == 3'd7) | retire_frame_end;
    wire word_complete = retire & ~word_closed & word_end;

    always @(posedge clk) begin
        if (core_reset) begin
            word_closed <= 1'b0;
        end else if (retire & (base_position == 3'd7)) begin
            word_closed <= 1'b0;
        end else if (word_complete) begin
            word_closed <= 1'b1;
        end
    end

    generate
        for (index = 0; index < 7; index = index + 1) begin : g_byte
            reg [6:0] length;

            always @(posedge clk) begin
                if (retire & ~word_closed & (base_position == index)) begin
                    length <= retire_length;
                end
            end

            assign word_bytes[8*index +: 8] = {1'b0, length};
        end
    endgenerate

    // Close the word, zero above the last header. Bit 63 carries TLAST in
    // the queue because a header never exceeds 64, so bit 7 of every byte
    // is 0 on the stream.
    reg [63:0] closed_word;

    always @(*) begin
        for (position = 0; position < 7; position = position + 1) begin
            if (position[2:0] < base_position) begin
                closed_word[8*position +: 8] = word_bytes[8*position +: 8];
            end else if (position[2:0] == base_position) begin
                closed_word[8*position +: 8] = {1'b0, retire_length};
            end else begin
                closed_word[8*position +: 8] = 8'd0;
            end
        end
        closed_word[62:56] = (base_position == 3'd7) ? retire_length : 7'd0;
        closed_word[63]    = retire_frame_end;
    end

    reg        pending_valid;
    reg [63:0] pending_word;

    always @(posedge clk) begin
        if (core_reset) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= word_complete;
        end
    end

    always @(posedge clk) begin
        if (word_complete) begin
            pending_word <= closed_word;
        end
    end

    // Share the SRAM port, the write going first
    reg  [8:0] write_pointer;
    reg  [8:0] read_pointer;
    reg        read_pending;
    reg        hold_valid;

    wire queue_empty  = write_pointer == read_pointer;
    wire read_room    = ~((m_hdr_tvalid & hold_valid) | (m_hdr_tvalid & read_pending) | (hold_valid & read_pending));
    wire read_issue   = ~pending_valid & ~queue_empty & read_room;
    wire [63:0] read_word;

    fbc_ram_sp_256x64 u_ram (
        .clk          (clk),
        .enable       (pending_valid | read_issue),
        .write_enable (pending_valid),
        .address      (pending_valid ? write_pointer[7:0] : read_pointer[7:0]),
        .write_data   (pending_word),
        .read_data    (read_word)
    );

    always @(posedge clk) begin
        if (core_reset) begin
            write_pointer <= 9'd0;
            read_pointer  <= 9'd0;
            read_pending  <= 1'b0;
        end else begin
            if (pending_valid) begin
                write_pointer <= write_pointer + 9'd1;
            end
            if (read_issue) begin
                read_pointer <= read_pointer + 9'd1;
            end
            read_pending <= read_issue;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            queued_words <= 9'd0;
        end else if (word_complete & ~read_issue) begin
            queued_words <= queued_words + 9'd1;
        end else if (read_issue & ~word_complete) begin
            queued_words <= queued_words - 9'd1;
        end
    end

    // Catch the read word in the output register or the hold register. The
    // read is issued only with room for it, because the macro output does
    // not keep the word.
    reg [63:0] hold_word;
    wire       output_open = ~m_hdr_tvalid | m_hdr_tready;

    always @(posedge clk) begin
        if (core_reset) begin
            hold_valid <= 1'b0;
        end else if (output_open) begin
            hold_valid <= hold_valid & read_pending;
        end else begin
            hold_valid <= hold_valid | read_pending;
        end
    end

    always @(posedge clk) begin
        if (read_pending & ~(output_open & ~hold_valid)) begin
            hold_word <= read_word;
        end
    end

    // Output registers. The valid also clears from rst_n itself, so that no
    // word is offered in the first cycle of a core reset.
    always @(posedge clk) begin
        if (~rst_n | core_reset) begin
            m_hdr_tvalid <= 1'b0;
        end else if (output_open) begin
            m_hdr_tvalid <= hold_valid | read_pending;
        end
    end

    always @(posedge clk) begin
        if (output_open & hold_valid) begin
            m_hdr_tdata <= {1'b0, hold_word[62:0]};
            m_hdr_tlast <= hold_word[63];
        end else if (output_open & read_pending) begin
            m_hdr_tdata <= {1'b0, read_word[62:0]};
            m_hdr_tlast <= read_word[63];
        end
    end

    // Count headers taken
    reg [2:0] taken;

    always @(*) begin
        taken = 3'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            taken = taken + {2'd0, header_valid[lane]};
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            tiles_count <= 32'd0;
        end else begin
            tiles_count <= tiles_count + {29'd0, taken};
        end
    end

    // Report an empty window and queue
    always @(posedge clk) begin
        header_idle <= ~|entry_valid & ~skip_valid & ~drop_valid & (queued_words == 9'd0) & ~read_pending & ~hold_valid & ~m_hdr_tvalid;
    end

endmodule
