// ============================================================================
// scan_shift_tb.sv    Shift of a pattern through every scan chain
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS      = 16;
  localparam real SCAN_PERIOD = 10.0;
  localparam int  EXTRA_BITS  = 256;
  localparam int  MAX_LENGTH  = 4096;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic          clk_core;
  logic          scan_clk;
  logic          sync_in;
  logic          rst_core_n;
  logic          rst_d2_n;
  logic          rst_d4_n;
  logic          scan_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  wire  [15:0]   scan_out;
  logic [127:0]  s_axis_tdata;
  logic          s_axis_tvalid;
  wire           s_axis_tready;
  logic          s_axis_tlast;
  logic [2:0]    s_axis_tdest;
  logic [2:0]    s_axis_tuser;
  logic [3:0]    m_axis_tready;
  logic [511:0]  pt_in;

  hunan_pce dut (
    .clk_core       (clk_core),
    .scan_clk       (scan_clk),
    .sync_in        (sync_in),
    .rst_core_n     (rst_core_n),
    .rst_d2_n       (rst_d2_n),
    .rst_d4_n       (rst_d4_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tuser   (s_axis_tuser),
    .m0_axis_tdata  (),
    .m0_axis_tvalid (),
    .m0_axis_tready (m_axis_tready[0]),
    .m0_axis_tlast  (),
    .m0_axis_tuser  (),
    .m1_axis_tdata  (),
    .m1_axis_tvalid (),
    .m1_axis_tready (m_axis_tready[1]),
    .m1_axis_tlast  (),
    .m1_axis_tuser  (),
    .m2_axis_tdata  (),
    .m2_axis_tvalid (),
    .m2_axis_tready (m_axis_tready[2]),
    .m2_axis_tlast  (),
    .m2_axis_tuser  (),
    .m3_axis_tdata  (),
    .m3_axis_tvalid (),
    .m3_axis_tready (m_axis_tready[3]),
    .m3_axis_tlast  (),
    .m3_axis_tuser  (),
    .pt_in          (pt_in),
    .pt_out         ()
  );

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------

  int length [CHAINS];
  int longest;
  int shifts;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL: no +chain_length_%0d given", chain);
        $fatal(1);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d length %0d is out of range", chain, length[chain]);
        $fatal(1);
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    shifts = longest + EXTRA_BITS;
  end

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // Each chain gets its own 31-bit LFSR sequence, so a chain that is one flop
  // short, one flop long or joined to another shows a mismatch.
  bit applied  [CHAINS][MAX_LENGTH + EXTRA_BITS + 1];
  bit observed [CHAINS][MAX_LENGTH + EXTRA_BITS + 1];
  bit unknown  [CHAINS][MAX_LENGTH + EXTRA_BITS + 1];

  function automatic bit [30:0] lfsr_step(bit [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Inputs change and outputs are read at the falling edge of scan_clk, half
  // a period away from the shift edge.
  bit [30:0] state [CHAINS];

  initial begin
    clk_core      = 1'b0;
    scan_clk      = 1'b0;
    sync_in       = 1'b0;
    rst_core_n    = 1'b1;
    rst_d2_n      = 1'b1;
    rst_d4_n      = 1'b1;
    scan_mode     = 1'b1;
    scan_en       = 1'b1;
    scan_in       = '0;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tdest  = '0;
    s_axis_tuser  = '0;
    m_axis_tready = '1;
    pt_in         = '0;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 31'h1234567 + 31'(chain * 7919);
      applied[chain][0] = state[chain][0];
      scan_in[chain] = applied[chain][0];
    end

    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      #(SCAN_PERIOD / 2 - 1.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        unknown[chain][edge_index]  = $isunknown(scan_out[chain]);
        observed[chain][edge_index] = (scan_out[chain] === 1'b1);
        state[chain] = lfsr_step(state[chain]);
        applied[chain][edge_index + 1] = state[chain][0];
        scan_in[chain] = applied[chain][edge_index + 1];
      end
      #1.0;
    end

    check_chains();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // After edge n, the last flop of a chain of L flops holds the bit applied
  // before edge n - L + 1. Every flop takes the QN of the one before, so the
  // bit arrives inverted when L is odd.
  function automatic int mismatches(int chain, int delay, bit inverted);
    int count;
    count = 0;
    for (int edge_index = delay - 1; edge_index < shifts; edge_index++) begin
      if (unknown[chain][edge_index]
          || observed[chain][edge_index] != (applied[chain][edge_index - delay + 1] ^ inverted))
        count++;
    end
    return count;
  endfunction

  // The length and inversion at which scan_out follows scan_in, if any
  function automatic string measured(int chain);
    for (int delay = 1; delay + EXTRA_BITS <= shifts; delay++) begin
      if (mismatches(chain, delay, 1'b0) == 0)
        return $sformatf("it shifts as %0d flops without inversion", delay);
      if (mismatches(chain, delay, 1'b1) == 0)
        return $sformatf("it shifts as %0d flops with inversion", delay);
    end
    return "scan_out follows scan_in at no length";
  endfunction

  task automatic check_chains();
    int failed;
    int errors;
    int unknowns;
    bit inverted;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      inverted = length[chain][0];
      errors   = mismatches(chain, length[chain], inverted);
      unknowns = 0;
      for (int edge_index = length[chain] - 1; edge_index < shifts; edge_index++)
        unknowns += unknown[chain][edge_index];
      if (errors == 0) begin
        $display("PASS  chain %2d  %4d flops, %0d bits out %s", chain, length[chain],
                 shifts - length[chain] + 1, inverted ? "inverted" : "as shifted in");
      end else begin
        failed++;
        $display("FAIL  chain %2d  %4d flops listed, %0d of %0d bits wrong (%0d unknown), %s",
                 chain, length[chain], errors, shifts - length[chain] + 1, unknowns, measured(chain));
      end
    end
    if (failed) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, shifts);
    end
  endtask

endmodule
