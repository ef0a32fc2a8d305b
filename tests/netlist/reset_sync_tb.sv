// ============================================================================
// reset_sync_tb.sv    Four-state netlist run through reset and sync
// ============================================================================

module reset_sync_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD      = 1.0;
  localparam int  RESET_CYCLES     = 40;
  localparam int  SETTLE_CYCLES    = 48;
  localparam int  READY_DEADLINE   = 256;
  localparam int  IDLE_CYCLES      = 400;
  localparam int  PATTERN_CYCLES   = 24;
  localparam int  MAX_MESSAGES     = 10;

  // release_first: resets end before the first sync pulse.
  // sync_in_reset: the first sync pulse comes while every reset is asserted.
  string order;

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
  wire  [3:0]    m_axis_tvalid;
  logic [3:0]    m_axis_tready;
  wire  [3:0]    m_axis_tlast;
  wire  [7:0]    m_axis_tuser [4];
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
    .m0_axis_tvalid (m_axis_tvalid[0]),
    .m0_axis_tready (m_axis_tready[0]),
    .m0_axis_tlast  (m_axis_tlast[0]),
    .m0_axis_tuser  (m_axis_tuser[0]),
    .m1_axis_tdata  (),
    .m1_axis_tvalid (m_axis_tvalid[1]),
    .m1_axis_tready (m_axis_tready[1]),
    .m1_axis_tlast  (m_axis_tlast[1]),
    .m1_axis_tuser  (m_axis_tuser[1]),
    .m2_axis_tdata  (),
    .m2_axis_tvalid (m_axis_tvalid[2]),
    .m2_axis_tready (m_axis_tready[2]),
    .m2_axis_tlast  (m_axis_tlast[2]),
    .m2_axis_tuser  (m_axis_tuser[2]),
    .m3_axis_tdata  (),
    .m3_axis_tvalid (m_axis_tvalid[3]),
    .m3_axis_tready (m_axis_tready[3]),
    .m3_axis_tlast  (m_axis_tlast[3]),
    .m3_axis_tuser  (m_axis_tuser[3]),
    .pt_in          (pt_in),
    .pt_out         ()
  );

  // The divided clocks are seen at the outputs of their clock muxes, the
  // roots of their trees, which switch with the clk_core edge in a run
  // without delays.
  wire d2_clock = dut.\u_clocks.u_d2_mux.u_cell .Y;
  wire d4_clock = dut.\u_clocks.u_d4_mux.u_cell .Y;

  // --------------------------------------------------------------------------
  // Clock and failures
  // --------------------------------------------------------------------------

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  int failures;
  int messages;

  function automatic void fail(string text);
    failures++;
    if (messages < MAX_MESSAGES)
      $display("FAIL  %8.1f ns  %s", $realtime, text);
    messages++;
  endfunction

  // --------------------------------------------------------------------------
  // Edges after a sync pulse
  // --------------------------------------------------------------------------

  // Cycle k of a restart runs from edge Ek to edge Ek+1. Levels are read at
  // the falling edge of clk_core, in the middle of the cycle.
  bit   restart_pending;
  int   restart_cycle;
  int   restart_failures;
  int   restarts_checked;
  logic d2_before_e4;
  logic d4_before_e4;

  always @(negedge clk_core) begin
    if (restart_pending) begin
      if (restart_cycle == 3) begin
        d2_before_e4 = d2_clock;
        d4_before_e4 = d4_clock;
      end
      if (restart_cycle == 4) begin
        if (d2_before_e4 === 1'b1 || d2_clock !== 1'b1)
          fail($sformatf("clk_d2 does not rise at E4 (%b before E4, %b after)", d2_before_e4, d2_clock));
        if (d4_before_e4 === 1'b1 || d4_clock !== 1'b1)
          fail($sformatf("clk_d4 does not rise at E4 (%b before E4, %b after)", d4_before_e4, d4_clock));
      end
      if (restart_cycle >= 4) begin
        if (d2_clock !== ((restart_cycle - 4) % 2 == 0))
          fail($sformatf("clk_d2 is %b in cycle %0d after E0", d2_clock, restart_cycle));
        if (d4_clock !== ((restart_cycle - 4) % 4 < 2))
          fail($sformatf("clk_d4 is %b in cycle %0d after E0", d4_clock, restart_cycle));
      end
      if (restart_cycle == 4 + PATTERN_CYCLES) begin
        restart_pending = 1'b0;
        if (failures == restart_failures) begin
          restarts_checked++;
          $display("      %8.1f ns  both divided clocks rose at E4 and kept their phase for %0d cycles",
                   $realtime, PATTERN_CYCLES);
        end
      end
      restart_cycle++;
    end
  end

  // One-cycle pulse, so that the next rising edge is E0
  task automatic pulse_sync();
    @(negedge clk_core);
    sync_in = 1'b1;
    @(posedge clk_core);
    restart_pending  = 1'b1;
    restart_cycle    = 0;
    restart_failures = failures;
    $display("      %8.1f ns  E0, sync_in sampled at 1", $realtime);
    @(negedge clk_core);
    sync_in = 1'b0;
  endtask

  task automatic wait_restart();
    while (restart_pending)
      @(negedge clk_core);
  endtask

  // --------------------------------------------------------------------------
  // Phase lengths
  // --------------------------------------------------------------------------

  // No high or low phase of clk_d4 is ever shorter than two clk_core cycles.
  // A phase is counted only when it begins with a change between known
  // levels. A clk_d2 phase cannot be shorter than one cycle in a run without
  // delays, so the restart patterns above cover clk_d2.
  int   d4_run;
  bit   d4_run_whole;
  logic d4_last;

  always @(negedge clk_core) begin
    if ($isunknown(d4_clock)) begin
      d4_run       = 0;
      d4_run_whole = 1'b0;
    end else if (d4_run > 0 && d4_clock === d4_last) begin
      d4_run++;
    end else begin
      if (d4_run_whole && d4_run < 2)
        fail($sformatf("clk_d4 %s phase of %0d cycle", d4_last ? "high" : "low", d4_run));
      d4_run_whole = (d4_run > 0);
      d4_run       = 1;
    end
    d4_last = d4_clock;
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // From the end of reset and sync on, every control output is known in
  // every cycle. No group is enabled, so no output may start a packet.
  bit watch_outputs;
  int cycles_watched;

  always @(negedge clk_core) begin
    if (watch_outputs) begin
      cycles_watched++;
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready is unknown");
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
      else if (scan_out !== '0)
        fail($sformatf("scan_out is %b with scan_mode at 0", scan_out));
      for (int port = 0; port < 4; port++) begin
        if ($isunknown(m_axis_tvalid[port]))
          fail($sformatf("m%0d_axis_tvalid is unknown", port));
        else if (m_axis_tvalid[port])
          fail($sformatf("m%0d_axis_tvalid is 1 with no group enabled", port));
        if ($isunknown(m_axis_tlast[port]))
          fail($sformatf("m%0d_axis_tlast is unknown", port));
        if ($isunknown(m_axis_tuser[port]))
          fail($sformatf("m%0d_axis_tuser is %b", port, m_axis_tuser[port]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input beat
  // --------------------------------------------------------------------------

  // A beat is taken at a clk_d2 rising edge with tvalid and tready at 1. The
  // divided clocks are in phase here, so clk_d2 rises at the end of every
  // cycle in which it is low.
  task automatic send_beat(logic [2:0] user, logic last, int deadline, output bit taken);
    taken = 1'b0;
    @(negedge clk_core);
    s_axis_tvalid = 1'b1;
    s_axis_tuser  = user;
    s_axis_tlast  = last;
    s_axis_tdest  = 3'd0;
    s_axis_tdata  = {32'h0123_4567, 32'h89ab_cdef, 32'h0f1e_2d3c, 32'h4b5a_6978} ^ 128'(user);
    for (int cycle = 0; cycle < deadline && !taken; cycle++) begin
      taken = (d2_clock === 1'b0 && s_axis_tready === 1'b1);
      @(negedge clk_core);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = '0;
    s_axis_tlast  = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    bit taken;

    if (!$value$plusargs("order=%s", order))
      order = "";
    if (order != "release_first" && order != "sync_in_reset") begin
      $display("RESET SYNC FAIL: +order=release_first or +order=sync_in_reset is needed");
      $fatal(1);
    end

    failures         = 0;
    messages         = 0;
    restart_pending  = 1'b0;
    restarts_checked = 0;
    watch_outputs    = 1'b0;
    cycles_watched   = 0;
    d4_run           = 0;
    d4_run_whole     = 1'b0;
    scan_clk         = 1'b0;
    sync_in          = 1'b0;
    rst_core_n       = 1'b0;
    rst_d2_n         = 1'b0;
    rst_d4_n         = 1'b0;
    scan_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    s_axis_tdata     = '0;
    s_axis_tvalid    = 1'b0;
    s_axis_tlast     = 1'b0;
    s_axis_tdest     = '0;
    s_axis_tuser     = '0;
    m_axis_tready    = '1;
    pt_in            = '0;
    $display("      order %s, netlist from X", order);

    // Reset and the first sync pulse, in the order of the run
    if (order == "release_first") begin
      repeat (RESET_CYCLES) @(negedge clk_core);
      rst_core_n = 1'b1;
      rst_d2_n   = 1'b1;
      rst_d4_n   = 1'b1;
      $display("      %8.1f ns  resets released, no sync pulse yet", $realtime);
      repeat (20) @(negedge clk_core);
      pulse_sync();
      wait_restart();
    end else begin
      repeat (10) @(negedge clk_core);
      pulse_sync();
      wait_restart();
      repeat (RESET_CYCLES) @(negedge clk_core);
      rst_core_n = 1'b1;
      rst_d2_n   = 1'b1;
      rst_d4_n   = 1'b1;
      $display("      %8.1f ns  resets released after the sync pulse", $realtime);
    end

    repeat (SETTLE_CYCLES) @(negedge clk_core);
    watch_outputs = 1'b1;
    $display("      %8.1f ns  control outputs watched from here", $realtime);

    // A symbol start before any slot start, with every context set disabled
    send_beat(3'b010, 1'b1, READY_DEADLINE, taken);
    if (!taken)
      fail($sformatf("s_axis_tready did not take the symbol-start beat within %0d cycles", READY_DEADLINE));
    else
      $display("      %8.1f ns  symbol-start beat taken before any slot start", $realtime);
    for (int beat = 0; beat < 3; beat++) begin
      send_beat(3'b000, beat == 2, READY_DEADLINE, taken);
      if (!taken)
        fail("a sample beat was not taken");
    end
    repeat (IDLE_CYCLES) @(negedge clk_core);

    // A restart that finds the dividers out of phase. E0 comes one cycle
    // after a rising edge of both divided clocks, so the divider count is 1
    // after E0 and the restart must hold it at 3 for two edges.
    while (!(d2_clock === 1'b1 && d4_clock === 1'b0))
      @(negedge clk_core);
    @(negedge clk_core);
    pulse_sync();
    wait_restart();
    repeat (SETTLE_CYCLES) @(negedge clk_core);

    if (restarts_checked != 2)
      fail($sformatf("%0d of 2 restarts were checked", restarts_checked));
    if (failures) begin
      $display("RESET SYNC FAIL: %0d failures, order %s", failures, order);
      $error("reset and sync failed");
    end else begin
      $display("RESET SYNC PASS: order %s, %0d cycles of known control outputs, 2 restarts",
               order, cycles_watched);
    end
    $finish;
  end

endmodule
