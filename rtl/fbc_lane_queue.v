// Lane beat queue

module fbc_lane_queue (
    input  wire         clk,
    input  wire         core_reset,

    input  wire         push_valid,
    input  wire [127:0] push_data,
    input  wire [37:0]  push_info,
    input  wire [1:0]   push_index,
    input  wire         push_last,
    input  wire [15:0]  push_count,
    input  wire [1:0]   push_context,
    input  wire         push_extra,
    input  wire [3:0]   push_extra_nibble,
    output wire         queue_full,
    output wire         queue_empty,

    output wire         beat_valid,
    input  wire         beat_ready,
    output wire [127:0] beat_data,
    output wire [1:0]   beat_context,
    output wire [55:0]  beat_user,
    output wire         beat_last
);

    // Four entries hold a closing beat from every context while the packer
    // serves the other lanes
    localparam DEPTH = 4;

    // Entry storage
    reg [127:0] entry_data   [0:DEPTH-1];
    reg [37:0]  entry_info   [0:DEPTH-1];
    reg [1:0]   entry_index  [0:DEPTH-1];
    reg         entry_last   [0:DEPTH-1];
    reg [15:0]  entry_count  [0:DEPTH-1];
    reg [1:0]   entry_context[0:DEPTH-1];
    reg         entry_extra  [0:DEPTH-1];
    reg [3:0]   entry_nibble [0:DEPTH-1];

    reg [1:0]   write_pointer;
    reg [1:0]   read_pointer;
    reg [2:0]   count;
    reg         second_beat;

    always @(posedge clk) begin
        if (push_valid) begin
            entry_data[write_pointer]    <= push_data;
            entry_info[write_pointer]    <= push_info;
            entry_index[write_pointer]   <= push_index;
            entry_last[write_pointer]    <= push_last;
            entry_count[write_pointer]   <= push_last ? push_count : 16'd0;
            entry_context[write_pointer] <= push_context;
            entry_extra[write_pointer]   <= push_extra;
            entry_nibble[write_pointer]  <= push_extra_nibble;
        end
    end

    // Head entry. An entry with an extra beat leaves as two beats, the second
    // holding one nibble in byte 0. It carries a tile's last step when that
    // step fills a beat and starts the next.
    wire         head_extra = entry_extra[read_pointer];
    wire         head_first = head_extra & ~second_beat;
    wire [127:0] head_data  = entry_data[read_pointer];
    wire [1:0]   head_index = entry_index[read_pointer];
    wire [15:0]  head_count = entry_count[read_pointer];

    assign beat_valid   = count != 3'd0;
    assign beat_data    = second_beat ? {120'd0, entry_nibble[read_pointer], 4'd0} : head_data;
    assign beat_context = entry_context[read_pointer];
    assign beat_last    = entry_last[read_pointer] & ~head_first;
    assign beat_user    = {head_first ? 16'd0 : head_count,
                           head_index + {1'b0, second_beat},
                           entry_info[read_pointer]};

    // Pointers
    wire send = beat_valid & beat_ready;
    wire pop  = send & ~head_first;

    always @(posedge clk) begin
        if (core_reset) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
            second_beat   <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {1'b0, push_valid};
            read_pointer  <= read_pointer + {1'b0, pop};
            count         <= count + {2'd0, push_valid} - {2'd0, pop};
            if (send) begin
                second_beat <= head_first;
            end
        end
    end

    assign queue_full  = count == DEPTH;
    assign queue_empty = count == 3'd0;

endmodule
