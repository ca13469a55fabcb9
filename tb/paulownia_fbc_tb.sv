`timescale 1ns/1ps

// Paulownia-FBC top-level testbench
module paulownia_fbc_tb;

  localparam int STIM_MAX = 16384;
  localparam int TILE_MAX = 4096;
  localparam int HEADER_MAX = 4096;
  localparam int SEGMENT_MAX = 16;
  localparam int ERROR_LIMIT = 10;
  localparam int QUIET_LIMIT = 20000;
  localparam int AXI_LIMIT = 64;
  localparam int PHASE_SETTLE = 2;
  localparam int CONTROL_LAG = 8;

  localparam logic [7:0] ADDR_IDENT = 8'h00;
  localparam logic [7:0] ADDR_CAPABILITY = 8'h04;
  localparam logic [7:0] ADDR_BUDGET = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_DROPPED = 8'h10;
  localparam logic [7:0] ADDR_TILES = 8'h14;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // backpressure modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCHES = 2;
  localparam int READY_PACED = 3;

  logic         clk = 1'b1;
  logic         strobe = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_pix_tvalid = 1'b0;
  logic         s_pix_tready;
  logic [79:0]  s_pix_tdata = '0;
  logic [23:0]  s_pix_tuser = '0;
  logic         s_pix_tlast = 1'b0;
  logic         m_pay_tvalid;
  logic         m_pay_tready = 1'b1;
  logic [127:0] m_pay_tdata;
  logic [3:0]   m_pay_tid;
  logic [55:0]  m_pay_tuser;
  logic         m_pay_tlast;
  logic         m_hdr_tvalid;
  logic         m_hdr_tready = 1'b1;
  logic [63:0]  m_hdr_tdata;
  logic         m_hdr_tlast;
  logic         s_axil_aresetn = 1'b0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         ctl_phase;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  paulownia_fbc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_pix_tvalid   (s_pix_tvalid),
    .s_pix_tready   (s_pix_tready),
    .s_pix_tdata    (s_pix_tdata),
    .s_pix_tuser    (s_pix_tuser),
    .s_pix_tlast    (s_pix_tlast),
    .m_pay_tvalid   (m_pay_tvalid),
    .m_pay_tready   (m_pay_tready),
    .m_pay_tdata    (m_pay_tdata),
    .m_pay_tid      (m_pay_tid),
    .m_pay_tuser    (m_pay_tuser),
    .m_pay_tlast    (m_pay_tlast),
    .m_hdr_tvalid   (m_hdr_tvalid),
    .m_hdr_tready   (m_hdr_tready),
    .m_hdr_tdata    (m_hdr_tdata),
    .m_hdr_tlast    (m_hdr_tlast),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .ctl_phase      (ctl_phase),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run options
  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 1.17647;
  int    ready_mode = READY_ALWAYS;
  int    run_ready_mode = READY_ALWAYS;
  int    pace = 0;
  bit    input_gaps = 1'b0;
  bit    workload = 1'b0;
  bit    sparse = 1'b0;

  // case files
  logic [111:0] stim_mem [0:STIM_MAX-1];
  logic [639:0] tile_mem [0:TILE_MAX-1];
  logic [95:0]  header_mem [0:HEADER_MAX-1];
  logic [63:0]  summary_mem [0:1];
  int stim_count = 0;
  int tile_count = 0;
  int header_count = 0;
  int segment_first [SEGMENT_MAX];
  int segment_tiles [SEGMENT_MAX];
  int tiles_needed = 0;
  int headers_needed = 0;
  longint cycle_limit = 0;

  // run state
  longint cycle = 0;
  longint strobe_count = 0;
  longint last_progress = 0;
  int     error_count = 0;
  string  first_error = "";
  bit     run_over = 1'b0;
  bit     started = 1'b0;
  string  activity = "reset";
  int     lanes = 0;
  logic [31:0] rng_gap = 32'h1;
  logic [31:0] rng_pay = 32'h2;
  logic [31:0] rng_hdr = 32'h3;
  logic [31:0] rng_axi = 32'h4;

  // output side
  int  segment = 0;
  bit  tile_done [TILE_MAX];
  int  tiles_received = 0;
  int  tiles_needed_done = 0;
  int  header_pointer = 0;
  int  headers_received = 0;
  int  headers_needed_done = 0;
  bit  packet_open [16];
  int  packet_tile [16];
  int  packet_beats [16];
  logic [7:0] packet_bytes [16][64];
  bit  tid_used [16];
  longint completion_cycle [$];

  // stream protocol history
  bit          rst_seen = 1'b0;
  bit          pay_waiting = 1'b0;
  logic [127:0] pay_last_data = '0;
  logic [3:0]   pay_last_tid = '0;
  logic [55:0]  pay_last_user = '0;
  logic         pay_last_tlast = '0;
  bit          hdr_waiting = 1'b0;
  logic [63:0] hdr_last_data = '0;
  logic        hdr_last_tlast = '0;

  // AXI4-Lite history, sampled at ctl_clk edges
  bit          axi_busy = 1'b0;
  bit          ctl_rst_seen = 1'b1;
  bit          ctl_rst_seen_before = 1'b1;
  int          control_resets = 0;
  bit          b_waiting = 1'b0;
  logic [1:0]  b_last_resp = '0;
  bit          r_waiting = 1'b0;
  logic [31:0] r_last_data = '0;
  logic [1:0]  r_last_resp = '0;
  int          writes_open = 0;
  int          reads_open = 0;
  int          read_request_wait = -1;
  int          read_response_wait = -1;
  int          write_request_wait = -1;
  int          write_response_wait = -1;
  logic [31:0] budget_expected = 32'd64;
  longint      read_handshake_cycle = 0;
  longint      write_handshake_cycle = 0;

  // input tracking, as the assembler rules number tiles
  bit          track_wait_start = 1'b1;
  bit          track_skip = 1'b0;
  int          track_beats = 0;
  logic [23:0] track_user = '0;
  logic [15:0] track_number = '0;
  int          track_good = 0;
  int          track_dropped = 0;
  int          track_segments = 1;
  int          frames_sent = 0;
  bit          core_reset_busy = 1'b0;

  // ctl_phase history
  int          reset_edges = 0;
  int          release_edges = -1;
  bit          rst_at_edge = 1'b0;
  bit          rst_at_edge_before = 1'b0;
  bit          phase_judged = 1'b0;
  bit          phase_before = 1'b0;
  int          restarts = 0;
  int          restarts_lengthened = 0;
  longint      pixel_held = 0;
  longint      payload_held = 0;
  longint      header_held = 0;

  // verdict
  function automatic void finish_run();
    if (run_over)
      return;
    run_over = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d error(s) in test %s, first: %s", error_count, test_name, first_error);
    end
    $finish;
  endfunction

  function automatic void note(string message);
    if (!run_over)
      $display("%s", message);
  endfunction

  function automatic void fail(string message);
    if (run_over)
      return;
    error_count++;
    if (first_error == "")
      first_error = message;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endfunction

  // unknown bits, through one wide vector because some simulators misjudge concatenations
  function automatic bit unknown(logic [255:0] value);
    return $isunknown(value);
  endfunction

  function automatic logic [31:0] rng_step(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // record fields
  function automatic int tile_segment(int i);
    return int'(tile_mem[i][635:632]);
  endfunction

  function automatic logic [15:0] tile_number(int i);
    return tile_mem[i][631:616];
  endfunction

  function automatic int tile_length(int i);
    return int'(tile_mem[i][592:586]);
  endfunction

  function automatic int tile_steps(int i);
    return int'(tile_mem[i][585:579]);
  endfunction

  function automatic bit tile_may_be_lost(int i);
    return tile_mem[i][571];
  endfunction

  function automatic logic [7:0] tile_byte(int i, int k);
    return tile_mem[i][511 - 8 * k -: 8];
  endfunction

  function automatic string tile_name(int i);
    return $sformatf("tile %0d (segment %0d, column %0d, row %0d, component %0d)", tile_number(i),
                     tile_segment(i), tile_mem[i][615:606], tile_mem[i][605:596], tile_mem[i][595:594]);
  endfunction

  function automatic int header_segment(int i);
    return int'(header_mem[i][91:88]);
  endfunction

  function automatic bit header_may_be_lost(int i);
    return header_mem[i][80];
  endfunction

  function automatic int header_index(int i);
    return int'(header_mem[i][79:65]);
  endfunction

  // tile record of a segment and number, -1 if none
  function automatic int find_tile(int segment_wanted, logic [15:0] number);
    for (int t = 0; t < tile_count; t++)
      if (tile_segment(t) == segment_wanted && tile_number(t) == number)
        return t;
    return -1;
  endfunction

  // case loading
  function automatic bit file_readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case();
    string stem;
    int i;
    int last_segment;
    stem = {"tests/cases/", test_name};
    for (i = 0; i < STIM_MAX; i++)
      stim_mem[i] = '0;
    for (i = 0; i < TILE_MAX; i++)
      tile_mem[i] = '0;
    for (i = 0; i < HEADER_MAX; i++)
      header_mem[i] = '0;
    for (i = 0; i < 2; i++)
      summary_mem[i] = '0;
    if (!file_readable({stem, "_stim.hex"}) || !file_readable({stem, "_tiles.hex"}) ||
        !file_readable({stem, "_headers.hex"}) || !file_readable({stem, "_summary.hex"})) begin
      finish_run();
      return;
    end
    $readmemh({stem, "_stim.hex"}, stim_mem);
    $readmemh({stem, "_tiles.hex"}, tile_mem);
    $readmemh({stem, "_headers.hex"}, header_mem);
    $readmemh({stem, "_summary.hex"}, summary_mem);

    // find the end records
    stim_count = -1;
    for (i = 0; i < STIM_MAX && stim_count < 0; i++)
      if (stim_mem[i][111:108] == 4'd0)
        stim_count = i;
    tile_count = -1;
    for (i = 0; i < TILE_MAX && tile_count < 0; i++)
      if (tile_mem[i][639:636] == 4'd0)
        tile_count = i;
    header_count = -1;
    for (i = 0; i < HEADER_MAX && header_count < 0; i++)
      if (header_mem[i][95:92] == 4'd0)
        header_count = i;
    if (stim_count <= 0 || tile_count < 0 || header_count < 0) begin
      fail($sformatf("case %s: missing end record or empty stimulus (stim %0d, tiles %0d, headers %0d)",
                     test_name, stim_count, tile_count, header_count));
      finish_run();
      return;
    end
    if (summary_mem[0][63:60] != 4'd1 || summary_mem[1][63:60] != 4'd0) begin
      fail($sformatf("case %s: summary record malformed (%h)", test_name, summary_mem[0]));
      finish_run();
      return;
    end

    // index tiles by segment and number
    for (i = 0; i < SEGMENT_MAX; i++) begin
      segment_first[i] = -1;
      segment_tiles[i] = 0;
    end
    last_segment = 0;
    for (i = 0; i < tile_count; i++) begin
      if (tile_mem[i][639:636] != 4'd1)
        fail($sformatf("case %s: tile record %0d has kind %0d", test_name, i, tile_mem[i][639:636]));
      if (tile_segment(i) < last_segment)
        fail($sformatf("case %s: tile record %0d out of segment order", test_name, i));
      last_segment = tile_segment(i);
      if (segment_first[last_segment] < 0)
        segment_first[last_segment] = i;
      segment_tiles[last_segment]++;
      if (int'(tile_mem[i][570:560]) != 3 * tile_steps(i) || tile_steps(i) < 1 || tile_steps(i) > 96)
        fail($sformatf("case %s: tile record %0d cycle count %0d against %0d steps", test_name, i,
                       tile_mem[i][570:560], tile_steps(i)));
      if (tile_length(i) < 8 || tile_length(i) > 64)
        fail($sformatf("case %s: tile record %0d length %0d", test_name, i, tile_length(i)));
      if (find_tile(tile_segment(i), tile_number(i)) != i)
        fail($sformatf("case %s: tile record %0d repeats %s", test_name, i, tile_name(i)));
      tile_done[i] = 1'b0;
      if (!tile_may_be_lost(i))
        tiles_needed++;
    end
    for (i = 0; i < header_count; i++) begin
      if (header_mem[i][95:92] != 4'd1)
        fail($sformatf("case %s: header record %0d has kind %0d", test_name, i, header_mem[i][95:92]));
      if (!header_may_be_lost(i))
        headers_needed++;
    end

    // size the watchdog from the stimulus
    cycle_limit = 200000;
    for (i = 0; i < stim_count; i++) begin
      case (stim_mem[i][111:108])
        4'd1: cycle_limit += 200;
        4'd3, 4'd4, 4'd5, 4'd8: cycle_limit += longint'(stim_mem[i][15:0]) + 200;
        default: cycle_limit += 2000;
      endcase
    end
    $display("case %s: %0d stimulus records, %0d tiles (%0d may be lost), %0d header words, %0d segment(s), %0d dropped",
             test_name, stim_count, tile_count, tile_count - tiles_needed, header_count,
             summary_mem[0][39:32], summary_mem[0][31:0]);
  endtask

  // clock, with a strobe at three quarters of each cycle
  // Inputs change at the falling edge and every check samples at the strobe,
  // so that nothing races the rising edge through a netlist's clock tree.
  initial begin : clock
    real half;
    real quarter;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.17647;
    half = period_ns / 2.0;
    quarter = period_ns / 4.0;
    forever begin
      clk = 1'b1;
      #(half);
      clk = 1'b0;
      strobe = 1'b0;
      #(quarter);
      strobe = 1'b1;
      #(half - quarter);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // output readiness
  int pay_hold = 0;
  int hdr_hold = 0;

  always @(negedge clk) begin
    case (ready_mode)
      READY_RANDOM: begin
        if (pay_hold == 0) begin
          rng_pay = rng_step(rng_pay);
          m_pay_tready = (rng_pay[7:0] >= 8'd80);
          pay_hold = 1 + int'(rng_pay[19:16]);
        end
        pay_hold--;
        if (hdr_hold == 0) begin
          rng_hdr = rng_step(rng_hdr);
          m_hdr_tready = rng_hdr[0];
          hdr_hold = 1 + int'(rng_hdr[21:16]);
        end
        hdr_hold--;
      end
      READY_STRETCHES: begin
        // Hold the payload stream off far longer than a tile takes, so that
        // every slot and beat queue fills before it is let go.
        m_pay_tready = (cycle % 3000) >= 2400;
        m_hdr_tready = (cycle % 1700) < 1200;
      end
      READY_PACED: begin
        m_pay_tready = (cycle % pace) == 0;
        m_hdr_tready = 1'b1;
      end
      default: begin
        m_pay_tready = 1'b1;
        m_hdr_tready = 1'b1;
      end
    endcase
  end

  // input tracking
  function automatic void good_tile(logic [23:0] user);
    int i;
    if (user[22])
      track_number = (track_number + 16'd7) & 16'hfff8;
    i = (segment < SEGMENT_MAX && segment_first[segment] >= 0) ? segment_first[segment] + track_good : -1;
    if (i < 0 || track_good >= segment_tiles[segment]) begin
      fail($sformatf("case and bench disagree: segment %0d has %0d tile records, the bench sent a well-formed tile %0d more",
                     segment, segment < SEGMENT_MAX ? segment_tiles[segment] : 0, track_good + 1));
    end else if (tile_number(i) != track_number || tile_mem[i][615:594] != {user[9:0], user[19:10], user[21:20]} ||
                 tile_mem[i][593] != user[23]) begin
      fail($sformatf("case and bench disagree: well-formed tile %0d of segment %0d is number %0d, tuser %h, record says %s",
                     track_good, segment, track_number, user, tile_name(i)));
    end
    track_number++;
    track_good++;
    if (user[23])
      track_number = (track_number + 16'd7) & 16'hfff8;
    if (user[23]) begin
      frames_sent++;
      note($sformatf("cycle %0d: frame %0d sent, %0d tiles numbered in segment %0d, %0d of %0d tiles and %0d header words out",
                     cycle, frames_sent, track_good, segment, tiles_received, tile_count, headers_received));
    end
  endfunction

  // A counted drop takes a number, aligned by its first beat's flags
  function automatic void dropped_tile();
    track_dropped++;
    if (track_user[22])
      track_number = (track_number + 16'd7) & 16'hfff8;
    track_number++;
    if (track_user[23]) begin
      track_number = (track_number + 16'd7) & 16'hfff8;
      frames_sent++;
    end
  endfunction

  function automatic void track_beat(logic [23:0] user, logic last);
    if (track_wait_start) begin
      if (!user[22])
        return;
      track_wait_start = 1'b0;
    end
    if (track_skip) begin
      if (last)
        track_skip = 1'b0;
      return;
    end
    if (track_beats == 0) begin
      track_user = user;
      track_beats = 1;
      if (last) begin
        dropped_tile();
        track_beats = 0;
      end
      return;
    end
    if (user != track_user) begin
      dropped_tile();
      track_beats = 0;
      track_skip = !last;
      return;
    end
    track_beats++;
    if (track_beats == 8) begin
      track_beats = 0;
      if (last) begin
        good_tile(track_user);
      end else begin
        dropped_tile();
        track_skip = 1'b1;
      end
    end else if (last) begin
      dropped_tile();
      track_beats = 0;
    end
  endfunction

  // payload packets
  function automatic void close_packet(int tid);
    int i;
    int length;
    int beats;
    int count;
    int steps;
    i = packet_tile[tid];
    length = tile_length(i);
    beats = (length + 15) / 16;
    count = int'(m_pay_tuser[55:40]);
    steps = tile_steps(i);
    packet_open[tid] = 1'b0;

    // payload
    if (packet_beats[tid] != beats) begin
      fail($sformatf("%s: %0d beats, expected %0d for %0d bytes", tile_name(i), packet_beats[tid], beats, length));
    end else begin
      for (int k = 0; k < 16 * beats; k++) begin
        logic [7:0] expected;
        expected = (k < length) ? tile_byte(i, k) : 8'h00;
        if (packet_bytes[tid][k] !== expected) begin
          fail($sformatf("%s: payload byte %0d is %h, expected %h (length %0d)", tile_name(i), k,
                         packet_bytes[tid][k], expected, length));
          break;
        end
      end
    end

    // cycle count
    if (count < 3 * steps)
      fail($sformatf("%s: cycle count %0d below 3 x %0d steps", tile_name(i), count, steps));
    else if (ready_mode == READY_ALWAYS && count > 3 * steps + 2)
      fail($sformatf("%s: cycle count %0d above 3 x %0d steps + 2 with no backpressure", tile_name(i), count, steps));
    else if (workload && tid_used[tid] && count != 3 * steps)
      fail($sformatf("%s on TID %0d: cycle count %0d, expected exactly %0d with the lanes full", tile_name(i), tid,
                     count, 3 * steps));
    else if (sparse && count != 3 * steps)
      fail($sformatf("%s: cycle count %0d, expected exactly %0d on a lane with every context idle", tile_name(i),
                     count, 3 * steps));
    tid_used[tid] = 1'b1;

    tile_done[i] = 1'b1;
    tiles_received++;
    if (!tile_may_be_lost(i))
      tiles_needed_done++;
    completion_cycle.push_back(cycle);
    if (tiles_received % 50 == 0)
      note($sformatf("cycle %0d: %0d of %0d tiles and %0d of %0d header words out", cycle, tiles_received, tile_count,
                     headers_received, header_count));
  endfunction

  function automatic void take_payload();
    int tid;
    int index;
    int i;
    logic [15:0] number;
    tid = int'(m_pay_tid);
    index = int'(m_pay_tuser[39:38]);
    number = m_pay_tuser[15:0];
    if (m_pay_tid[1:0] == 2'd3 || int'(m_pay_tid[3:2]) >= lanes) begin
      fail($sformatf("payload TID %0d names no lane and context of %0d lanes", tid, lanes));
      return;
    end
    if (!packet_open[tid]) begin
      if (index != 0) begin
        fail($sformatf("TID %0d: packet of tile %0d starts at beat index %0d", tid, number, index));
        return;
      end
      i = find_tile(segment, number);
      if (i < 0) begin
        fail($sformatf("TID %0d: tile %0d of segment %0d is not in the case", tid, number, segment));
        return;
      end
      if (tile_done[i]) begin
        fail($sformatf("TID %0d: %s arrived twice", tid, tile_name(i)));
        return;
      end
      packet_open[tid] = 1'b1;
      packet_tile[tid] = i;
      packet_beats[tid] = 0;
    end
    i = packet_tile[tid];
    if (number != tile_number(i)) begin
      fail($sformatf("TID %0d: beat of tile %0d inside the packet of %s", tid, number, tile_name(i)));
      packet_open[tid] = 1'b0;
      return;
    end
    if (index != packet_beats[tid]) begin
      fail($sformatf("TID %0d, %s: beat index %0d, expected %0d", tid, tile_name(i), index, packet_beats[tid]));
      packet_open[tid] = 1'b0;
      return;
    end
    if (m_pay_tuser[37:16] != {tile_mem[i][595:594], tile_mem[i][605:596], tile_mem[i][615:606]}) begin
      fail($sformatf("TID %0d, %s, beat %0d: TUSER position %h, expected column %0d row %0d component %0d", tid,
                     tile_name(i), index, m_pay_tuser[37:16], tile_mem[i][615:606], tile_mem[i][605:596],
                     tile_mem[i][595:594]));
      packet_open[tid] = 1'b0;
      return;
    end
    if (packet_beats[tid] >= 4) begin
      fail($sformatf("TID %0d, %s: more than 4 beats", tid, tile_name(i)));
      packet_open[tid] = 1'b0;
      return;
    end
    for (int k = 0; k < 16; k++)
      packet_bytes[tid][16 * packet_beats[tid] + k] = m_pay_tdata[8 * k +: 8];
    packet_beats[tid]++;
    if (m_pay_tlast) begin
      close_packet(tid);
    end else if (m_pay_tuser[55:40] != 16'd0) begin
      fail($sformatf("TID %0d, %s, beat %0d: cycle count %0d on a beat that is not the last", tid, tile_name(i), index,
                     m_pay_tuser[55:40]));
    end
  endfunction

  // header words, in order
  function automatic void take_header();
    while (header_pointer < header_count && header_segment(header_pointer) < segment) begin
      if (!header_may_be_lost(header_pointer))
        fail($sformatf("header word %0d of segment %0d never arrived", header_index(header_pointer),
                       header_segment(header_pointer)));
      header_pointer++;
    end
    if (header_pointer >= header_count || header_segment(header_pointer) != segment) begin
      fail($sformatf("header word %h (tlast %0d) in segment %0d is not in the case", m_hdr_tdata, m_hdr_tlast, segment));
      return;
    end
    if (m_hdr_tdata !== header_mem[header_pointer][63:0] || m_hdr_tlast !== header_mem[header_pointer][64])
      fail($sformatf("header word %0d of segment %0d: %h tlast %0d, expected %h tlast %0d",
                     header_index(header_pointer), segment, m_hdr_tdata, m_hdr_tlast,
                     header_mem[header_pointer][63:0], header_mem[header_pointer][64]));
    if (!header_may_be_lost(header_pointer))
      headers_needed_done++;
    header_pointer++;
    headers_received++;
  endfunction

  // core reset seen: tiles in flight are lost
  function automatic void start_segment();
    for (int tid = 0; tid < 16; tid++) begin
      if (packet_open[tid] && !tile_may_be_lost(packet_tile[tid]))
        fail($sformatf("TID %0d: %s cut by the core reset but not marked as possibly lost", tid,
                       tile_name(packet_tile[tid])));
      packet_open[tid] = 1'b0;
      tid_used[tid] = 1'b0;
    end
    segment++;
    track_segments++;
    track_wait_start = 1'b1;
    track_skip = 1'b0;
    track_beats = 0;
    track_number = '0;
    track_good = 0;
    track_dropped = 0;
    note($sformatf("cycle %0d: core reset, segment %0d starts", cycle, segment));
  endfunction

  // AXI4-Lite checks at each ctl_clk edge
  // No transfer completes at an edge that samples s_axil_aresetn low, at the
  // edge that samples it high again, or at the edge after that one.
  function automatic void check_axi_edge();
    bit aw_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    string edge_name;
    if (!s_axil_aresetn || !ctl_rst_seen || !ctl_rst_seen_before) begin
      if (!s_axil_aresetn)
        edge_name = "that samples s_axil_aresetn low";
      else if (!ctl_rst_seen)
        edge_name = "that samples s_axil_aresetn high after the reset";
      else
        edge_name = "after the one that samples s_axil_aresetn high";
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
        fail($sformatf("AXI4-Lite output high at a ctl_clk edge %s (awready %0d wready %0d arready %0d bvalid %0d rvalid %0d)",
                       edge_name, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      writes_open = 0;
      reads_open = 0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
    end else begin
      if (s_axil_awready !== s_axil_wready)
        fail($sformatf("awready %0d and wready %0d differ", s_axil_awready, s_axil_wready));
      if (b_waiting && (!s_axil_bvalid || s_axil_bresp !== b_last_resp))
        fail("write response withdrawn or changed before bready");
      if (r_waiting && (!s_axil_rvalid || s_axil_rdata !== r_last_data || s_axil_rresp !== r_last_resp))
        fail("read response withdrawn or changed before rready");
      if (s_axil_bvalid && writes_open == 0)
        fail("bvalid with no write outstanding");
      if (s_axil_rvalid && reads_open == 0)
        fail("rvalid with no read outstanding");
      if (s_axil_bvalid && unknown(s_axil_bresp))
        fail("bresp unknown");
      if (s_axil_rvalid && unknown({s_axil_rresp, s_axil_rdata}))
        fail("rdata or rresp unknown");
      aw_done = s_axil_awvalid && s_axil_awready;
      ar_done = s_axil_arvalid && s_axil_arready;
      b_done = s_axil_bvalid && s_axil_bready;
      r_done = s_axil_rvalid && s_axil_rready;
      writes_open += int'(aw_done) - int'(b_done);
      reads_open += int'(ar_done) - int'(r_done);
      b_waiting = s_axil_bvalid && !s_axil_bready;
      b_last_resp = s_axil_bresp;
      r_waiting = s_axil_rvalid && !s_axil_rready;
      r_last_data = s_axil_rdata;
      r_last_resp = s_axil_rresp;
      if (aw_done || ar_done || b_done || r_done)
        last_progress = cycle;
    end
    ctl_rst_seen_before = ctl_rst_seen;
    ctl_rst_seen = s_axil_aresetn;
  endfunction

  // first few tiles still owed
  function automatic string missing_tiles();
    string text;
    int listed;
    text = "";
    listed = 0;
    for (int t = 0; t < tile_count && listed < 4; t++)
      if (!tile_done[t] && !tile_may_be_lost(t) && tile_segment(t) <= segment &&
          (tile_segment(t) < segment || t < segment_first[segment] + track_good)) begin
        text = {text, listed == 0 ? ", missing " : "; ", tile_name(t)};
        listed++;
      end
    return text;
  endfunction

  // monitor, at three quarters of each cycle
  always @(posedge strobe) begin
    bit core_reset;
    strobe_count++;
    core_reset = !rst_seen && strobe_count > 2;

    // outputs low in core reset
    if (core_reset && (s_pix_tready || m_pay_tvalid || m_hdr_tvalid))
      fail($sformatf("stream port open in core reset (s_pix_tready %0d m_pay_tvalid %0d m_hdr_tvalid %0d)",
                     s_pix_tready, m_pay_tvalid, m_hdr_tvalid));

    // AXI4-Lite ready and response valid low while s_axil_aresetn is low, at power-on too
    if (!s_axil_aresetn && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
                            s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
      fail($sformatf("AXI4-Lite output not low while s_axil_aresetn is low (awready %b wready %b arready %b bvalid %b rvalid %b)",
                     s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));

    // count edges since the one that sampled rst_n high after a reset
    if (rst_at_edge && !rst_at_edge_before)
      release_edges = 0;
    else if (release_edges >= 0 && release_edges < 1000)
      release_edges++;

    // ctl_phase alternates high and low at all times, resets included. The
    // one exception is the divider's restart: the phase is loaded with 0 in
    // the cycle after the edge that samples rst_n high, so ctl_phase is low
    // then and may have been low in the cycle before too. Flops start random
    // in gate-level runs, so nothing is judged before PHASE_SETTLE edges
    // have sampled rst_n low.
    if (reset_edges >= PHASE_SETTLE) begin
      if (ctl_phase !== 1'b0 && ctl_phase !== 1'b1) begin
        fail($sformatf("ctl_phase %b", ctl_phase));
      end else if (phase_judged) begin
        if (phase_before && ctl_phase)
          fail("ctl_phase high in two clk cycles in a row");
        if (!phase_before && !ctl_phase && release_edges != 1)
          fail(release_edges < 0 ? "ctl_phase low in two clk cycles in a row before rst_n was first released" :
               $sformatf("ctl_phase low in two clk cycles in a row, %0d edges after rst_n was sampled high",
                         release_edges));
        if (release_edges == 1 && ctl_phase)
          fail("ctl_phase high in the cycle after the divider's restart");
        if (release_edges == 1) begin
          restarts++;
          restarts_lengthened += int'(!phase_before);
        end
      end
      phase_judged = 1'b1;
    end
    phase_before = (ctl_phase === 1'b1);
    if (!rst_n && reset_edges < PHASE_SETTLE)
      reset_edges++;
    rst_at_edge_before = rst_at_edge;
    rst_at_edge = rst_n;

    // no unknown outputs after reset
    if (started) begin
      if (unknown({s_pix_tready, m_pay_tvalid, m_hdr_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                      s_axil_arready, s_axil_rvalid, ctl_phase, scan_out}))
        fail($sformatf({"unknown value on a control output: s_pix_tready %b m_pay_tvalid %b m_hdr_tvalid %b ",
                        "awready %b wready %b bvalid %b arready %b rvalid %b ctl_phase %b scan_out %h"},
                       s_pix_tready, m_pay_tvalid, m_hdr_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                       s_axil_arready, s_axil_rvalid, ctl_phase, scan_out));
      if (m_pay_tvalid && unknown({m_pay_tdata, m_pay_tid, m_pay_tuser, m_pay_tlast}))
        fail("unknown value on the payload stream");
      if (m_hdr_tvalid && unknown({m_hdr_tdata, m_hdr_tlast}))
        fail("unknown value on the header stream");
    end

    // held offers
    if (pay_waiting && rst_seen && (!m_pay_tvalid || m_pay_tdata !== pay_last_data || m_pay_tid !== pay_last_tid ||
                                   m_pay_tuser !== pay_last_user || m_pay_tlast !== pay_last_tlast))
      fail("payload beat withdrawn or changed before tready");
    if (hdr_waiting && rst_seen && (!m_hdr_tvalid || m_hdr_tdata !== hdr_last_data || m_hdr_tlast !== hdr_last_tlast))
      fail("header word withdrawn or changed before tready");
    pay_waiting = m_pay_tvalid && !m_pay_tready;
    pay_last_data = m_pay_tdata;
    pay_last_tid = m_pay_tid;
    pay_last_user = m_pay_tuser;
    pay_last_tlast = m_pay_tlast;
    hdr_waiting = m_hdr_tvalid && !m_hdr_tready;
    hdr_last_data = m_hdr_tdata;
    hdr_last_tlast = m_hdr_tlast;

    // transfers at the coming edge
    if (started && !core_reset) begin
      pixel_held += longint'(s_pix_tvalid && !s_pix_tready);
      payload_held += longint'(m_pay_tvalid && !m_pay_tready);
      header_held += longint'(m_hdr_tvalid && !m_hdr_tready);
      if (s_pix_tvalid && s_pix_tready) begin
        track_beat(s_pix_tuser, s_pix_tlast);
        last_progress = cycle;
      end
      if (m_pay_tvalid && m_pay_tready) begin
        take_payload();
        last_progress = cycle;
      end
      if (m_hdr_tvalid && m_hdr_tready) begin
        take_header();
        last_progress = cycle;
      end
    end

    if (started && ctl_phase)
      check_axi_edge();

    // a core reset sampled at the coming edge ends the segment
    if (started && !rst_n && rst_seen)
      start_segment();
    rst_seen = rst_n;

    // watchdogs
    if (!run_over && cycle - last_progress > longint'(QUIET_LIMIT)) begin
      fail($sformatf("watchdog: no transfer for %0d cycles while %s (%0d of %0d tiles, %0d of %0d header words out%s)",
                     QUIET_LIMIT, activity, tiles_received, tile_count, headers_received, header_count,
                     missing_tiles()));
      finish_run();
    end
    if (!run_over && cycle_limit > 0 && cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles while %s", cycle_limit, activity));
      finish_run();
    end
  end

  // AXI4-Lite master on clk, moving only in cycles with ctl_phase high
  task automatic wait_phase();
    int spins;
    spins = 0;
    do begin
      @(negedge clk);
      spins++;
      if (spins > 8) begin
        fail("ctl_phase stuck low");
        finish_run();
      end
    end while (!ctl_phase);
  endtask

  task automatic take_axi();
    while (axi_busy)
      @(negedge clk);
    axi_busy = 1'b1;
  endtask

  task automatic give_axi();
    axi_busy = 1'b0;
  endtask

  function automatic logic response_ready();
    if (ready_mode != READY_RANDOM)
      return 1'b1;
    rng_axi = rng_step(rng_axi);
    return rng_axi[0];
  endfunction

  // compare latency with the first access of its kind
  function automatic void check_latency(bit write, int request_wait, int response_wait);
    string kind;
    kind = write ? "write" : "read";
    if (write && write_request_wait < 0) begin
      write_request_wait = request_wait;
      write_response_wait = response_wait;
    end else if (!write && read_request_wait < 0) begin
      read_request_wait = request_wait;
      read_response_wait = response_wait;
    end else if (write ? (request_wait != write_request_wait || response_wait != write_response_wait) :
                         (request_wait != read_request_wait || response_wait != read_response_wait)) begin
      fail($sformatf("AXI4-Lite %s took %0d and %0d ctl_clk cycles to request and response, the first %s %0d and %0d",
                     kind, request_wait, response_wait, kind, write ? write_request_wait : read_request_wait,
                     write ? write_response_wait : read_response_wait));
    end
  endfunction

  // A read with now set is presented in the current cycle, which must have ctl_phase high
  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] resp,
                          input bit timed = 1'b1, input bit now = 1'b0);
    int waited;
    int request_wait;
    int response_wait;
    data = '0;
    resp = 2'd3;
    if (!now)
      wait_phase();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = response_ready();
    waited = 0;
    forever begin
      @(posedge strobe);
      waited++;
      if (s_axil_arready)
        break;
      if (waited > AXI_LIMIT) begin
        fail($sformatf("AXI4-Lite read of %h not taken", address));
        s_axil_arvalid = 1'b0;
        return;
      end
      wait_phase();
    end
    read_handshake_cycle = cycle;
    request_wait = waited;
    wait_phase();
    s_axil_arvalid = 1'b0;
    waited = 0;
    response_wait = -1;
    forever begin
      @(posedge strobe);
      waited++;
      if (s_axil_rvalid && response_wait < 0)
        response_wait = waited;
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        resp = s_axil_rresp;
        break;
      end
      if (waited > AXI_LIMIT) begin
        fail($sformatf("AXI4-Lite read of %h got no response", address));
        s_axil_rready = 1'b0;
        return;
      end
      wait_phase();
      s_axil_rready = response_ready();
    end
    wait_phase();
    s_axil_rready = 1'b0;
    if (timed)
      check_latency(1'b0, request_wait, response_wait);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] resp, input bit timed = 1'b1);
    int waited;
    int request_wait;
    int response_wait;
    bit aw_done;
    bit w_done;
    resp = 2'd3;
    wait_phase();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobes;
    s_axil_wvalid = 1'b1;
    s_axil_bready = response_ready();
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    forever begin
      @(posedge strobe);
      waited++;
      if (s_axil_awready)
        aw_done = 1'b1;
      if (s_axil_wready)
        w_done = 1'b1;
      if (aw_done && w_done)
        write_handshake_cycle = cycle;
      if (waited > AXI_LIMIT) begin
        fail($sformatf("AXI4-Lite write of %h to %h not taken", data, address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
      wait_phase();
      if (aw_done)
        s_axil_awvalid = 1'b0;
      if (w_done)
        s_axil_wvalid = 1'b0;
      if (aw_done && w_done)
        break;
    end
    request_wait = waited;
    waited = 0;
    response_wait = -1;
    forever begin
      @(posedge strobe);
      waited++;
      if (s_axil_bvalid && response_wait < 0)
        response_wait = waited;
      if (s_axil_bvalid && s_axil_bready) begin
        resp = s_axil_bresp;
        break;
      end
      if (waited > AXI_LIMIT) begin
        fail($sformatf("AXI4-Lite write of %h to %h got no response", data, address));
        s_axil_bready = 1'b0;
        return;
      end
      wait_phase();
      s_axil_bready = response_ready();
    end
    wait_phase();
    s_axil_bready = 1'b0;
    if (timed)
      check_latency(1'b1, request_wait, response_wait);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input logic [1:0] resp_expected,
                             input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (data !== value || resp !== resp_expected)
      fail($sformatf("%s: read of %h gave %h resp %0d, expected %h resp %0d", what, address, data, resp, value,
                     resp_expected));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] value, input logic [3:0] strobes,
                              input logic [1:0] resp_expected, input string what);
    logic [1:0] resp;
    axi_write(address, value, strobes, resp);
    if (resp !== resp_expected)
      fail($sformatf("%s: write of %h to %h gave resp %0d, expected %0d", what, value, address, resp, resp_expected));
  endtask

  // register map details that no case file covers
  task automatic check_register_map();
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] write_resp;
    logic [31:0] expected;
    expect_read(8'h18, 32'd0, SLVERR, "unlisted address");
    expect_read(8'h06, 32'd0, SLVERR, "misaligned address");
    expect_write(ADDR_IDENT, 32'h12345678, 4'hf, SLVERR, "write to IDENT");
    expect_write(ADDR_TILES, 32'h1, 4'hf, SLVERR, "write to TILES");
    expect_write(8'h1C, 32'h20, 4'hf, SLVERR, "write to an unlisted address");
    expect_write(8'h09, 32'h20, 4'hf, SLVERR, "misaligned write");
    expect_write(ADDR_BUDGET, 32'd20, 4'h0, OKAY, "BUDGET write without strobes");
    expect_read(ADDR_BUDGET, 32'd64, OKAY, "BUDGET after refused writes");
    expect_write(ADDR_BUDGET, 32'd32, 4'h1, OKAY, "BUDGET write with strobe 0 only");
    expect_read(ADDR_BUDGET, 32'd32, OKAY, "BUDGET after a write with strobe 0 only");
    expect_write(ADDR_BUDGET, 32'h0000ff00, 4'h2, SLVERR, "BUDGET write of byte 1 alone (new value 0xff20)");
    expect_write(ADDR_BUDGET, 32'h01000000, 4'h8, SLVERR, "BUDGET write of byte 3 alone (new value 0x01000020)");
    expect_write(ADDR_BUDGET, 32'h00000000, 4'h6, OKAY, "BUDGET write of zero to bytes 1 and 2 (new value 32)");
    expect_read(ADDR_BUDGET, 32'd32, OKAY, "BUDGET after writes of its upper bytes alone");
    expect_read(ADDR_IDENT, 32'h46424331, OKAY, "IDENT after a refused write");

    // write and read BUDGET at once: the read sees the write only if its handshake comes later
    fork
      axi_write(ADDR_BUDGET, 32'd48, 4'hf, write_resp, 1'b0);
      axi_read(ADDR_BUDGET, data, resp, 1'b0);
    join
    expected = (read_handshake_cycle > write_handshake_cycle) ? 32'd48 : 32'd32;
    if (write_resp !== OKAY || resp !== OKAY || data !== expected)
      fail($sformatf("BUDGET write of 48 and read together: write resp %0d, read %0d resp %0d, expected %0d", write_resp,
                     data, resp, expected));
    note($sformatf("BUDGET write and read together: handshakes %0d cycle(s) apart, read %0d", read_handshake_cycle -
                   write_handshake_cycle, data));
    expect_write(ADDR_BUDGET, 32'd64, 4'hf, OKAY, "BUDGET restore");
    expect_read(ADDR_BUDGET, 32'd64, OKAY, "BUDGET restored");
  endtask

  // records
  task automatic send_beat(logic [111:0] record);
    if (input_gaps) begin
      rng_gap = rng_step(rng_gap);
      if (rng_gap[2:0] == 3'd0) begin
        s_pix_tvalid = 1'b0;
        repeat (1 + int'(rng_gap[9:8])) @(negedge clk);
      end
    end
    s_pix_tvalid = 1'b1;
    s_pix_tdata = record[79:0];
    s_pix_tuser = record[103:80];
    s_pix_tlast = record[104];
    forever begin
      @(posedge strobe);
      if (s_pix_tready)
        break;
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  task automatic write_budget(logic [111:0] record);
    logic [1:0] resp;
    logic [1:0] resp_expected;
    logic [31:0] value;
    value = record[31:0];
    resp_expected = record[33:32];
    if ((value >= 16 && value <= 64) != (resp_expected == OKAY))
      fail($sformatf("case %s: BUDGET write of %0d expects resp %0d", test_name, value, resp_expected));
    activity = $sformatf("writing BUDGET %0d", value);
    take_axi();
    axi_write(ADDR_BUDGET, value, 4'hf, resp);
    if (resp !== resp_expected)
      fail($sformatf("BUDGET write of %0d: resp %0d, expected %0d", value, resp, resp_expected));
    if (resp_expected == OKAY)
      budget_expected = value;
    expect_read(ADDR_BUDGET, budget_expected, OKAY, $sformatf("BUDGET read after writing %0d", value));
    give_axi();
    $display("cycle %0d: BUDGET write of %0d, resp %0d", cycle, value, resp);
  endtask

  task automatic core_reset(int length);
    while (core_reset_busy)
      @(negedge clk);
    core_reset_busy = 1'b1;
    take_axi();
    s_pix_tvalid = 1'b0;
    rst_n = 1'b0;
    $display("cycle %0d: rst_n low for %0d cycles", cycle, length);
    fork
      begin
        repeat (length) @(negedge clk);
        rst_n = 1'b1;

        // An access right after the reset: no tile can be coded yet, so TILES reads 0
        expect_read(ADDR_TILES, 32'd0, OKAY, "TILES in the first cycle after the core reset");
        note($sformatf("cycle %0d: core reset over, TILES read back", cycle));
        give_axi();
        core_reset_busy = 1'b0;
      end
    join_none

    // offer the next beat from the second cycle of the reset on, to be held through it
    @(negedge clk);
  endtask

  // Release s_axil_aresetn before the ctl_clk edge that samples it high.
  // No transfer completes at that edge or the next, so return in the cycle
  // before the next one: an access started then is presented in the first
  // ctl_clk cycle after the reset ends.
  task automatic release_control();
    wait_phase();
    s_axil_aresetn = 1'b1;
    wait_phase();
  endtask

  // Control reset alone, with a write and a read on the port as it falls.
  // They are offered one ctl_clk edge before the edge that samples the reset
  // low, so the block's registered readies rise for that edge, and held
  // through it as a master's would be. The master then drops them, being in
  // reset itself.
  task automatic control_reset(int length);
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] resp;
    take_axi();
    activity = "in a control reset";
    control_resets++;
    value = (budget_expected == 32'd17) ? 32'd18 : 32'd17;
    wait_phase();
    s_axil_awaddr = ADDR_BUDGET;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_araddr = ADDR_BUDGET;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    wait_phase();
    s_axil_aresetn = 1'b0;
    note($sformatf("cycle %0d: s_axil_aresetn low for %0d cycles, BUDGET write of %0d and read on the port", cycle,
                   length, value));
    wait_phase();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    fork
      begin
        repeat (length) @(negedge clk);
        budget_expected = 32'd64;

        // Every other reset: a read presented with the release, a cycle
        // earlier than AXI lets a master start. It must not complete up to
        // the edge after the one that samples the reset high.
        if (control_resets % 2 == 0) begin
          wait_phase();
          s_axil_aresetn = 1'b1;
          axi_read(ADDR_BUDGET, data, resp, 1'b0, 1'b1);
          if (data !== 32'd64 || resp !== OKAY)
            fail($sformatf("BUDGET read as the control reset ends: %h resp %0d, expected 64", data, resp));
          note($sformatf("cycle %0d: control reset over, BUDGET read as it ended", cycle));
        end else begin
          release_control();
          note($sformatf("cycle %0d: control reset over", cycle));
        end

        // The write on the port at the reset never took effect
        expect_read(ADDR_BUDGET, 32'd64, OKAY, "BUDGET in the first cycle after the control reset");
        note($sformatf("cycle %0d: BUDGET read back", cycle));
        give_axi();
      end
    join_none
  endtask

  // Both resets together, released as the integration rule asks: rst_n
  // first, s_axil_aresetn at least CONTROL_LAG clk cycles later
  task automatic joint_reset(int length);
    while (core_reset_busy)
      @(negedge clk);
    core_reset_busy = 1'b1;
    take_axi();

    // lower s_axil_aresetn as any control input, and rst_n a cycle later
    wait_phase();
    s_pix_tvalid = 1'b0;
    s_axil_aresetn = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    $display("cycle %0d: rst_n and s_axil_aresetn low together, rst_n for %0d cycles", cycle, length);
    fork
      begin
        repeat (length) @(negedge clk);

        // Release rst_n in a cycle with ctl_phase low, so that the divider's
        // restart falls where the phase is 0 anyway and lengthens no ctl_clk
        // period. Other releases fall at either phase, and each run prints
        // how many of its restarts lengthened a period.
        wait_phase();
        @(negedge clk);
        rst_n = 1'b1;
        repeat (CONTROL_LAG - 1) @(negedge clk);
        release_control();
        budget_expected = 32'd64;
        expect_read(ADDR_BUDGET, 32'd64, OKAY, "BUDGET in the first cycle after the joint reset");
        note($sformatf("cycle %0d: joint reset over, BUDGET read back", cycle));
        give_axi();
        core_reset_busy = 1'b0;
      end
    join_none

    // offer the next beat from the second cycle of the reset on, to be held through it
    @(negedge clk);
  endtask

  // tiles that have left, or must leave, by now
  function automatic bit drained(int header_target);
    int first;
    if (segment >= SEGMENT_MAX)
      return 1'b1;
    first = segment_first[segment];
    for (int k = 0; k < track_good; k++)
      if (first >= 0 && !tile_done[first + k])
        return 1'b0;
    return header_pointer >= header_target;
  endfunction

  // Every word below the next number is closed, and must leave
  task automatic drain();
    int target;
    int word;
    activity = "draining";
    target = 0;
    word = int'(track_number) / 8;
    for (int h = 0; h < header_count; h++)
      if (header_segment(h) == segment && header_index(h) < word)
        target = h + 1;
    while (!drained(target) && !run_over)
      @(negedge clk);
    $display("cycle %0d: drained, %0d tiles and %0d header words out", cycle, tiles_received, headers_received);
  endtask

  // steady-state cycles per tile
  function automatic void report_figures();
    int group;
    int spans;
    real start_mean;
    real end_mean;
    real tile_cycles;
    group = 3 * lanes;
    $display("FIGURE lanes %0d", lanes);
    spans = completion_cycle.size() / group - 3;
    if (spans < 1) begin
      fail($sformatf("workload too short for a steady-state window: %0d tiles at %0d lanes",
                     completion_cycle.size(), lanes));
      return;
    end
    start_mean = 0.0;
    end_mean = 0.0;
    for (int k = 0; k < group; k++) begin
      start_mean += real'(completion_cycle[group + k]);
      end_mean += real'(completion_cycle[group + group * spans + k]);
    end
    start_mean = start_mean / group;
    end_mean = end_mean / group;
    tile_cycles = (end_mean - start_mean) / (group * spans);
    $display("steady state: tiles %0d to %0d, %0.1f cycles", group, group * (spans + 2) - 1, end_mean - start_mean);
    $display("FIGURE tile_cycles %0.3f", tile_cycles);
  endfunction

  // main sequence
  initial begin : main
    logic [31:0] data;
    logic [1:0] resp;
    int i;
    int op;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_gap = rng_step(32'h9e3779b9 ^ seed);
    rng_pay = rng_step(32'h85ebca6b ^ (seed << 3));
    rng_hdr = rng_step(32'hc2b2ae35 ^ (seed << 7));
    rng_axi = rng_step(32'h27d4eb2f ^ (seed << 11));
    workload = (test_name == "workload");
    sparse = (test_name == "sparse");
    if (test_name == "random1" || test_name == "random2") begin
      ready_mode = READY_RANDOM;
      input_gaps = 1'b1;
    end else if (test_name == "full_lanes") begin
      ready_mode = READY_STRETCHES;
    end
    run_ready_mode = ready_mode;
    $display("test %s, seed %0d, ready mode %0d, input gaps %0d", test_name, seed, ready_mode, input_gaps);
    for (int tid = 0; tid < 16; tid++) begin
      packet_open[tid] = 1'b0;
      packet_tile[tid] = 0;
      packet_beats[tid] = 0;
      tid_used[tid] = 1'b0;
    end
    for (int t = 0; t < TILE_MAX; t++)
      tile_done[t] = 1'b0;
    load_case();

    // both resets together, then rst_n and, CONTROL_LAG cycles or more later, s_axil_aresetn
    repeat (10) @(negedge clk);
    started = 1'b1;
    rst_n = 1'b1;
    repeat (CONTROL_LAG - 1) @(negedge clk);
    release_control();
    last_progress = cycle;

    // identify the block, with the first access right after reset
    activity = "reading IDENT and CAPABILITY";
    take_axi();
    expect_read(ADDR_IDENT, 32'h46424331, OKAY, "IDENT in the first cycle after reset");
    axi_read(ADDR_CAPABILITY, data, resp);
    lanes = int'(data[3:0]);
    if (resp !== OKAY || (lanes != 3 && lanes != 4) || data[31:4] !== 28'h0060083)
      fail($sformatf("CAPABILITY reads %h resp %0d", data, resp));
    $display("CAPABILITY %h: %0d lanes", data, lanes);
    expect_read(ADDR_BUDGET, 32'd64, OKAY, "BUDGET after reset");
    axi_read(ADDR_STATUS, data, resp);
    if (resp !== OKAY || data[1:0] !== 2'b00)
      fail($sformatf("STATUS after reset reads %h resp %0d", data, resp));
    if (test_name == "budget_range")
      check_register_map();
    give_axi();

    // stimulus
    for (i = 0; i < stim_count && !run_over; i++) begin
      op = int'(stim_mem[i][111:108]);
      if (op != 1)
        s_pix_tvalid = 1'b0;
      case (op)
        1: begin
          activity = $sformatf("sending stimulus record %0d", i);
          send_beat(stim_mem[i]);
        end
        2: write_budget(stim_mem[i]);
        3: core_reset(int'(stim_mem[i][15:0]));
        4: control_reset(int'(stim_mem[i][15:0]));
        5: begin
          activity = "in a gap";
          repeat (int'(stim_mem[i][15:0])) begin
            @(negedge clk);
            last_progress = cycle;
          end
        end
        6: drain();
        7: begin
          pace = int'(stim_mem[i][15:0]);
          ready_mode = (pace > 0) ? READY_PACED : run_ready_mode;
          $display("cycle %0d: payload sink %0s", cycle,
                   pace > 0 ? $sformatf("takes one beat in %0d cycles", pace) : "back to the run's pattern");
        end
        8: joint_reset(int'(stim_mem[i][15:0]));
        default: fail($sformatf("case %s: stimulus record %0d has op %0d", test_name, i, op));
      endcase
    end
    s_pix_tvalid = 1'b0;

    // wait for every tile and header word that cannot be lost
    activity = "waiting for the last tiles";
    $display("cycle %0d: stimulus done, %0d well-formed tiles in the last segment, %0d dropped", cycle, track_good,
             track_dropped);
    while (!run_over && (tiles_needed_done < tiles_needed || headers_needed_done < headers_needed || core_reset_busy ||
                         axi_busy))
      @(negedge clk);
    activity = "watching for extra output";
    repeat (400) @(negedge clk);

    // missing output
    for (int t = 0; t < tile_count; t++)
      if (!tile_done[t] && !tile_may_be_lost(t))
        fail($sformatf("%s never arrived", tile_name(t)));
    for (int h = header_pointer; h < header_count; h++)
      if (!header_may_be_lost(h) || header_segment(h) == segment)
        fail($sformatf("header word %0d of segment %0d never arrived", header_index(h), header_segment(h)));
    for (int tid = 0; tid < 16; tid++)
      if (packet_open[tid])
        fail($sformatf("TID %0d: %s left without its last beat", tid, tile_name(packet_tile[tid])));

    // counters against the case
    activity = "reading the counters";
    if (track_segments != int'(summary_mem[0][39:32]) || track_dropped != int'(summary_mem[0][31:0]))
      fail($sformatf("case and bench disagree: %0d segments and %0d dropped tiles sent, summary says %0d and %0d",
                     track_segments, track_dropped, summary_mem[0][39:32], summary_mem[0][31:0]));
    take_axi();
    expect_read(ADDR_DROPPED, summary_mem[0][31:0], OKAY, "DROPPED at the end");
    expect_read(ADDR_TILES, segment < SEGMENT_MAX ? segment_tiles[segment] : 0, OKAY, "TILES at the end");
    axi_read(ADDR_STATUS, data, resp);
    if (resp !== OKAY || data[1:0] !== 2'b00 ||
        (header_count > 0 && header_mem[header_count - 1][64] && !track_skip && track_beats == 0 && !data[2]))
      fail($sformatf("STATUS at the end reads %h resp %0d", data, resp));
    give_axi();

    if (workload)
      report_figures();
    $display("test %s: %0d tiles and %0d header words checked, %0d cycles", test_name, tiles_received,
             headers_received, cycle);
    $display("held off: pixel input %0d cycles, payload %0d, headers %0d", pixel_held, payload_held, header_held);
    $display("divider restarts: %0d, %0d of them with ctl_phase low in two cycles", restarts, restarts_lengthened);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
