`timescale 1ns/1ps

// Scan shift testbench
module scan_shift_tb;

  localparam int  CHAINS = 16;
  localparam int  HISTORY = 8192;
  localparam real PERIOD = 10.0;
  localparam int  REPORT_LIMIT = 3;

  logic          clk = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;
  wire           s_pix_tready;
  wire           m_pay_tvalid;
  wire  [127:0]  m_pay_tdata;
  wire  [3:0]    m_pay_tid;
  wire  [55:0]   m_pay_tuser;
  wire           m_pay_tlast;
  wire           m_hdr_tvalid;
  wire  [63:0]   m_hdr_tdata;
  wire           m_hdr_tlast;
  wire           s_axil_awready;
  wire           s_axil_wready;
  wire           s_axil_bvalid;
  wire  [1:0]    s_axil_bresp;
  wire           s_axil_arready;
  wire           s_axil_rvalid;
  wire  [31:0]   s_axil_rdata;
  wire  [1:0]    s_axil_rresp;
  wire           ctl_phase;

  // Shift mode: test_mode and scan_en high, every other input held still
  paulownia_fbc dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .s_pix_tvalid   (1'b0),
    .s_pix_tready   (s_pix_tready),
    .s_pix_tdata    (80'd0),
    .s_pix_tuser    (24'd0),
    .s_pix_tlast    (1'b0),
    .m_pay_tvalid   (m_pay_tvalid),
    .m_pay_tready   (1'b1),
    .m_pay_tdata    (m_pay_tdata),
    .m_pay_tid      (m_pay_tid),
    .m_pay_tuser    (m_pay_tuser),
    .m_pay_tlast    (m_pay_tlast),
    .m_hdr_tvalid   (m_hdr_tvalid),
    .m_hdr_tready   (1'b1),
    .m_hdr_tdata    (m_hdr_tdata),
    .m_hdr_tlast    (m_hdr_tlast),
    .s_axil_aresetn (1'b1),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (8'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (8'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .ctl_phase      (ctl_phase),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain table from the trace: length in [31:1], inversion in [0], and 0
  // for a chain that the trace could not follow
  logic [31:0] chain_table [0:CHAINS-1];
  int          length [CHAINS];
  bit          inverted [CHAINS];
  int          cycles;
  string       table_file;

  // Pattern per chain: a 32-bit xorshift sequence, one bit a cycle
  logic [31:0]        state [CHAINS];
  logic [HISTORY-1:0] applied [CHAINS];
  int                 checked [CHAINS];
  int                 errors [CHAINS];
  int                 ones [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  always #(PERIOD / 2.0) clk = ~clk;

  initial begin : main
    int longest;
    int passed;
    int failed;
    logic expected;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan: no +chains= table given");
      $display("scan: 0 passed, 1 failed");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      chain_table[chain] = 'x;
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(chain_table[chain][31:1]);
      inverted[chain] = chain_table[chain][0];
      if ((^chain_table[chain]) === 1'bx) begin
        $display("scan: chain table %s has no entry for chain %0d", table_file, chain);
        length[chain] = 0;
      end
      if (length[chain] > longest)
        longest = length[chain];
      state[chain] = 32'h9e3779b9 ^ (chain + 1);
      applied[chain] = '0;
      checked[chain] = 0;
      errors[chain] = 0;
      ones[chain] = 0;
    end

    // Shift every chain full, then 64 more bits through it
    cycles = longest + 64;
    if (cycles > HISTORY) begin
      $display("scan: %0d shift cycles exceed the history of %0d", cycles, HISTORY);
      $display("scan: 0 passed, 1 failed");
      $finish;
    end
    $display("scan: shifting %0d cycles at %0.0f MHz, longest chain %0d", cycles, 1000.0 / PERIOD, longest);

    // scan_in changes at the falling edge, after scan_out is read
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          expected = applied[chain][cycle - length[chain]] ^ inverted[chain];
          checked[chain]++;
          ones[chain] += int'(scan_out[chain] === 1'b1);
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= REPORT_LIMIT)
              $display("scan: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       expected);
          end
        end
        state[chain] = xorshift(state[chain]);
        applied[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      if (cycle > 0 && cycle % 500 == 0)
        $display("scan: %0d of %0d cycles", cycle, cycles);
    end

    // One line per chain, then the count
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("scan: chain %0d FAIL, not traced, so not checked", chain);
        failed++;
      end else if (errors[chain] > 0 || ones[chain] == 0 || ones[chain] == checked[chain]) begin
        $display("scan: chain %0d FAIL, length %0d, %0d of %0d bits wrong, %0d ones", chain, length[chain],
                 errors[chain], checked[chain], ones[chain]);
        failed++;
      end else begin
        $display("scan: chain %0d pass, length %0d, %0s, %0d bits checked", chain, length[chain],
                 inverted[chain] ? "inverting" : "not inverting", checked[chain]);
        passed++;
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
