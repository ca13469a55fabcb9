// Coder lane

module fbc_lane #(
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         write_valid,
    input  wire [3:0]   write_quad,
    input  wire [63:0]  write_data,
    input  wire [49:0]  write_desc,
    output wire         lane_free,

    output wire         beat_valid,
    input  wire         beat_ready,
    output wire [127:0] beat_data,
    output wire [1:0]   beat_context,
    output wire [55:0]  beat_user,
    output wire         beat_last,

    output wire         header_valid,
    output wire [15:0]  header_number,
    output wire [6:0]   header_length,
    output wire         header_frame_end,

    output wire         lane_idle
);

    wire         lane_clk;
    wire         coder_busy;
    wire         slots_busy;
    wire         queue_empty;
    wire         queue_full;

    wire [1:0]   store_enable;
    wire [5:0]   store_address;
    wire [63:0]  store_data;
    wire [1:0]   read_enable;
    wire [5:0]   read_address;
    wire [63:0]  bank0_data;
    wire [63:0]  bank1_data;

    wire         ready_valid;
    wire [2:0]   ready_slot;
    wire [6:0]   ready_budget;
    wire [3:0]   ready_top;
    wire [1:0]   ready_age;
    wire         ready_take;
    wire         release_valid;
    wire [2:0]   release_slot;
    wire [2:0]   info_slot;
    wire [38:0]  info;

    wire         push_valid;
    wire [127:0] push_data;
    wire [37:0]  push_info;
    wire [1:0]   push_index;
    wire         push_last;
    wire [15:0]  push_count;
    wire [1:0]   push_context;
    wire         push_extra;
    wire [3:0]   push_extra_nibble;

    // Gate the lane clock. The gate stays open through core_reset so that the
    // reset reaches every flop behind it, and while lane_free is low so that
    // it rises after the reset.
    wire has_work = coder_busy | slots_busy | ~queue_empty | header_valid | ~lane_free;

    fbc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (has_work | write_valid | core_reset),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    assign lane_idle = ~has_work;

    // Slots, write register and descriptors
    fbc_lane_slots u_slots (
        .clk           (lane_clk),
        .core_reset    (core_reset),
        .write_valid   (write_valid),
        .write_quad    (write_quad),
        .write_data    (write_data),
        .write_desc    (write_desc),
        .lane_free     (lane_free),
        .store_enable  (store_enable),
        .store_address (store_address),
        .store_data    (store_data),
        .ready_valid   (ready_valid),
        .ready_slot    (ready_slot),
        .ready_budget  (ready_budget),
        .ready_top     (ready_top),
        .ready_age     (ready_age),
        .ready_take    (ready_take),
        .release_valid (release_valid),
        .release_slot  (release_slot),
        .info_slot     (info_slot),
        .info          (info),
        .slots_busy    (slots_busy)
    );

    // Banks, slots 0 to 3 and 4 to 7
    fbc_ram_1r1w_64x64 u_bank0 (
        .clk           (lane_clk),
        .read_enable   (read_enable[0]),
        .read_address  (read_address),
        .read_data     (bank0_data),
        .write_enable  (store_enable[0]),
        .write_address (store_address),
        .write_data    (store_data)
    );

    fbc_ram_1r1w_64x64 u_bank1 (
        .clk           (lane_clk),
        .read_enable   (read_enable[1]),
        .read_address  (read_address),
        .read_data     (bank1_data),
        .write_enable  (store_enable[1]),
        .write_address (store_address),
        .write_data    (store_data)
    );

    // Read loop and decision
    fbc_lane_coder u_coder (
        .clk               (lane_clk),
        .core_reset        (core_reset),
        .read_enable       (read_enable),
        .read_address      (read_address),
        .bank0_data        (bank0_data),
        .bank1_data        (bank1_data),
        .ready_valid       (ready_valid),
        .ready_slot        (ready_slot),
        .ready_budget      (ready_budget),
        .ready_top         (ready_top),
        .ready_age         (ready_age),
        .ready_take        (ready_take),
        .release_valid     (release_valid),
        .release_slot      (release_slot),
        .info_slot         (info_slot),
        .info              (info),
        .push_valid        (push_valid),
        .push_data         (push_data),
        .push_info         (push_info),
        .push_index        (push_index),
        .push_last         (push_last),
        .push_count        (push_count),
        .push_context      (push_context),
        .push_extra        (push_extra),
        .push_extra_nibble (push_extra_nibble),
        .queue_full        (queue_full),
        .header_valid      (header_valid),
        .header_number     (header_number),
        .header_length     (header_length),
        .header_frame_end  (header_frame_end),
        .coder_busy        (coder_busy)
    );

    // Beat queue toward the packer
    fbc_lane_queue u_queue (
        .clk               (lane_clk),
        .core_reset        (core_reset),
        .push_valid        (push_valid),
        .push_data         (push_data),
        .push_info         (push_info),
        .push_index        (push_index),
        .push_last         (push_last),
        .push_count        (push_count),
        .push_context      (push_context),
        .push_extra        (push_extra),
        .push_extra_nibble (push_extra_nibble),
        .queue_full        (queue_full),
        .queue_empty       (queue_empty),
        .beat_valid        (beat_valid),
        .beat_ready        (beat_ready),
        .beat_data         (beat_data),
        .beat_context      (beat_context),
        .beat_user         (beat_user),
        .beat_last         (beat_last)
    );

endmodule
