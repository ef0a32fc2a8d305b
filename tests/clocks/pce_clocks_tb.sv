// ============================================================================
// pce_clocks_tb.sv    Divider restart and reset sequencing test
// ============================================================================

module pce_clocks_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Limits
  // --------------------------------------------------------------------------

  localparam real CORE_PERIOD       = 1.0;
  localparam real SCAN_PERIOD       = 10.0;
  localparam int  TREADY_FALL_LIMIT = 8;
  localparam int  TVALID_FALL_LIMIT = 12;
  localparam int  TREADY_RISE_LIMIT = 48;
  localparam int  MIN_RESET_CYCLES  = 32;
  localparam int  D4_RESET_EDGES    = 8;
  localparam int  MAX_MESSAGES      = 20;

  // The edge after E0 at which both divided clocks must rise. A run with
  // +rise_edge=5 expects the wrong edge and must fail.
  int    rise_edge;
  string order;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic       clk_core;
  logic       scan_clk;
  logic       scan_mode;
  logic       sync_in;
  logic       rst_core_n;
  logic       rst_d2_n;
  logic       rst_d4_n;

  logic       core_clk;
  logic       d2_clk;
  logic       d4_clk;
  logic [1:0] core_phase;
  logic       core_rst;
  logic       d2_rst;
  logic       d4_rst;
  logic       d2_port_en;
  logic       d4_port_en;

  pce_clocks u_clocks (
    .clk_core   (clk_core),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .sync_in    (sync_in),
    .core_clk   (core_clk),
    .d2_clk     (d2_clk),
    .d4_clk     (d4_clk),
    .core_phase (core_phase)
  );

  pce_resets u_resets (
    .core_clk   (core_clk),
    .d2_clk     (d2_clk),
    .d4_clk     (d4_clk),
    .core_phase (core_phase),
    .rst_core_n (rst_core_n),
    .rst_d2_n   (rst_d2_n),
    .rst_d4_n   (rst_d4_n),
    .core_rst   (core_rst),
    .d2_rst     (d2_rst),
    .d4_rst     (d4_rst),
    .d2_port_en (d2_port_en),
    .d4_port_en (d4_port_en)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  int  checks;
  int  errors;
  real worst_tready_fall;
  real worst_tvalid_fall;
  real worst_tready_rise;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= MAX_MESSAGES)
        $display("ERROR at %0.3f ns: %s", $realtime, what);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Edge count and sync sampling
  // --------------------------------------------------------------------------

  // Inputs change only at falling edges, and every check runs at a falling
  // edge on the levels left by the rising edge before it
  int   edge_count;
  logic sync_sampled;

  initial begin
    edge_count   = 0;
    sync_sampled = 1'b0;
  end

  always @(posedge clk_core) begin
    edge_count   = edge_count + 1;
    sync_sampled = sync_in;
  end

  // --------------------------------------------------------------------------
  // Restart checks
  // --------------------------------------------------------------------------

  bit         monitors_on;
  int         restart_e0;
  logic [1:0] restart_p;
  int         phase_ref;
  int         restarts_by_phase [4];
  int         ignored_pulses;
  int         d2_run;
  int         d4_run;
  int         d2_last_rise;
  int         d4_last_rise;

  logic       d2_prev;
  logic       d4_prev;
  logic [1:0] phase_prev;

  initial begin
    monitors_on    = 1'b1;
    restart_e0     = -100;
    restart_p      = 2'bxx;
    phase_ref      = -1;
    ignored_pulses = 0;
    for (int i = 0; i < 4; i++)
      restarts_by_phase[i] = 0;
  end

  always @(negedge clk_core) begin
    int         n;
    int         j;
    bit         in_wait;
    logic [1:0] expected;

    n       = edge_count;
    in_wait = 1'b0;

    if (monitors_on) begin

      // E1 to E3: the count steps and waits at 3, unless E0 left it at 0
      if (n > restart_e0 && n < restart_e0 + 4 && restart_p !== 2'd0) begin
        in_wait = 1'b1;
        if (!$isunknown(phase_prev)) begin
          expected = (phase_prev == 2'd3) ? 2'd3 : phase_prev + 2'd1;
          check(core_phase === expected, $sformatf("restart step at E%0d: phase %0d, expected %0d",
                                                   n - restart_e0, core_phase, expected));
          check(d2_clk === ~expected[0] && d4_clk === ~expected[1],
                $sformatf("divided clocks at E%0d do not follow the phase", n - restart_e0));
        end
      end

      // No phase or period is shortened, from the first stated edge on
      if (phase_ref >= 0) begin
        if (d2_clk !== d2_prev) begin
          check(d2_run >= 1, "clk_d2 phase shortened");
          d2_run = 1;
          if (d2_clk === 1'b1) begin
            check(n - d2_last_rise >= 2, "clk_d2 period shortened");
            d2_last_rise = n;
          end
        end else begin
          d2_run++;
        end
        if (d4_clk !== d4_prev) begin
          check(d4_run >= 2, "clk_d4 phase shortened");
          d4_run = 1;
          if (d4_clk === 1'b1) begin
            check(n - d4_last_rise >= 4, "clk_d4 period shortened");
            d4_last_rise = n;
          end
        end else begin
          d4_run++;
        end
      end

      // Both divided clocks rise on the stated edge
      if (n == restart_e0 + rise_edge) begin
        check(d2_clk === 1'b1 && d4_clk === 1'b1,
              $sformatf("divided clocks not high at E%0d", rise_edge));
        check(d2_prev !== 1'b1 && d4_prev !== 1'b1,
              $sformatf("divided clocks did not rise at E%0d", rise_edge));
        check(core_phase === 2'd0, $sformatf("core_phase %0d at E%0d", core_phase, rise_edge));
        if (phase_ref < 0) begin
          d2_run       = 1;
          d4_run       = 1;
          d2_last_rise = n;
          d4_last_rise = n;
        end
        phase_ref = n;
      end else if (phase_ref >= 0 && !in_wait) begin
        j = (n - phase_ref) % 4;
        check(core_phase === 2'(j), $sformatf("core_phase %0d, expected %0d", core_phase, j));
        check(d2_clk === (j % 2 == 0), "clk_d2 out of phase");
        check(d4_clk === (j < 2), "clk_d4 out of phase");
      end

      // Accepted and ignored pulses, after the checks of the edge that
      // captured them, which is a normal step
      if (sync_sampled === 1'b1) begin
        if (n - restart_e0 >= 4) begin
          restart_e0 = n;
          restart_p  = core_phase;
          if (!$isunknown(core_phase))
            restarts_by_phase[core_phase]++;
        end else begin
          ignored_pulses++;
        end
      end

    end

    d2_prev    = d2_clk;
    d4_prev    = d4_clk;
    phase_prev = core_phase;
  end

  // --------------------------------------------------------------------------
  // Port models and reset sequencing checks
  // --------------------------------------------------------------------------

  // tready and tvalid as the ports register them, on the levels that a
  // divided clock edge samples in hardware. The checks start once the first
  // reset has completed, because the flops start from any state.
  logic tready_model;
  logic tvalid_model;
  real  tready_fall_time;
  real  tvalid_fall_time;
  real  tready_rise_time;
  bit   armed;
  bit   seen_core_rst;
  bit   seen_d2_rst;
  bit   seen_d4_rst;
  int   d4_reset_edges;
  int   d2_en_low;
  int   d4_en_low;
  int   reset_free;
  bit   out_at_last_d2_edge;
  bit   out_at_last_d4_edge;

  logic core_rst_prev;
  logic d2_rst_prev;
  logic d4_rst_prev;
  logic d2_en_prev;
  logic d4_en_prev;
  logic d2_clk_prev;
  logic d4_clk_prev;

  initial begin
    tready_model     = 1'bx;
    tvalid_model     = 1'bx;
    tready_fall_time = -1.0;
    tvalid_fall_time = -1.0;
    tready_rise_time = -1.0;
    armed            = 1'b0;
    d4_reset_edges   = 0;
    d2_en_low        = 0;
    d4_en_low        = 0;
    reset_free       = 0;
  end

  always @(negedge clk_core) begin
    logic any_reset;
    logic any_reset_prev;
    logic next_ready;
    logic next_valid;
    real  edge_time;

    edge_time      = $realtime - CORE_PERIOD / 2;
    any_reset      = core_rst | d2_rst | d4_rst;
    any_reset_prev = core_rst_prev | d2_rst_prev | d4_rst_prev;

    if (monitors_on) begin

      // Input port on a clk_d2 edge
      if (d2_clk_prev === 1'b0 && d2_clk === 1'b1) begin
        if (armed && tready_model === 1'b1)
          check(any_reset_prev === 1'b0, "beat accepted while the engine is in reset");
        if (armed && d2_rst_prev === 1'b1)
          check(tready_model === 1'b0 && d2_en_prev === 1'b0, "clk_d2 logic reset while its port is enabled");
        next_ready = d2_en_prev;
        if (tready_model === 1'b1 && next_ready === 1'b0)
          tready_fall_time = edge_time;
        if (tready_model !== 1'b1 && next_ready === 1'b1) begin
          tready_rise_time = edge_time;
          if (armed)
            check(any_reset_prev === 1'b0 && out_at_last_d2_edge,
                "s_axis_tready rose less than one clk_d2 cycle after the engine left reset");
        end
        out_at_last_d2_edge = (any_reset_prev === 1'b0);
        tready_model        = next_ready;
      end

      // Output port on a clk_d4 edge
      if (d4_clk_prev === 1'b0 && d4_clk === 1'b1) begin
        if (d4_rst_prev === 1'b1) begin
          if (armed)
            check(tvalid_model === 1'b0 && d4_en_prev === 1'b0, "clk_d4 logic reset while its port is enabled");
          d4_reset_edges++;
        end
        next_valid = d4_en_prev;
        if (tvalid_model === 1'b1 && next_valid === 1'b0)
          tvalid_fall_time = edge_time;
        if (armed && tvalid_model !== 1'b1 && next_valid === 1'b1)
          check(any_reset_prev === 1'b0 && out_at_last_d4_edge,
                "mN_axis_tvalid enabled less than one clk_d4 cycle after the engine left reset");
        out_at_last_d4_edge = (any_reset_prev === 1'b0);
        tvalid_model        = next_valid;
      end

      // Port enables are low whenever a logic reset is asserted
      if (armed && any_reset === 1'b1)
        check(d2_port_en === 1'b0 && d4_port_en === 1'b0, "port enabled while a logic reset is asserted");

      d2_en_low  = (d2_port_en === 1'b0) ? d2_en_low + 1 : 0;
      d4_en_low  = (d4_port_en === 1'b0) ? d4_en_low + 1 : 0;
      reset_free = (any_reset === 1'b0) ? reset_free + 1 : 0;

      // Logic resets follow the port enables by a port cycle
      if ((core_rst === 1'b1 && core_rst_prev !== 1'b1) ||
          (d2_rst === 1'b1 && d2_rst_prev !== 1'b1) ||
          (d4_rst === 1'b1 && d4_rst_prev !== 1'b1)) begin
        if (armed)
          check(d2_en_low >= 3 && d4_en_low >= 5,
                $sformatf("logic reset %0d and %0d cycles after the port enables fell", d2_en_low - 1, d4_en_low - 1));
      end

      // Port enables follow the release by a port cycle
      if (armed && d2_port_en === 1'b1 && d2_en_prev !== 1'b1)
        check(reset_free >= 3, "d2_port_en rose less than a clk_d2 cycle after the release");
      if (armed && d4_port_en === 1'b1 && d4_en_prev !== 1'b1)
        check(reset_free >= 5, "d4_port_en rose less than a clk_d4 cycle after the release");

      if (core_rst === 1'b1)
        seen_core_rst = 1'b1;
      if (d2_rst === 1'b1)
        seen_d2_rst = 1'b1;
      if (d4_rst === 1'b1)
        seen_d4_rst = 1'b1;

      // No unknown control output once the first reset has completed
      if (armed)
        check(!$isunknown({core_rst, d2_rst, d4_rst, d2_port_en, d4_port_en, core_phase, d2_clk, d4_clk}),
              "unknown control output");

    end

    core_rst_prev = core_rst;
    d2_rst_prev   = d2_rst;
    d4_rst_prev   = d4_rst;
    d2_en_prev    = d2_port_en;
    d4_en_prev    = d4_port_en;
    d2_clk_prev   = d2_clk;
    d4_clk_prev   = d4_clk;
  end

  // --------------------------------------------------------------------------
  // Stimulus tasks
  // --------------------------------------------------------------------------

  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Pulse sync_in so that E0 is the next rising edge and leaves core_phase
  // at the given value, or at any value if the phase is not yet known
  task automatic pulse_sync(int width, int phase_at_e0);
    if (phase_at_e0 >= 0) begin
      do
        @(negedge clk_core);
      while (core_phase !== 2'(phase_at_e0 - 1));
    end else begin
      @(negedge clk_core);
    end
    sync_in = 1'b1;
    cycles(width);
    sync_in = 1'b0;
  endtask

  task automatic drive_resets(logic [2:0] select, logic level);
    if (select[0])
      rst_core_n = level;
    if (select[1])
      rst_d2_n = level;
    if (select[2])
      rst_d4_n = level;
  endtask

  task automatic wait_ready(int limit, string what);
    int count;
    count = 0;
    while (tready_model !== 1'b1 && count < limit) begin
      @(negedge clk_core);
      count++;
    end
    check(tready_model === 1'b1, $sformatf("s_axis_tready never rose after %s", what));
  endtask

  // One reset of the given inputs, falling in the given core phase and
  // fraction of a cycle, held for the given number of core cycles
  task automatic reset_pulse(logic [2:0] select, int phase, real fraction, int length, string name);
    real fall_time;
    real rise_time;

    do
      @(negedge clk_core);
    while (core_phase !== 2'(phase));
    #(fraction * CORE_PERIOD);

    check(tready_model === 1'b1 && tvalid_model === 1'b1, $sformatf("%s: ports not enabled before reset", name));
    tready_fall_time = -1.0;
    tvalid_fall_time = -1.0;
    seen_core_rst    = 1'b0;
    seen_d2_rst      = 1'b0;
    seen_d4_rst      = 1'b0;
    d4_reset_edges   = 0;
    fall_time        = $realtime;
    drive_resets(select, 1'b0);

    #(length * CORE_PERIOD);
    tready_rise_time = -1.0;
    rise_time        = $realtime;
    drive_resets(select, 1'b1);

    // A short reset is released before the ports have closed
    for (int count = 0; count < TVALID_FALL_LIMIT + 4; count++) begin
      if (tready_fall_time >= 0.0 && tvalid_fall_time >= 0.0)
        break;
      @(negedge clk_core);
    end
    wait_ready(TREADY_RISE_LIMIT + 20, name);
    if (tready_fall_time - fall_time > worst_tready_fall)
      worst_tready_fall = tready_fall_time - fall_time;
    if (tvalid_fall_time - fall_time > worst_tvalid_fall)
      worst_tvalid_fall = tvalid_fall_time - fall_time;
    if (tready_rise_time - rise_time > worst_tready_rise)
      worst_tready_rise = tready_rise_time - rise_time;
    check(tready_fall_time >= fall_time && tready_fall_time - fall_time <= TREADY_FALL_LIMIT * CORE_PERIOD,
          $sformatf("%s: s_axis_tready fell %0.3f ns after the reset", name, tready_fall_time - fall_time));
    check(tvalid_fall_time >= fall_time && tvalid_fall_time - fall_time <= TVALID_FALL_LIMIT * CORE_PERIOD,
          $sformatf("%s: mN_axis_tvalid fell %0.3f ns after the reset", name, tvalid_fall_time - fall_time));
    check(tready_rise_time >= rise_time && tready_rise_time - rise_time <= TREADY_RISE_LIMIT * CORE_PERIOD,
          $sformatf("%s: s_axis_tready rose %0.3f ns after the release", name, tready_rise_time - rise_time));
    check(seen_core_rst && seen_d2_rst && seen_d4_rst, $sformatf("%s: not every logic reset asserted", name));
    if (length >= MIN_RESET_CYCLES)
      check(d4_reset_edges >= D4_RESET_EDGES, $sformatf("%s: d4_rst held for %0d clk_d4 edges", name, d4_reset_edges));
    cycles(8);
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  string reset_names [4] = '{"rst_core_n", "rst_d2_n", "rst_d4_n", "all resets"};
  logic [2:0] reset_selects [4] = '{3'b001, 3'b010, 3'b100, 3'b111};

  initial begin
    worst_tready_fall = 0.0;
    worst_tvalid_fall = 0.0;
    worst_tready_rise = 0.0;
    if (!$value$plusargs("rise_edge=%d", rise_edge))
      rise_edge = 4;
    if (!$value$plusargs("order=%s", order))
      order = "reset_first";

    scan_mode  = 1'b0;
    sync_in    = 1'b0;
    rst_core_n = 1'b1;
    rst_d2_n   = 1'b1;
    rst_d4_n   = 1'b1;

    // Start-up, in either order of reset and sync
    if (order == "reset_first") begin
      #(CORE_PERIOD / 4);
      drive_resets(3'b111, 1'b0);
      cycles(40);
      drive_resets(3'b111, 1'b1);
      cycles(10);
      pulse_sync(1, -1);
      wait_ready(TREADY_RISE_LIMIT + 40, "the first sync");
    end else begin
      cycles(5);
      pulse_sync(1, -1);
      cycles(20);
      drive_resets(3'b111, 1'b0);
      cycles(MIN_RESET_CYCLES);
      drive_resets(3'b111, 1'b1);
      wait_ready(TREADY_RISE_LIMIT + 20, "the first reset");
    end
    check(phase_ref >= 0, "the first sync was not seen");
    cycles(8);
    armed = 1'b1;

    // A restart from each divider state, twice
    for (int round = 0; round < 2; round++) begin
      for (int phase = 0; phase < 4; phase++) begin
        pulse_sync(1, phase);
        cycles(9 + round * 3);
      end
    end

    // Pulses at E1, E2 and E3 are ignored, and one at E4 starts again
    pulse_sync(3, 2);
    cycles(10);
    pulse_sync(4, 1);
    cycles(10);
    pulse_sync(5, 3);
    cycles(12);

    // Each reset alone and all together, at the minimum length, falling in
    // every core phase and at three points within the cycle
    for (int which = 0; which < 4; which++) begin
      for (int step = 0; step < 12; step++) begin
        reset_pulse(reset_selects[which], step % 4, 0.1 + 0.3 * (step / 4), MIN_RESET_CYCLES,
                    $sformatf("%s, phase %0d", reset_names[which], step % 4));
      end
    end

    // A reset far shorter than the minimum still resets the whole engine
    for (int which = 0; which < 4; which++)
      reset_pulse(reset_selects[which], which, 0.3, 1, $sformatf("%s for one cycle", reset_names[which]));

    // A sync pulse in the middle of a reset restarts the dividers the same
    fork
      reset_pulse(3'b100, 1, 0.5, 60, "rst_d4_n with a sync pulse");
      begin
        cycles(20);
        pulse_sync(1, 3);
      end
    join

    // Overlapping resets, timed from the last release
    begin
      real rise_time;
      do
        @(negedge clk_core);
      while (core_phase !== 2'd2);
      rst_core_n = 1'b0;
      cycles(10);
      rst_d2_n = 1'b0;
      cycles(MIN_RESET_CYCLES);
      rst_core_n = 1'b1;
      cycles(12);
      tready_rise_time = -1.0;
      rise_time        = $realtime;
      rst_d2_n         = 1'b1;
      wait_ready(TREADY_RISE_LIMIT + 20, "overlapping resets");
      check(tready_rise_time - rise_time <= TREADY_RISE_LIMIT * CORE_PERIOD,
            $sformatf("overlapping resets: s_axis_tready rose %0.3f ns after the last release",
                      tready_rise_time - rise_time));
      cycles(8);
    end

    // Every divider state and the ignored pulses were reached
    for (int phase = 0; phase < 4; phase++)
      check(restarts_by_phase[phase] >= 2, $sformatf("no restart from divider state %0d", phase));
    check(ignored_pulses >= 8, $sformatf("only %0d ignored pulses", ignored_pulses));

    // Scan mode takes every tree to scan_clk
    monitors_on = 1'b0;
    scan_mode   = 1'b1;
    repeat (3) begin
      @(posedge scan_clk);
      #(SCAN_PERIOD / 4);
      check(core_clk === 1'b1 && d2_clk === 1'b1 && d4_clk === 1'b1, "scan mode clocks high");
      @(negedge scan_clk);
      #(SCAN_PERIOD / 4);
      check(core_clk === 1'b0 && d2_clk === 1'b0 && d4_clk === 1'b0, "scan mode clocks low");
    end

    $display("restarts from divider states 0 to 3: %0d %0d %0d %0d, ignored pulses: %0d",
             restarts_by_phase[0], restarts_by_phase[1], restarts_by_phase[2], restarts_by_phase[3],
             ignored_pulses);
    $display("worst s_axis_tready fall %0.1f ns, mN_axis_tvalid fall %0.1f ns, s_axis_tready rise %0.1f ns",
             worst_tready_fall, worst_tvalid_fall, worst_tready_rise);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("TEST PASS");
      $finish;
    end else begin
      $fatal(1, "TEST FAIL");
    end
  end

  // Watchdog
  initial begin
    #(20000 * CORE_PERIOD);
    $fatal(1, "TEST FAIL: watchdog");
  end

endmodule
