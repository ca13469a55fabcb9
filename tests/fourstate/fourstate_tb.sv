`timescale 1ns/1ps

// Four-state reset testbench
module fourstate_tb;

  localparam real PERIOD = 1.17647;
  localparam int  AXI_LIMIT = 32;
  localparam int  DRAIN_LIMIT = 4000;
  localparam int  REPORT_LIMIT = 3;
  localparam int  CONTROL_LAG = 8;
  localparam int  CLOCK_SETTLE = 2;

  localparam logic [7:0] ADDR_CAPABILITY = 8'h04;
  localparam logic [7:0] ADDR_BUDGET = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_TILES = 8'h14;
  localparam logic [1:0] OKAY = 2'd0;

  // The lane count of the configuration: the define FBC_LANES of its design
  // description, which run.sh passes, or else the top's own default
  localparam int LANES = `FBC_LANES;
  localparam logic [31:0] CAPABILITY = 32'h00600830 | LANES;

  // phases, each with its own known, clock and data checks
  localparam int POWER_ON = 0;
  localparam int TRAFFIC = 1;
  localparam int CORE_RESET = 2;
  localparam int CONTROL_RESET = 3;
  localparam int KNOWN = 0;
  localparam int CLOCK = 1;
  localparam int DATA = 2;

  // checks of the sequence
  localparam int RESET_LOW = 12;
  localparam int CAPABILITY_READ = 13;
  localparam int BUDGET_WRITE = 14;
  localparam int TRAFFIC_TILES = 15;
  localparam int CORE_CLOSED = 16;
  localparam int CORE_STATUS = 17;
  localparam int CORE_COUNT = 18;
  localparam int CORE_BUDGET = 19;
  localparam int CORE_TILES = 20;
  localparam int CONTROL_LOW = 21;
  localparam int CONTROL_BUDGET = 22;
  localparam int CONTROL_TILES = 23;
  localparam int RESET_GATES = 24;
  localparam int CORE_GATES = 25;
  localparam int JOINT_AXI_LOW = 26;
  localparam int CLOCK_SPACING = 27;
  localparam int CONTROL_EDGES = 28;
  localparam int CHECKS = 29;

  logic         clk;
  logic         strobe;
  logic         rst_n = 1'b0;
  logic         s_pix_tvalid = 1'b0;
  wire          s_pix_tready;
  logic [79:0]  s_pix_tdata = '0;
  logic [23:0]  s_pix_tuser = '0;
  logic         s_pix_tlast = 1'b0;
  wire          m_pay_tvalid;
  logic         m_pay_tready = 1'b1;
  wire  [127:0] m_pay_tdata;
  wire  [3:0]   m_pay_tid;
  wire  [55:0]  m_pay_tuser;
  wire          m_pay_tlast;
  wire          m_hdr_tvalid;
  logic         m_hdr_tready = 1'b1;
  wire  [63:0]  m_hdr_tdata;
  wire          m_hdr_tlast;
  logic         s_axil_aresetn = 1'b0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  logic [7:0]   s_axil_araddr = '0;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          ctl_phase;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  paulownia_fbc #(
    .LANES (LANES)
  ) dut (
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

  wire ctl_clk = dut.u_clock_divider.ctl_clk;

  // results
  int     samples [CHECKS];
  int     failures [CHECKS];
  int     phase = POWER_ON;
  bit     checking = 1'b0;
  longint cycle = 0;
  integer seed = 1;

  initial begin
    for (int id = 0; id < CHECKS; id++) begin
      samples[id] = 0;
      failures[id] = 0;
    end
  end

  function automatic string phase_name(int index);
    case (index)
      POWER_ON: return "power-on reset";
      TRAFFIC: return "traffic";
      CORE_RESET: return "core reset alone";
      default: return "control reset alone";
    endcase
  endfunction

  function automatic string check_name(int id);
    if (id < RESET_LOW) begin
      case (id % 3)
        KNOWN: return {phase_name(id / 3), ": control outputs known"};
        CLOCK: return {phase_name(id / 3), ": ctl_clk and every gated clock known, ctl_phase marks ctl_clk edges, which alternate but across the divider's restart"};
        default: return {phase_name(id / 3), ": stream and read data known while valid"};
      endcase
    end
    case (id)
      RESET_LOW: return "power-on reset: streams and AXI4-Lite closed while the resets are sampled low";
      CAPABILITY_READ: return "traffic: CAPABILITY read in the first cycle after reset";
      BUDGET_WRITE: return "traffic: BUDGET write of 32 taken and read back";
      TRAFFIC_TILES: return "traffic: every tile and its header word out";
      CORE_CLOSED: return "core reset alone: streams closed while rst_n is sampled low";
      CORE_STATUS: return "core reset alone: AXI4-Lite read of STATUS during the reset";
      CORE_COUNT: return "core reset alone: TILES reads 0 after the reset";
      CORE_BUDGET: return "core reset alone: BUDGET keeps 32";
      CORE_TILES: return "core reset alone: every tile after the reset out";
      CONTROL_LOW: return "control reset alone: AXI4-Lite closed while s_axil_aresetn is sampled low";
      CONTROL_BUDGET: return "control reset alone: read held through the reset returns BUDGET 64";
      CONTROL_TILES: return "control reset alone: every tile in flight out";
      RESET_GATES: return "power-on reset: lane and wavelet clock gates open while rst_n is sampled low";
      CORE_GATES: return "core reset alone: lane and wavelet clock gates open while rst_n is sampled low";
      JOINT_AXI_LOW: return "power-on reset: AXI4-Lite ready and response valid 0 while s_axil_aresetn is low, from time zero";
      CLOCK_SPACING: return "ctl_clk: no two known rising edges less than two clk periods apart";
      CONTROL_EDGES: return "power-on reset: two known ctl_clk edges sample s_axil_aresetn low before its release";
      default: return "unnamed check";
    endcase
  endfunction

  function automatic void fail(int id, string text);
    failures[id]++;
    if (failures[id] <= REPORT_LIMIT)
      $display("cycle %0d: FAIL %s: %s", cycle, check_name(id), text);
  endfunction

  function automatic void expect_true(int id, bit condition, string text);
    samples[id]++;
    if (!condition)
      fail(id, text);
  endfunction

  // Drive the clock, with a strobe a quarter cycle after each rising edge
  initial begin
    clk = 1'b0;
    strobe = 1'b0;
    forever begin
      #(PERIOD / 2.0) clk = 1'b1;
      #(PERIOD / 4.0) strobe = 1'b1;
      #(PERIOD / 4.0);
      clk = 1'b0;
      strobe = 1'b0;
    end
  end

  // Record the resets as each clock samples them
  bit      core_low_now = 1'b0;
  bit      core_low_before = 1'b0;
  bit      control_low_now = 1'b0;
  bit      control_low_before = 1'b0;
  realtime clk_rise = 0.0;
  realtime ctl_rise = -1.0;

  // Count the edges since the one that samples rst_n high. The divider's
  // phase, and with it ctl_clk and ctl_phase, may be unknown until the
  // first core reset ends, so they are judged from CLOCK_SETTLE edges after
  // that one.
  int since_release = -1;
  bit clock_settled = 1'b0;

  always @(posedge clk) begin
    cycle++;
    clk_rise = $realtime;
    core_low_before = core_low_now;
    core_low_now = !rst_n;
    if (core_low_before && !core_low_now)
      since_release = 0;
    else if (since_release >= 0 && since_release < 1000)
      since_release++;
    if (since_release >= CLOCK_SETTLE)
      clock_settled = 1'b1;
  end

  always @(posedge ctl_clk) begin
    ctl_rise = $realtime;
    control_low_before = control_low_now;
    control_low_now = !s_axil_aresetn;
  end

  // Time the known rising edges of ctl_clk, and count those that sample
  // s_axil_aresetn low. An unknown ctl_clk starts both afresh.
  logic    ctl_clk_last = 1'bx;
  realtime ctl_known_rise = -1.0;
  int      control_low_edges = 0;

  always @(ctl_clk) begin
    if (ctl_clk === 1'b1 && ctl_clk_last === 1'b0) begin
      if (ctl_known_rise >= 0.0)
        expect_true(CLOCK_SPACING, $realtime - ctl_known_rise > 1.75 * PERIOD,
                    $sformatf("rising edges %0.3f ns apart", $realtime - ctl_known_rise));
      ctl_known_rise = $realtime;
      if (s_axil_aresetn === 1'b0)
        control_low_edges++;
    end else if (ctl_clk !== 1'b0 && ctl_clk !== 1'b1) begin
      ctl_known_rise = -1.0;
      control_low_edges = 0;
    end
    ctl_clk_last = ctl_clk;
  end

  // Record the rising edges behind the lane and wavelet clock gates: one
  // for each lane, then the wavelet's
  localparam int GATES = LANES + 1;
  realtime gate_rise [GATES];

  initial begin
    for (int gate = 0; gate < GATES; gate++)
      gate_rise[gate] = -1.0;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_gate
    always @(posedge dut.g_lane[lane].u_lane.lane_clk) gate_rise[lane] = $realtime;
  end
  always @(posedge dut.u_wavelet.wavelet_clk) gate_rise[LANES] = $realtime;

  // Catch an unknown control clock or gated clock at any time, for the next
  // strobe. The clock gate model reports its own.
  bit    ctl_clk_unknown = 1'b0;
  bit    gated_clock_unknown = 1'b0;
  string gated_clock_name = "";

  always @(ctl_clk) begin
    if (ctl_clk !== 1'b0 && ctl_clk !== 1'b1)
      ctl_clk_unknown = 1'b1;
  end

  // Check the AXI4-Lite ready and response valid outputs, which follow
  // s_axil_aresetn low at once
  function automatic void check_axi_low();
    if (s_axil_aresetn === 1'b0)
      expect_true(phase == POWER_ON ? JOINT_AXI_LOW : CONTROL_LOW,
                  {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} === 5'b00000,
                  $sformatf("s_axil_aresetn low: awready %b wready %b bvalid %b arready %b rvalid %b", s_axil_awready,
                            s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
  endfunction

  // Check them in the low half of each cycle too, after the inputs change
  always @(negedge clk) begin
    #(PERIOD / 4.0);
    check_axi_low();
  end

  // Count the output transfers
  int packets = 0;
  int header_words = 0;
  int header_ends = 0;

  // Check every cycle at the strobe
  bit ctl_rose_before = 1'b0;
  logic ctl_phase_before = 1'b0;

  always @(posedge strobe) begin
    bit ctl_rose;
    logic pay_last;
    logic header_last;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    logic [30:0] controls;
    ctl_rose = (ctl_rise == clk_rise);
    if (checking) begin
      pay_last = (m_pay_tvalid === 1'b1) ? m_pay_tlast : 1'b0;
      header_last = (m_hdr_tvalid === 1'b1) ? m_hdr_tlast : 1'b0;
      write_resp = (s_axil_bvalid === 1'b1) ? s_axil_bresp : 2'b00;
      read_resp = (s_axil_rvalid === 1'b1) ? s_axil_rresp : 2'b00;
      controls = {s_pix_tready, m_pay_tvalid, pay_last, m_hdr_tvalid, header_last, s_axil_awready, s_axil_wready,
                  s_axil_bvalid, write_resp, s_axil_arready, s_axil_rvalid, read_resp,
                  clock_settled ? ctl_phase : 1'b0, scan_out};
      expect_true(phase * 3 + KNOWN, (^controls) !== 1'bx,
                  $sformatf({"s_pix_tready %b m_pay_tvalid %b m_pay_tlast %b m_hdr_tvalid %b m_hdr_tlast %b ",
                             "awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b ",
                             "ctl_phase %b scan_out %h"},
                            s_pix_tready, m_pay_tvalid, m_pay_tlast, m_hdr_tvalid, m_hdr_tlast, s_axil_awready,
                            s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp,
                            ctl_phase, scan_out));

      // Data behind a valid
      samples[phase * 3 + DATA]++;
      if (m_pay_tvalid === 1'b1 && (^{m_pay_tdata, m_pay_tid, m_pay_tuser}) === 1'bx)
        fail(phase * 3 + DATA, $sformatf("payload beat tid %b tuser %h tdata %h", m_pay_tid, m_pay_tuser,
                                         m_pay_tdata));
      if (m_hdr_tvalid === 1'b1 && (^m_hdr_tdata) === 1'bx)
        fail(phase * 3 + DATA, $sformatf("header word %h", m_hdr_tdata));
      if (s_axil_rvalid === 1'b1 && (^s_axil_rdata) === 1'bx)
        fail(phase * 3 + DATA, $sformatf("read data %h", s_axil_rdata));

      // ctl_clk rises exactly after a cycle with ctl_phase high, through
      // every reset, and at every other edge. The divider's restart can skip
      // one edge: none at the two edges after the one that samples rst_n
      // high.
      if (clock_settled)
        expect_true(phase * 3 + CLOCK,
                    !ctl_clk_unknown && (ctl_clk === 1'b0 || ctl_clk === 1'b1) &&
                    (ctl_phase === 1'b0 || ctl_phase === 1'b1) && ctl_rose == (ctl_phase_before === 1'b1) &&
                    !(ctl_rose && ctl_rose_before) && (ctl_rose != ctl_rose_before || since_release == 2),
                    $sformatf({"ctl_clk %b, unknown since the last cycle %0d, rose %0d after ctl_phase %b, %0d the ",
                               "edge before, %0d edges after rst_n was sampled high; ctl_phase %b"},
                              ctl_clk, ctl_clk_unknown, ctl_rose, ctl_phase_before, ctl_rose_before, since_release,
                              ctl_phase));
      if (gated_clock_unknown)
        fail(phase * 3 + CLOCK, {"unknown gated clock at ", gated_clock_name});

      // Units reset behind their clock gates, which must then be open at
      // every edge after the first that samples rst_n low, up to the edge
      // that samples it high. Streams close at the edge that samples rst_n low and may open at the
      // edge that samples it high. AXI4-Lite stays closed one edge longer.
      if (core_low_before) begin
        bit gates_open;
        gates_open = 1'b1;
        for (int gate = 0; gate < GATES; gate++)
          gates_open &= (gate_rise[gate] == clk_rise);
        expect_true(phase == POWER_ON ? RESET_GATES : CORE_GATES, gates_open,
                    "a lane or wavelet clock did not rise at an edge inside the reset");
      end
      if (core_low_now)
        expect_true(phase == POWER_ON ? RESET_LOW : CORE_CLOSED,
                    {s_pix_tready, m_pay_tvalid, m_hdr_tvalid} === 3'b000,
                    $sformatf("s_pix_tready %b m_pay_tvalid %b m_hdr_tvalid %b", s_pix_tready, m_pay_tvalid,
                              m_hdr_tvalid));
      if (control_low_now || control_low_before)
        expect_true(phase == POWER_ON ? RESET_LOW : CONTROL_LOW,
                    {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} === 5'b00000,
                    $sformatf("awready %b wready %b bvalid %b arready %b rvalid %b", s_axil_awready,
                              s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
    end
    check_axi_low();

    ctl_rose_before = ctl_rose;
    ctl_phase_before = ctl_phase;
    ctl_clk_unknown = 1'b0;
    gated_clock_unknown = 1'b0;

    // m_pay_tready and m_hdr_tready are always high
    if (m_pay_tvalid === 1'b1 && m_pay_tlast === 1'b1)
      packets++;
    if (m_hdr_tvalid === 1'b1) begin
      header_words++;
      if (m_hdr_tlast === 1'b1)
        header_ends++;
    end
  end

  // AXI4-Lite master on clk: inputs change only in a cycle with ctl_phase
  // high, and outputs are read in that cycle, before the ctl_clk edge
  task automatic wait_phase();
    int spins;
    spins = 0;
    do begin
      @(negedge clk);
      spins++;
    end while (ctl_phase !== 1'b1 && spins < 8);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] resp,
                          output bit done);
    int waited;
    done = 1'b0;
    data = 'x;
    resp = 'x;
    wait_phase();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      wait_phase();
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < AXI_LIMIT);
    if (s_axil_arready === 1'b1) begin
      wait_phase();
      s_axil_arvalid = 1'b0;
      waited = 0;
      while (s_axil_rvalid !== 1'b1 && waited < AXI_LIMIT) begin
        wait_phase();
        waited++;
      end
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        resp = s_axil_rresp;
        done = 1'b1;
        wait_phase();
      end
    end
    s_axil_arvalid = 1'b0;
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] resp,
                           output bit done);
    int waited;
    done = 1'b0;
    resp = 'x;
    wait_phase();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    do begin
      wait_phase();
      waited++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < AXI_LIMIT);
    if (s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
      wait_phase();
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      waited = 0;
      while (s_axil_bvalid !== 1'b1 && waited < AXI_LIMIT) begin
        wait_phase();
        waited++;
      end
      if (s_axil_bvalid === 1'b1) begin
        resp = s_axil_bresp;
        done = 1'b1;
        wait_phase();
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
  endtask

  task automatic expect_read(int id, logic [7:0] address, logic [31:0] value);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    axi_read(address, data, resp, done);
    expect_true(id, done && data === value && resp === OKAY,
                $sformatf("read of %h: done %0d, data %h resp %b, expected %h", address, done, data, resp, value));
  endtask

  // Pixel source: beats change at the falling edge, and s_pix_tready seen
  // then decides the transfer at the next rising edge
  task automatic send_tile(input logic [9:0] column, input bit frame_start, input bit frame_end,
                           input int beats = 8);
    int waited;
    bit taken;
    for (int row = 0; row < beats; row++) begin
      s_pix_tvalid = 1'b1;
      s_pix_tdata = {$random(seed), $random(seed), $random(seed)};
      s_pix_tuser = {frame_end, frame_start, 2'd0, 10'd0, column};
      s_pix_tlast = (row == 7);
      waited = 0;
      do begin
        taken = (s_pix_tready === 1'b1);
        @(negedge clk);
        waited++;
      end while (!taken && waited < DRAIN_LIMIT);
    end
    s_pix_tvalid = 1'b0;
    s_pix_tlast = 1'b0;
  endtask

  task automatic send_frame(int tiles);
    for (int tile = 0; tile < tiles; tile++)
      send_tile(10'(tile), tile == 0, tile == tiles - 1);
  endtask

  // Wait for the expected packets and a header word with TLAST, then watch
  // for more
  task automatic expect_output(int id, int expected);
    int waited;
    waited = 0;
    while ((packets < expected || header_ends < 1) && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    repeat (100) @(negedge clk);
    expect_true(id, packets == expected && header_ends == 1,
                $sformatf("%0d packets and %0d header words with TLAST, expected %0d and 1", packets, header_ends,
                          expected));
    $display("cycle %0d: %0d packets and %0d header words out", cycle, packets, header_words);
  endtask

  task automatic clear_output();
    packets = 0;
    header_words = 0;
    header_ends = 0;
  endtask

  // Sequence
  initial begin : main
    logic [31:0] data;
    logic [1:0] resp;
    bit done;

    // Both resets from time zero, rst_n for exactly the minimum of four clk
    // cycles and s_axil_aresetn for the minimum of 8 more. Checking starts
    // after the fourth edge that samples both low, so the first value checked
    // is the one that this edge loads.
    $display("fourstate: both resets for 4 cycles, s_axil_aresetn for %0d more", CONTROL_LAG);

    // Check the AXI4-Lite outputs before the first clock edge too. A register
    // behind them would be unknown here, and a later edge of ctl_clk from
    // unknown to known would clear it in simulation only.
    #(PERIOD / 4.0);
    expect_true(JOINT_AXI_LOW, {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} === 5'b00000,
                $sformatf("before the first edge: awready %b wready %b bvalid %b arready %b rvalid %b", s_axil_awready,
                          s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
    repeat (4) @(posedge clk);
    checking = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (CONTROL_LAG - 1) @(negedge clk);
    wait_phase();
    expect_true(CONTROL_EDGES, control_low_edges >= 2,
                $sformatf("%0d known ctl_clk edges with s_axil_aresetn low", control_low_edges));
    s_axil_aresetn = 1'b1;
    $display("cycle %0d: s_axil_aresetn released after %0d known ctl_clk edges sampled it low", cycle,
             control_low_edges);

    // First access in the first ctl_clk cycle after the control reset ends,
    // which begins at the edge after the one that samples it high
    wait_phase();
    axi_read(ADDR_CAPABILITY, data, resp, done);
    expect_true(CAPABILITY_READ, done && data === CAPABILITY && resp === OKAY,
                $sformatf("done %0d, data %h resp %b", done, data, resp));
    $display("cycle %0d: CAPABILITY %h", cycle, data);

    // Traffic
    phase = TRAFFIC;
    axi_write(ADDR_BUDGET, 32'd32, resp, done);
    expect_true(BUDGET_WRITE, done && resp === OKAY, $sformatf("write done %0d resp %b", done, resp));
    expect_read(BUDGET_WRITE, ADDR_BUDGET, 32'd32);
    $display("cycle %0d: BUDGET 32 written, three tiles", cycle);
    send_frame(3);
    expect_output(TRAFFIC_TILES, 3);
    expect_read(TRAFFIC_TILES, ADDR_TILES, 32'd3);

    // Core reset alone, for the minimum, inside the fourth tile while three
    // are coding, with a read of STATUS during it
    phase = CORE_RESET;
    $display("cycle %0d: core reset alone in mid-traffic", cycle);
    for (int tile = 0; tile < 3; tile++)
      send_tile(10'(tile), tile == 0, 1'b0);
    send_tile(10'd3, 1'b0, 1'b1, 4);
    s_pix_tvalid = 1'b1;
    rst_n = 1'b0;
    clear_output();
    fork
      begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        s_pix_tvalid = 1'b0;
      end
      begin
        axi_read(ADDR_STATUS, data, resp, done);
        expect_true(CORE_STATUS, done && data[0] === 1'b1 && resp === OKAY,
                    $sformatf("done %0d, data %h resp %b", done, data, resp));
      end
    join
    expect_read(CORE_COUNT, ADDR_TILES, 32'd0);
    expect_read(CORE_BUDGET, ADDR_BUDGET, 32'd32);
    $display("cycle %0d: core reset over, two tiles", cycle);
    send_frame(2);
    expect_output(CORE_TILES, 2);
    expect_read(CORE_TILES, ADDR_TILES, 32'd2);

    // Control reset alone, for two ctl_clk cycles while tiles code, with a
    // read request held through it
    phase = CONTROL_RESET;
    clear_output();
    $display("cycle %0d: control reset alone in mid-traffic", cycle);
    send_frame(3);
    repeat (20) @(negedge clk);
    wait_phase();
    s_axil_aresetn = 1'b0;
    s_axil_araddr = ADDR_BUDGET;
    s_axil_arvalid = 1'b1;
    wait_phase();
    wait_phase();
    s_axil_aresetn = 1'b1;
    begin : held_read
      int waited;
      waited = 0;
      do begin
        wait_phase();
        waited++;
      end while (s_axil_arready !== 1'b1 && waited < AXI_LIMIT);
      wait_phase();
      s_axil_arvalid = 1'b0;
      while (s_axil_rvalid !== 1'b1 && waited < AXI_LIMIT) begin
        wait_phase();
        waited++;
      end
      expect_true(CONTROL_BUDGET, s_axil_rvalid === 1'b1 && s_axil_rdata === 32'd64 && s_axil_rresp === OKAY,
                  $sformatf("rvalid %b data %h resp %b", s_axil_rvalid, s_axil_rdata, s_axil_rresp));
      wait_phase();
    end
    $display("cycle %0d: control reset over", cycle);
    expect_output(CONTROL_TILES, 3);

    // Results
    checking = 1'b0;
    begin : results
      int passed;
      int failed;
      passed = 0;
      failed = 0;
      for (int id = 0; id < CHECKS; id++) begin
        if (samples[id] == 0)
          $display("FAIL %s: never checked", check_name(id));
        else if (failures[id] > 0)
          $display("FAIL %s: %0d of %0d samples", check_name(id), failures[id], samples[id]);
        else
          $display("pass %s: %0d samples", check_name(id), samples[id]);
        if (samples[id] > 0 && failures[id] == 0)
          passed++;
        else
          failed++;
      end
      $display("fourstate: %0d passed, %0d failed", passed, failed);
    end
    $finish;
  end

endmodule
