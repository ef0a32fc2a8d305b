// ============================================================================
// hunan_pce_extra_tb.sv    Directed tests of records, grants, contexts and resets
// ============================================================================

// ----------------------------------------------------------------------------
// Lane pipeline probe
// ----------------------------------------------------------------------------

// The reset sequencer holds core_rst for at least 16 core cycles, and the
// read enable clears at its first edge. A lane's pipeline valid bits
// therefore drain to 0 before the release even without their own reset, and
// no port shows that reset. The probe is bound into every pce_lane instance
// to check it. A flattened netlist has no such instance, and the pipeline
// test then fails.
package pce_lane_probe_pkg;

  int     lanes_bound = 0;
  int     busy_mask   = 0;
  longint resets_in_flight [4];

endpackage

module pce_lane_probe #(
  parameter int LANE = 0
) (
  input logic       clk,
  input logic       rst,
  input logic [6:1] stage_valid
);

  import pce_lane_probe_pkg::*;

  bit    reset_before = 1'b0;
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "records";
    end
    lanes_bound++;
    resets_in_flight[LANE] = 0;
  end

  // Values before this edge, so stage_valid is what the last edge loaded
  always @(posedge clk) begin
    if (reset_before && stage_valid !== '0) begin
      $display("BENCH FAIL %s: lane %0d pipeline valid bits are %b after a reset edge (%0t)", test_name, LANE,
               stage_valid, $realtime);
      $fatal(1, "lane %0d pipeline valid bits not cleared by reset", LANE);
    end
    if (rst === 1'b1 && !reset_before && stage_valid[5:1] != '0) begin
      resets_in_flight[LANE]++;
    end
    if (stage_valid[5:1] != '0) begin
      busy_mask |= 1 << LANE;
    end else begin
      busy_mask &= ~(1 << LANE);
    end
    reset_before = rst === 1'b1;
  end

endmodule

bind pce_lane pce_lane_probe #(.LANE(LANE)) u_reset_probe (
  .clk         (clk),
  .rst         (rst),
  .stage_valid (stage_valid)
);

// ----------------------------------------------------------------------------
// Write queue crossing probe
// ----------------------------------------------------------------------------

// The simulator reports a failed assertion of the design and runs on, so
// the bench would still print its pass line. The probe repeats the freed
// pointer rule of every write queue and ends the run when it breaks.
module pce_write_queue_probe #(
  parameter int BEAM = 0
) (
  input logic       clk,
  input logic [1:0] core_phase,
  input logic       d2_rst,
  input logic [2:0] freed_pointer
);

  bit         primed = 1'b0;
  logic [1:0] phase_before;
  logic       d2_rst_before;
  logic [2:0] freed_before;
  string      test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "records";
    end
  end

  // Values before this edge and before the last one, as the assertion samples them
  always @(posedge clk) begin
    if (primed && phase_before[0] === 1'b1 && freed_pointer !== freed_before && d2_rst_before !== 1'b1) begin
      $display("BENCH FAIL %s: write queue %0d freed pointer moved from %b to %b on a clk_d2 edge with d2_rst at %b (%0t)",
               test_name, BEAM, freed_before, freed_pointer, d2_rst_before, $realtime);
      $fatal(1, "write queue %0d freed pointer not steady at a clk_d2 edge", BEAM);
    end
    phase_before = core_phase;
    d2_rst_before = d2_rst;
    freed_before = freed_pointer;
    primed = 1'b1;
  end

endmodule

bind pce_write_queue pce_write_queue_probe #(.BEAM(BEAM)) u_crossing_probe (
  .clk           (core_clk),
  .core_phase    (core_phase),
  .d2_rst        (d2_rst),
  .freed_pointer (freed_pointer)
);

// The published output queue pointer of a lane, likewise, loads only at the
// end of a cycle with core_phase 0, reset included
module pce_lane_phase_probe #(
  parameter int LANE = 0
) (
  input logic       clk,
  input logic [1:0] core_phase,
  input logic [2:0] oq_wptr
);

  bit         primed = 1'b0;
  logic [1:0] phase_before;
  logic [2:0] wptr_before;
  string      test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "records";
    end
  end

  always @(posedge clk) begin
    if (primed && phase_before !== 2'd0 && oq_wptr !== wptr_before) begin
      $display("BENCH FAIL %s: lane %0d oq_wptr moved from %b to %b at the end of a cycle with core_phase %b (%0t)",
               test_name, LANE, wptr_before, oq_wptr, phase_before, $realtime);
      $fatal(1, "lane %0d oq_wptr loaded outside phase 0", LANE);
    end
    phase_before = core_phase;
    wptr_before = oq_wptr;
    primed = 1'b1;
  end

endmodule

bind pce_lane pce_lane_phase_probe #(.LANE(LANE)) u_phase_probe (
  .clk        (clk),
  .core_phase (core_phase),
  .oq_wptr    (oq_wptr)
);

// The write busy flag of the context loads only at the end of a cycle with
// core_phase[0] at 0, reset clear included, like the freed pointer. A bind
// to a context without write_busy connects an undriven implicit net, so the
// restart test also requires a known level to be seen.
package pce_context_probe_pkg;

  int   contexts_bound = 0;
  bit   busy_known     = 1'b0;
  logic busy_level;

endpackage

module pce_context_probe (
  input logic       clk,
  input logic [1:0] core_phase,
  input logic       write_busy
);

  import pce_context_probe_pkg::*;

  bit         primed = 1'b0;
  logic [1:0] phase_before;
  logic       busy_before;
  string      test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "records";
    end
    contexts_bound++;
  end

  always @(posedge clk) begin
    if (primed && phase_before[0] === 1'b1 && write_busy !== busy_before) begin
      $display("BENCH FAIL %s: context write_busy moved from %b to %b at the end of a cycle with core_phase %b (%0t)",
               test_name, busy_before, write_busy, phase_before, $realtime);
      $fatal(1, "context write_busy loaded in an odd cycle");
    end
    if (write_busy === 1'b0 || write_busy === 1'b1) begin
      busy_known = 1'b1;
    end
    busy_level = write_busy;
    phase_before = core_phase;
    busy_before = write_busy;
    primed = 1'b1;
  end

endmodule

bind pce_context pce_context_probe u_busy_probe (
  .clk        (clk),
  .core_phase (core_phase),
  .write_busy (write_busy)
);

// ----------------------------------------------------------------------------
// Divided clock probe
// ----------------------------------------------------------------------------

// The restart test reads clk_d2 and clk_d4 at the divider outputs through
// this probe. A flattened netlist has no pce_clocks instance, so the probe
// binds to nothing and the restart test fails there.
package pce_clocks_probe_pkg;

  int   clocks_bound = 0;
  logic d2_level;
  logic d4_level;

endpackage

module pce_clocks_probe (
  input logic d2_clk,
  input logic d4_clk
);

  import pce_clocks_probe_pkg::*;

  initial begin
    clocks_bound++;
  end

  always_comb begin
    d2_level = d2_clk;
    d4_level = d4_clk;
  end

endmodule

bind pce_clocks pce_clocks_probe u_divider_probe (
  .d2_clk (d2_clk),
  .d4_clk (d4_clk)
);

module hunan_pce_extra_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pce_model_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int  CP_BEATS      = 18;
  localparam int  GAP_BEATS     = 24;
  localparam int  TAIL_BEATS    = 8;
  localparam int  DENSE_STARTS  = 5;
  localparam int  KEPT_STARTS   = 4;
  localparam int  STALL_CYCLES  = 4000;
  localparam int  ORDER_SYMBOLS = 3;
  localparam int  ORDER_TAIL    = 130;
  localparam int  FREQ_50KHZ    = 6827;
  localparam int  RISE_LIMIT    = 48;
  localparam int  QUIET_CYCLES  = 400;
  localparam int  IDLE_LIMIT    = 20000;
  localparam int  SETTLE_CYCLES = 64;
  localparam int  RESET_ROUNDS  = 12;
  localparam int  RESET_HOLD    = 40;
  localparam int  BUSY_LIMIT    = 20000;
  localparam real SCAN_PERIOD   = 10.0;

  // Context, live start, guard and restart tests
  localparam int  SYMBOL_BEATS  = 274;
  localparam int  LATE_OFFSET   = 700;
  localparam int  LATE_FREQ     = -6827;
  localparam int  LATE_PHASE    = 24'h400000;
  localparam int  SLOT_GAP      = 75;
  localparam int  HELD_CYCLES   = 3000;
  localparam int  MISSING_LIMIT = 4000;
  localparam int  SYNC_LATE_MIN = 5;
  localparam int  SYNC_LATE_MAX = 10;

  // Context rewrite steps, step 0 being the values at the start
  localparam int  STEP_OFFSET [4] = '{0, 300, 196, 412};
  localparam int  STEP_FREQ   [4] = '{FREQ_50KHZ, -FREQ_50KHZ, 2 * FREQ_50KHZ, -FREQ_50KHZ / 2};
  localparam int  STEP_PHASE  [4] = '{0, 24'h200000, 24'h555555, 24'hC00000};

  // Early context writes
  localparam int  EARLY_BEATS   = 24;
  localparam int  EARLY_MARGIN  = 256;

  // Bench bounds in scan_clk cycles for capture, where every clock is scan_clk
  localparam int  SCAN_HOLD     = 40;
  localparam int  SCAN_FALL     = 8;
  localparam int  SCAN_RISE     = 64;
  localparam int  SCAN_STEADY   = 16;

  localparam int  READY_ALWAYS  = 0;
  localparam int  READY_RANDOM  = 1;
  localparam int  READY_LOW     = 2;

  string     test_name;
  int        seed;
  real       period_ns;
  pce_random rng;
  longint    watchdog_cycles;

  // --------------------------------------------------------------------------
  // Ports and design
  // --------------------------------------------------------------------------

  logic         clk_core;
  logic         scan_clk;
  logic         sync_in;
  logic         rst_core_n;
  logic         rst_d2_n;
  logic         rst_d4_n;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [2:0]   s_axis_tdest;
  logic [2:0]   s_axis_tuser;
  logic [127:0] m0_axis_tdata;
  logic         m0_axis_tvalid;
  logic         m0_axis_tready;
  logic         m0_axis_tlast;
  logic [7:0]   m0_axis_tuser;
  logic [127:0] m1_axis_tdata;
  logic         m1_axis_tvalid;
  logic         m1_axis_tready;
  logic         m1_axis_tlast;
  logic [7:0]   m1_axis_tuser;
  logic [127:0] m2_axis_tdata;
  logic         m2_axis_tvalid;
  logic         m2_axis_tready;
  logic         m2_axis_tlast;
  logic [7:0]   m2_axis_tuser;
  logic [127:0] m3_axis_tdata;
  logic         m3_axis_tvalid;
  logic         m3_axis_tready;
  logic         m3_axis_tlast;
  logic [7:0]   m3_axis_tuser;
  logic [511:0] pt_in;
  logic [511:0] pt_out;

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
    .m0_axis_tdata  (m0_axis_tdata),
    .m0_axis_tvalid (m0_axis_tvalid),
    .m0_axis_tready (m0_axis_tready),
    .m0_axis_tlast  (m0_axis_tlast),
    .m0_axis_tuser  (m0_axis_tuser),
    .m1_axis_tdata  (m1_axis_tdata),
    .m1_axis_tvalid (m1_axis_tvalid),
    .m1_axis_tready (m1_axis_tready),
    .m1_axis_tlast  (m1_axis_tlast),
    .m1_axis_tuser  (m1_axis_tuser),
    .m2_axis_tdata  (m2_axis_tdata),
    .m2_axis_tvalid (m2_axis_tvalid),
    .m2_axis_tready (m2_axis_tready),
    .m2_axis_tlast  (m2_axis_tlast),
    .m2_axis_tuser  (m2_axis_tuser),
    .m3_axis_tdata  (m3_axis_tdata),
    .m3_axis_tvalid (m3_axis_tvalid),
    .m3_axis_tready (m3_axis_tready),
    .m3_axis_tlast  (m3_axis_tlast),
    .m3_axis_tuser  (m3_axis_tuser),
    .pt_in          (pt_in),
    .pt_out         (pt_out)
  );

  // Outputs as arrays
  logic [127:0] m_tdata [NUM_OUTPUTS];
  logic         m_tvalid [NUM_OUTPUTS];
  logic         m_tlast [NUM_OUTPUTS];
  logic [7:0]   m_tuser [NUM_OUTPUTS];
  logic         m_tready [NUM_OUTPUTS];

  assign m_tdata[0]     = m0_axis_tdata;
  assign m_tvalid[0]    = m0_axis_tvalid;
  assign m_tlast[0]     = m0_axis_tlast;
  assign m_tuser[0]     = m0_axis_tuser;
  assign m0_axis_tready = m_tready[0];

  assign m_tdata[1]     = m1_axis_tdata;
  assign m_tvalid[1]    = m1_axis_tvalid;
  assign m_tlast[1]     = m1_axis_tlast;
  assign m_tuser[1]     = m1_axis_tuser;
  assign m1_axis_tready = m_tready[1];

  assign m_tdata[2]     = m2_axis_tdata;
  assign m_tvalid[2]    = m2_axis_tvalid;
  assign m_tlast[2]     = m2_axis_tlast;
  assign m_tuser[2]     = m2_axis_tuser;
  assign m2_axis_tready = m_tready[2];

  assign m_tdata[3]     = m3_axis_tdata;
  assign m_tvalid[3]    = m3_axis_tvalid;
  assign m_tlast[3]     = m3_axis_tlast;
  assign m_tuser[3]     = m3_axis_tuser;
  assign m3_axis_tready = m_tready[3];

  // --------------------------------------------------------------------------
  // Failure and clocks
  // --------------------------------------------------------------------------

  longint cycle;

  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $realtime);
    $fatal(1, "%s", message);
  endfunction

  // clk_core stops in the scan capture run, which must work on scan_clk alone
  bit core_clock_on;

  initial begin
    clk_core = 1'b0;
    scan_clk = 1'b0;
    core_clock_on = 1'b1;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = core_clock_on ? ~clk_core : 1'b0;
      end
      forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
    join_none
  end

  // --------------------------------------------------------------------------
  // Divided clock edges
  // --------------------------------------------------------------------------

  // Counted from E0, the clk_core edge that samples the single sync pulse.
  // Both divided clocks rise at E4, then every second and fourth edge.
  longint core_edges;
  longint sync_edge;
  bit     d2_edge;
  bit     d4_edge;

  // A later pulse that moves the phase, with the count that its E0 leaves
  longint restart_edge;
  int     restart_count;

  // Port values before the design moves at this edge
  logic         pre_tready;
  logic [127:0] pre_tdata [NUM_OUTPUTS];
  logic         pre_tvalid [NUM_OUTPUTS];
  logic         pre_tlast [NUM_OUTPUTS];
  logic [7:0]   pre_tuser [NUM_OUTPUTS];

  always @(posedge clk_core) begin
    core_edges++;
    pre_tready = s_axis_tready;
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      pre_tdata[n] = m_tdata[n];
      pre_tvalid[n] = m_tvalid[n];
      pre_tlast[n] = m_tlast[n];
      pre_tuser[n] = m_tuser[n];
    end
    if (sync_edge >= 0 && restart_edge < 0 && sync_in === 1'b1 && core_edges >= sync_edge + 4 &&
        (core_edges - sync_edge) % 4 != 0) begin
      restart_edge = core_edges;
      restart_count = int'((core_edges - sync_edge) % 4);
    end
    if (sync_edge < 0 && sync_in === 1'b1) begin
      sync_edge = core_edges;
    end
    if (restart_edge >= 0 && core_edges == restart_edge + 4) begin
      sync_edge = restart_edge;
      restart_edge = -1;
    end

    // From E0 to E3 of a restart in traffic the count waits at 3, so clk_d2
    // rises only where it steps to 2, at E0 or E1, and clk_d4 not at all
    if (restart_edge >= 0) begin
      d2_edge = (core_edges == restart_edge && restart_count == 2) ||
                (core_edges == restart_edge + 1 && restart_count == 1);
      d4_edge = 1'b0;
    end else begin
      d2_edge = sync_edge >= 0 && core_edges >= sync_edge + 4 && (core_edges - sync_edge) % 2 == 0;
      d4_edge = sync_edge >= 0 && core_edges >= sync_edge + 4 && (core_edges - sync_edge) % 4 == 0;
    end
  end

  // --------------------------------------------------------------------------
  // Input stream
  // --------------------------------------------------------------------------

  typedef struct {
    bit           command;
    logic [127:0] data;
    bit           symbol_start;
    bit           slot_start;
  } beat_t;

  // Wrapped, because the simulator mishandles methods of queues in arrays
  class beat_queue;
    beat_t entries [$];

    function int size();
      return entries.size();
    endfunction

    function void add(beat_t beat);
      entries.push_back(beat);
    endfunction

    function beat_t first();
      return entries[0];
    endfunction

    function beat_t take();
      return entries.pop_front();
    endfunction
  endclass

  beat_queue items [NUM_BEAMS];
  bit        packet_open;
  int        packet_beam;
  bit        packet_command;
  int        packet_left;
  int        last_beam;
  longint    beats_in;
  longint    input_stall_edges;
  longint    command_edge;

  pce_model  model;

  function automatic void push_beat(int beam, bit command, logic [127:0] data, bit symbol_start, bit slot_start);
    beat_t beat;
    beat.command = command;
    beat.data = data;
    beat.symbol_start = symbol_start;
    beat.slot_start = slot_start;
    items[beam].add(beat);
  endfunction

  function automatic logic [127:0] random_beat();
    logic [127:0] data;
    for (int k = 0; k < 4; k++) begin
      data[32*k +: 32] = rng.word();
    end
    return data;
  endfunction

  function automatic void push_samples(int beam, int beats);
    for (int i = 0; i < beats; i++) begin
      push_beat(beam, 1'b0, random_beat(), 1'b0, 1'b0);
    end
  endfunction

  function automatic void push_start(int beam, bit slot_start);
    push_beat(beam, 1'b0, random_beat(), 1'b1, slot_start);
  endfunction

  function automatic void push_context(int beam, int group, bit enable, int offset, int freq, int phase);
    logic [127:0] data;
    data = '0;
    data[1:0] = 2'd0;
    data[5:4] = 2'(group);
    data[8] = enable;
    data[73:64] = 10'(offset);
    data[97:74] = 24'(freq);
    data[121:98] = 24'(phase);
    push_beat(beam, 1'b1, data, 1'b0, 1'b0);
  endfunction

  function automatic int queued_beats();
    int count;
    count = 0;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      count += items[b].size();
    end
    return count;
  endfunction

  // Packets of one to four beats of one kind, beams in turn
  function automatic void next_beat();
    beat_t beat;
    int    beam;

    if (!packet_open) begin
      beam = -1;
      for (int k = 1; k <= NUM_BEAMS && beam < 0; k++) begin
        if (items[(last_beam + k) % NUM_BEAMS].size() > 0) begin
          beam = (last_beam + k) % NUM_BEAMS;
        end
      end
      if (beam < 0) begin
        return;
      end
      last_beam = beam;
      packet_beam = beam;
      packet_command = items[beam].first().command;
      packet_left = rng.range(1, 4);
      packet_open = 1'b1;
    end

    beat = items[packet_beam].take();
    packet_left--;
    if (packet_left == 0 || items[packet_beam].size() == 0 || items[packet_beam].first().command != packet_command) begin
      packet_open = 1'b0;
    end

    s_axis_tdata = beat.data;
    s_axis_tdest = 3'(packet_beam);
    s_axis_tuser = {beat.slot_start, beat.symbol_start, packet_command};
    s_axis_tlast = !packet_open;
    s_axis_tvalid = 1'b1;
  endfunction

  // Work at a clk_d2 edge
  function automatic void input_edge();
    if (s_axis_tvalid && pre_tready === 1'b1) begin
      model.accept(s_axis_tdata, s_axis_tlast, s_axis_tdest, s_axis_tuser);
      beats_in++;
      if (s_axis_tuser[0]) begin
        command_edge = core_edges;
      end
      s_axis_tvalid = 1'b0;
    end else if (s_axis_tvalid) begin
      input_stall_edges++;
    end
    if (!s_axis_tvalid) begin
      next_beat();
    end
  endfunction

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  int          ready_mode [NUM_OUTPUTS];
  int          ready_percent;
  longint      ready_low_until;
  group_symbol open_symbol [NUM_OUTPUTS];
  int          open_beat [NUM_OUTPUTS];
  bit          held_valid [NUM_OUTPUTS];
  logic [127:0] held_data [NUM_OUTPUTS];
  logic        held_last [NUM_OUTPUTS];
  logic [7:0]  held_user [NUM_OUTPUTS];
  int          delivered;
  longint      output_beats;
  longint      last_beat_cycle;
  longint      ready_low_edges;

  // Beat spacing once the buffers are no longer written
  bit          spacing_on;
  bit          between_on;
  longint      spacing_from;
  longint      output_edges;
  longint      last_taken_edge [NUM_OUTPUTS];
  int          within_checked;
  int          between_checked [NUM_OUTPUTS];

  // Grant order of one beam served alone
  int          order_beam;
  int          order_last_group;
  int          order_checked;

  // Expected group symbols matched by content, and started ones per beam and group
  bit          match_content;
  int          last_number [NUM_BEAMS][NUM_GROUPS];
  int          started [NUM_BEAMS][NUM_GROUPS];

  function automatic string tag_text(int beam, int group, int number);
    return $sformatf("beam %0d group %0d symbol %0d", beam, group, number);
  endfunction

  // A beam is read by one lane at a time, so its first beats leave in grant
  // order. With every window of the beam written at each grant, round robin
  // from the last pair granted gives its groups in turn.
  function automatic void check_order(int n, int beam, int group, int number);
    if (group != (order_last_group + 1) % NUM_GROUPS) begin
      fail($sformatf("output %0d: %s started after group %0d, out of round-robin order", n,
                     tag_text(beam, group, number), order_last_group));
    end
    order_last_group = group;
    order_checked++;
  endfunction

  // With tready at 1 and no buffer write, a lane reads a sample every cycle,
  // so its output takes a beat at every clk_d4 edge of a group symbol
  function automatic void check_spacing(int n, group_symbol symbol, int beat);
    longint idle;

    if (spacing_on && cycle >= spacing_from && last_taken_edge[n] >= 0) begin
      idle = output_edges - last_taken_edge[n] - 1;
      if (beat > 0) begin
        if (idle != 0) begin
          fail($sformatf("output %0d: %0d idle clk_d4 edges before beat %0d of %s, with no buffer write", n, idle,
                         beat, tag_text(symbol.beam, symbol.group, symbol.number)));
        end
        within_checked++;
      end else if (between_on) begin
        if (idle != 0) begin
          fail($sformatf("output %0d: %0d idle clk_d4 edges between group symbols, before %s, with no buffer write",
                         n, idle, tag_text(symbol.beam, symbol.group, symbol.number)));
        end
        between_checked[n]++;
      end
    end
    last_taken_edge[n] = output_edges;
  endfunction

  // The model queues the group symbols of a beam and group by window start,
  // which need not be the order of their symbol starts. The lowest symbol
  // number whose first beat matches is taken, else the lowest number, so a
  // damaged window fails on the data of the group symbol that is due.
  function automatic group_symbol take_matching(int beam, int group, logic [127:0] data);
    symbol_queue queue;
    group_symbol symbol;
    int          pick;

    queue = model.expected[beam][group];
    pick = -1;
    for (int i = 0; i < queue.size(); i++) begin
      if (queue.entries[i].data[0] === data && (pick < 0 || queue.entries[i].number < queue.entries[pick].number)) begin
        pick = i;
      end
    end
    if (pick < 0) begin
      pick = 0;
      for (int i = 1; i < queue.size(); i++) begin
        if (queue.entries[i].number < queue.entries[pick].number) begin
          pick = i;
        end
      end
    end
    symbol = queue.entries[pick];
    queue.entries.delete(pick);
    return symbol;
  endfunction

  function automatic void check_start_order(int n, group_symbol symbol);
    if (symbol.number <= last_number[symbol.beam][symbol.group]) begin
      fail($sformatf("output %0d: %s started after symbol %0d of its beam and group, out of symbol-start order", n,
                     tag_text(symbol.beam, symbol.group, symbol.number), last_number[symbol.beam][symbol.group]));
    end
    last_number[symbol.beam][symbol.group] = symbol.number;
  endfunction

  function automatic void check_beat(int n, logic [127:0] data, logic last, logic [7:0] user);
    group_symbol symbol;
    int          beam;
    int          group;
    int          beat;

    output_beats++;
    last_beat_cycle = cycle;
    beam = int'(user[2:0]);
    group = int'(user[4:3]);

    // First beat
    if (open_symbol[n] == null) begin
      if (!user[7]) begin
        fail($sformatf("output %0d: beat with tag %h is not a first beat and no group symbol is open", n, user));
      end
      if (beam >= NUM_BEAMS || group >= NUM_GROUPS) begin
        fail($sformatf("output %0d: tag %h names no beam and group of the build", n, user));
      end
      if (model.expected[beam][group].size() == 0) begin
        fail($sformatf("output %0d: unexpected group symbol of beam %0d group %0d", n, beam, group));
      end
      if (match_content) begin
        open_symbol[n] = take_matching(beam, group, data);
        check_start_order(n, open_symbol[n]);
      end else begin
        open_symbol[n] = model.expected[beam][group].take();
      end
      open_beat[n] = 0;
      started[beam][group]++;
      if (beam == order_beam) begin
        check_order(n, beam, group, open_symbol[n].number);
      end
    end else if (user[7]) begin
      fail($sformatf("output %0d: first-beat flag at beat %0d of %s", n, open_beat[n],
                     tag_text(open_symbol[n].beam, open_symbol[n].group, open_symbol[n].number)));
    end

    // Tag, data, flags and tlast
    symbol = open_symbol[n];
    beat = open_beat[n];
    if (beam != symbol.beam || group != symbol.group) begin
      fail($sformatf("output %0d: tag changed to beam %0d group %0d at beat %0d of %s", n, beam, group, beat,
                     tag_text(symbol.beam, symbol.group, symbol.number)));
    end
    if (data !== symbol.data[beat]) begin
      for (int k = 0; k < 4; k++) begin
        if (data[32*k +: 32] !== symbol.data[beat][32*k +: 32]) begin
          fail($sformatf("output %0d: %s window sample %0d (index %0d) is %h, expected %h", n,
                         tag_text(beam, group, symbol.number), 4 * beat + k, 16'(symbol.start + 4 * beat + k),
                         data[32*k +: 32], symbol.data[beat][32*k +: 32]));
        end
      end
    end
    if (user[6:5] !== symbol.flags[beat]) begin
      fail($sformatf("output %0d: %s beat %0d has error flags %b, expected %b", n,
                     tag_text(beam, group, symbol.number), beat, user[6:5], symbol.flags[beat]));
    end
    if (last !== (beat == WINDOW_BEATS - 1)) begin
      fail($sformatf("output %0d: %s beat %0d has tlast %b", n, tag_text(beam, group, symbol.number), beat, last));
    end
    check_spacing(n, symbol, beat);

    open_beat[n]++;
    if (open_beat[n] == WINDOW_BEATS) begin
      open_symbol[n] = null;
      delivered++;
    end
  endfunction

  function automatic logic next_ready(int n);
    if (cycle < ready_low_until) begin
      return 1'b0;
    end
    case (ready_mode[n])
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return rng.chance(ready_percent);
      default:      return 1'b0;
    endcase
  endfunction

  // Work at a clk_d4 edge
  function automatic void output_edge();
    output_edges++;
    for (int n = 0; n < NUM_OUTPUTS; n++) begin

      // A beat that was not taken stays, unchanged
      if (held_valid[n]) begin
        if (pre_tvalid[n] !== 1'b1 || pre_tdata[n] !== held_data[n] || pre_tlast[n] !== held_last[n] ||
            pre_tuser[n] !== held_user[n]) begin
          fail($sformatf("output %0d dropped or changed a beat that was not taken", n));
        end
      end

      held_valid[n] = 1'b0;
      if (pre_tvalid[n] === 1'b1) begin
        if (m_tready[n]) begin
          check_beat(n, pre_tdata[n], pre_tlast[n], pre_tuser[n]);
        end else begin
          held_valid[n] = 1'b1;
          held_data[n] = pre_tdata[n];
          held_last[n] = pre_tlast[n];
          held_user[n] = pre_tuser[n];
        end
      end
      if (!m_tready[n]) begin
        ready_low_edges++;
      end
      m_tready[n] = next_ready(n);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Every clk_core cycle, at the falling edge
  // --------------------------------------------------------------------------

  bit   running;
  event step_done;

  function automatic void step();
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles, %0d group symbols delivered, %0d expected, %0d beats queued",
                     cycle, delivered, model.expected_count(), queued_beats()));
    end
    if (model.expected_count() == 0 && open_symbol[0] == null && open_symbol[1] == null &&
        open_symbol[2] == null && open_symbol[3] == null) begin
      last_beat_cycle = cycle;
    end else if (cycle - last_beat_cycle > IDLE_LIMIT) begin
      fail($sformatf("no output beat for %0d cycles, %0d group symbols delivered, %0d expected", IDLE_LIMIT,
                     delivered, model.expected_count()));
    end
    if (d2_edge) begin
      input_edge();
    end
    if (d4_edge) begin
      output_edge();
    end
  endfunction

  always @(negedge clk_core) begin
    if (running) begin
      step();
      -> step_done;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(step_done);
  endtask

  task automatic wait_drained();
    while (queued_beats() > 0 || packet_open || s_axis_tvalid || model.expected_count() > 0 ||
           open_symbol[0] != null || open_symbol[1] != null || open_symbol[2] != null || open_symbol[3] != null) begin
      @(step_done);
    end
  endtask

  // --------------------------------------------------------------------------
  // Start-up in functional mode
  // --------------------------------------------------------------------------

  // Sync pulse while every reset is asserted, then the release
  task automatic startup();
    longint released;

    running = 1'b1;
    wait_cycles(8);
    sync_in = 1'b1;
    @(step_done);
    sync_in = 1'b0;
    wait_cycles(40);
    if (s_axis_tready !== 1'b0) begin
      fail("s_axis_tready is not 0 while every reset is asserted");
    end
    rst_core_n = 1'b1;
    rst_d2_n = 1'b1;
    rst_d4_n = 1'b1;
    released = cycle;
    while (s_axis_tready !== 1'b1) begin
      if (cycle - released > RISE_LIMIT) begin
        fail($sformatf("s_axis_tready did not rise within %0d clk_core cycles of the release", RISE_LIMIT));
      end
      @(step_done);
    end
    $display("engine out of reset at cycle %0d", cycle);
  endtask

  task automatic finish_test(int symbols);
    wait_drained();

    // Nothing more may come out
    wait_cycles(QUIET_CYCLES);
    if (delivered != symbols) begin
      fail($sformatf("%0d group symbols delivered, expected %0d", delivered, symbols));
    end
    $display("%0d beats in, %0d group symbols out, %0d output beats, %0d cycles", beats_in, delivered, output_beats,
             cycle);
    $display("%0d input edges waiting, %0d output edges not ready", input_stall_edges, ready_low_edges);
    $display("BENCH PASS");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Test: dense symbol starts
  // --------------------------------------------------------------------------

  int plan_offset [NUM_BEAMS][NUM_GROUPS];

  function automatic void push_plan(int beam);
    for (int g = 0; g < NUM_GROUPS; g++) begin
      push_context(beam, g, 1'b1, plan_offset[beam][g], rng.range(-FREQ_50KHZ, FREQ_50KHZ), int'(rng.word() >> 8));
    end
  endfunction

  // A slot start and four more starts 100 samples apart, none of whose
  // windows is written before the last. Four starts are kept and use every
  // record of the beam, so the tail wraps onto the oldest one while it is
  // still live. The fifth is dropped, then the windows are completed.
  function automatic void push_dense(int beam);
    int last_offset;
    int window_end;
    int written;

    push_samples(beam, CP_BEATS);
    push_start(beam, 1'b1);
    for (int s = 1; s < DENSE_STARTS; s++) begin
      push_samples(beam, GAP_BEATS);
      push_start(beam, 1'b0);
    end

    last_offset = 0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (plan_offset[beam][g] > last_offset) begin
        last_offset = plan_offset[beam][g];
      end
    end
    window_end = (KEPT_STARTS - 1) * 4 * (GAP_BEATS + 1) + last_offset + WINDOW_LEN;
    written = (DENSE_STARTS - 1) * 4 * (GAP_BEATS + 1) + 4;
    push_samples(beam, (window_end - written + 3) / 4 + TAIL_BEATS);
  endfunction

  // Starts on a set with no group enabled take records that are freed at
  // once, which moves the tail by one each
  function automatic void push_idle_slot(int beam, int starts);
    push_samples(beam, CP_BEATS);
    push_start(beam, 1'b1);
    for (int s = 1; s < starts; s++) begin
      push_samples(beam, GAP_BEATS);
      push_start(beam, 1'b0);
    end
    push_samples(beam, GAP_BEATS);
  endfunction

  task automatic check_dropped(int expected);
    if (model.dropped_starts != expected) begin
      fail($sformatf("%0d symbol starts dropped, expected %0d", model.dropped_starts, expected));
    end
  endtask

  task automatic test_records();
    int shift;

    watchdog_cycles = 200000;
    startup();

    // Round 1: the tail wraps onto record 0 of every beam, under a long output stall
    for (int b = 0; b < NUM_BEAMS; b++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        plan_offset[b][g] = (97 * b + 211 * g) % 640;
      end
      push_plan(b);
      push_dense(b);
    end
    ready_low_until = cycle + STALL_CYCLES;
    ready_percent = 80;
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      ready_mode[n] = READY_RANDOM;
    end
    wait_drained();
    check_dropped(NUM_BEAMS);
    $display("round 1: %0d group symbols, %0d starts dropped, tail wrapped onto record 0", delivered,
             model.dropped_starts);

    // Round 2: one to three starts on the idle set move the tail to record 1, 2 or 3
    ready_percent = 60;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      shift = 1 + b % 3;
      push_idle_slot(b, shift);
      for (int g = 0; g < NUM_GROUPS; g++) begin
        plan_offset[b][g] = rng.range(0, 700);
      end
      push_plan(b);
      push_dense(b);
    end
    wait_drained();
    check_dropped(2 * NUM_BEAMS);
    $display("round 2: %0d group symbols, %0d starts dropped, tail wrapped onto records 1 to 3", delivered,
             model.dropped_starts);

    finish_test(2 * NUM_BEAMS * KEPT_STARTS * NUM_GROUPS);
  endtask

  // --------------------------------------------------------------------------
  // Test: grant order of every beam served alone
  // --------------------------------------------------------------------------

  // Group 0 is written first, so it takes the first grant whatever pair was
  // granted last. The writer then runs up to the guard, and every later
  // window is written before its turn.
  task automatic test_order();
    watchdog_cycles = 200000;
    ready_percent = 80;
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      ready_mode[n] = READY_RANDOM;
    end
    startup();

    for (int b = 0; b < NUM_BEAMS; b++) begin
      order_beam = b;
      order_last_group = NUM_GROUPS - 1;
      order_checked = 0;
      plan_offset[b][0] = 0;
      plan_offset[b][1] = 300;
      plan_offset[b][2] = 400;
      push_plan(b);
      for (int s = 0; s < ORDER_SYMBOLS; s++) begin
        push_samples(b, CP_BEATS);
        push_start(b, s == 0);
        push_samples(b, WINDOW_BEATS - 1);
      end
      push_samples(b, ORDER_TAIL);
      wait_drained();
      if (order_checked != ORDER_SYMBOLS * NUM_GROUPS) begin
        fail($sformatf("%0d group symbols of beam %0d checked for grant order, expected %0d", order_checked, b,
                       ORDER_SYMBOLS * NUM_GROUPS));
      end
      $display("%0d group symbols of beam %0d granted in round-robin order", order_checked, b);
    end
    order_beam = -1;
    finish_test(NUM_BEAMS * ORDER_SYMBOLS * NUM_GROUPS);
  endtask

  // --------------------------------------------------------------------------
  // Test: beat spacing with no buffer write
  // --------------------------------------------------------------------------

  // One symbol of every beam with all groups enabled, so that nearly every
  // group symbol is waiting when the input goes idle. The check starts once
  // the write queues have drained and the lanes have refilled.
  task automatic test_spacing();
    int between_total;

    watchdog_cycles = 60000;
    startup();

    for (int b = 0; b < NUM_BEAMS; b++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        plan_offset[b][g] = 4 * g;
      end
      push_plan(b);
      push_samples(b, CP_BEATS);
      push_start(b, 1'b1);
      push_samples(b, WINDOW_BEATS + TAIL_BEATS);
    end

    // Four lanes, each with a current and a next group symbol on beams that
    // no other lane reads, need eight beams. With fewer a lane can wait for
    // a beam to be free between group symbols.
    between_on = NUM_BEAMS == 8;
    if (!between_on) begin
      $display("spacing between group symbols is checked only at eight beams, %0d here", NUM_BEAMS);
    end

    while (queued_beats() > 0 || packet_open || s_axis_tvalid) begin
      @(step_done);
    end
    spacing_from = cycle + SETTLE_CYCLES;
    spacing_on = 1'b1;
    wait_drained();

    // Enough beats checked
    if (within_checked < NUM_OUTPUTS * (WINDOW_BEATS - 1)) begin
      fail($sformatf("%0d beats checked for spacing within group symbols, expected at least %0d", within_checked,
                     NUM_OUTPUTS * (WINDOW_BEATS - 1)));
    end
    $display("%0d beats within group symbols on consecutive clk_d4 edges", within_checked);
    if (between_on) begin
      between_total = 0;
      for (int n = 0; n < NUM_OUTPUTS; n++) begin
        if (between_checked[n] == 0) begin
          fail($sformatf("output %0d: no group symbol followed another once the input was idle", n));
        end
        between_total += between_checked[n];
      end
      $display("%0d group symbols started on the clk_d4 edge after the previous one ended", between_total);
    end
    finish_test(NUM_BEAMS * NUM_GROUPS);
  endtask

  // --------------------------------------------------------------------------
  // Test: scan capture, every clock from scan_clk
  // --------------------------------------------------------------------------

  longint       scan_edges;
  longint       scan_sync_edge;
  logic [511:0] pt_sampled;
  logic [511:0] pt_previous;
  bit           pt_check_on;
  bit           tvalid_check_on;
  event         scan_done;

  always @(posedge scan_clk) begin
    if (!core_clock_on) begin
      scan_edges++;
      if (scan_sync_edge < 0 && sync_in === 1'b1) begin
        scan_sync_edge = scan_edges;
      end
    end
  end

  // Two clk_d2 stages from pin to pin, which are scan_clk edges here
  always @(negedge scan_clk) begin
    if (!core_clock_on) begin
      pt_previous = pt_sampled;
      pt_sampled = pt_in;
      if (pt_check_on && pt_out !== pt_previous) begin
        fail($sformatf("pt_out is %h, expected the pt_in of the scan_clk edge before %h", pt_out, pt_previous));
      end
      if (tvalid_check_on && (m_tvalid[0] !== 1'b0 || m_tvalid[1] !== 1'b0 || m_tvalid[2] !== 1'b0 ||
                              m_tvalid[3] !== 1'b0)) begin
        fail("an output became valid with no input");
      end
      for (int k = 0; k < 16; k++) begin
        pt_in[32*k +: 32] = rng.word();
      end
      scan_in = 16'(rng.word());
      cycle = scan_edges;
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog after %0d scan_clk cycles", cycle));
      end
      -> scan_done;
    end
  end

  task automatic scan_wait(int count);
    repeat (count) @(scan_done);
  endtask

  // In capture clk_d2 edges are every scan_clk edge, and the release of the
  // clk_d2 reset synchronizer must still fall in an even core phase, which
  // the assertion d2_state_stable checks. The release is therefore placed
  // after an even edge counted from E0.
  task automatic scan_even_edge();
    @(scan_done);
    while ((scan_edges - scan_sync_edge) % 2 != 0) begin
      @(scan_done);
    end
  endtask

  // s_axis_tready rises after the release and stays up while nothing is sent
  task automatic scan_expect_rise(string name);
    longint released;
    released = scan_edges;
    while (s_axis_tready !== 1'b1) begin
      if (scan_edges - released > SCAN_RISE) begin
        fail($sformatf("s_axis_tready did not rise within %0d scan_clk cycles of the release of %s", SCAN_RISE,
                       name));
      end
      @(scan_done);
    end
    $display("s_axis_tready rose %0d scan_clk cycles after the release of %s", scan_edges - released, name);
    repeat (SCAN_STEADY) begin
      @(scan_done);
      if (s_axis_tready !== 1'b1) begin
        fail($sformatf("s_axis_tready fell again after the release of %s", name));
      end
    end
  endtask

  // One reset input or all three, asserted while the engine runs
  task automatic scan_reset(bit core, bit d2, bit d4, string name);
    scan_even_edge();
    rst_core_n = !core;
    rst_d2_n = !d2;
    rst_d4_n = !d4;
    for (int t = 1; t <= SCAN_HOLD; t++) begin
      @(scan_done);
      if (t >= SCAN_FALL && s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready is %b %0d scan_clk cycles into a reset of %s", s_axis_tready, t, name));
      end
    end
    scan_even_edge();
    rst_core_n = 1'b1;
    rst_d2_n = 1'b1;
    rst_d4_n = 1'b1;
    scan_expect_rise(name);
  endtask

  task automatic test_scan();
    watchdog_cycles = 2000;
    core_clock_on = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b0;

    // Sync pulse on scan_clk, then every reset held from time 0 is released
    scan_wait(4);
    sync_in = 1'b1;
    @(scan_done);
    sync_in = 1'b0;
    scan_wait(SCAN_HOLD);
    pt_check_on = 1'b1;
    tvalid_check_on = 1'b1;
    if (s_axis_tready !== 1'b0) begin
      fail("s_axis_tready is not 0 while every reset is asserted");
    end
    scan_even_edge();
    rst_core_n = 1'b1;
    rst_d2_n = 1'b1;
    rst_d4_n = 1'b1;
    scan_expect_rise("all three resets at start-up");

    // Each reset alone, then all three
    scan_reset(1'b1, 1'b0, 1'b0, "rst_core_n");
    scan_reset(1'b0, 1'b1, 1'b0, "rst_d2_n");
    scan_reset(1'b0, 1'b0, 1'b1, "rst_d4_n");
    scan_reset(1'b1, 1'b1, 1'b1, "all three resets");

    $display("%0d scan_clk cycles in capture with clk_core stopped", scan_edges);
    $display("BENCH PASS");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Test: lane pipeline reset with beats in flight
  // --------------------------------------------------------------------------

  // One symbol of every beam with all groups enabled, which keeps every lane reading
  function automatic void push_busy_round();
    for (int b = 0; b < NUM_BEAMS; b++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        plan_offset[b][g] = 4 * g;
      end
      push_plan(b);
      push_samples(b, CP_BEATS);
      push_start(b, 1'b1);
      push_samples(b, WINDOW_BEATS + TAIL_BEATS);
    end
  endfunction

  // The reset ends every packet, window and group symbol
  function automatic void drop_traffic();
    for (int b = 0; b < NUM_BEAMS; b++) begin
      items[b] = new();
    end
    packet_open = 1'b0;
    s_axis_tvalid = 1'b0;
    model.reset();
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      open_symbol[n] = null;
      held_valid[n] = 1'b0;
    end
    for (int b = 0; b < NUM_BEAMS; b++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        last_number[b][g] = -1;
      end
    end
  endfunction

  // rst_core_n falls while every lane has beats in its pipeline. After the
  // release the model expects nothing, so any output beat fails.
  task automatic reset_busy_lanes();
    longint waited;
    longint released;

    // A random delay first, since each round's traffic is alike
    wait_cycles(rng.range(0, 400));
    waited = 0;
    while (pce_lane_probe_pkg::busy_mask != (1 << NUM_OUTPUTS) - 1) begin
      waited++;
      if (waited > BUSY_LIMIT) begin
        fail($sformatf("the lanes were not all reading at once within %0d cycles (mask %b)", BUSY_LIMIT,
                       4'(pce_lane_probe_pkg::busy_mask)));
      end
      @(step_done);
    end
    rst_core_n = 1'b0;
    wait_cycles(RESET_HOLD);
    if (s_axis_tready !== 1'b0) begin
      fail("s_axis_tready is not 0 in a reset of rst_core_n");
    end
    drop_traffic();
    rst_core_n = 1'b1;
    released = cycle;
    while (s_axis_tready !== 1'b1) begin
      if (cycle - released > RISE_LIMIT) begin
        fail($sformatf("s_axis_tready did not rise within %0d clk_core cycles of the release", RISE_LIMIT));
      end
      @(step_done);
    end
    wait_cycles(QUIET_CYCLES);
  endtask

  task automatic test_pipeline();
    longint start_count [NUM_OUTPUTS];
    bit     reached [NUM_OUTPUTS];
    int     rounds;
    int     delivered_before;
    bit     all_reached;

    watchdog_cycles = 150000;
    startup();

    // Counted after time 0, once every probe's initial block has run
    if (pce_lane_probe_pkg::lanes_bound != NUM_OUTPUTS) begin
      fail($sformatf("%0d lane probes bound, expected %0d", pce_lane_probe_pkg::lanes_bound, NUM_OUTPUTS));
    end

    // Resets at start-up do not count, since in two states they may begin from a full pipeline
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      start_count[n] = pce_lane_probe_pkg::resets_in_flight[n];
      reached[n] = 1'b0;
    end

    // Until every lane has met a reset with beats in flight
    all_reached = 1'b0;
    rounds = 0;
    while (!all_reached) begin
      if (rounds == RESET_ROUNDS) begin
        fail($sformatf("not every lane met a reset with beats in flight in %0d rounds", RESET_ROUNDS));
      end
      rounds++;
      push_busy_round();
      reset_busy_lanes();
      all_reached = 1'b1;
      for (int n = 0; n < NUM_OUTPUTS; n++) begin
        reached[n] |= pce_lane_probe_pkg::resets_in_flight[n] > start_count[n];
        all_reached &= reached[n];
      end
      $display("round %0d: reset at cycle %0d, lanes with beats in flight so far %b%b%b%b", rounds, cycle,
               reached[3], reached[2], reached[1], reached[0]);
    end

    // A full round after the last reset
    delivered_before = delivered;
    push_busy_round();
    wait_drained();
    wait_cycles(QUIET_CYCLES);
    if (delivered - delivered_before != NUM_BEAMS * NUM_GROUPS) begin
      fail($sformatf("%0d group symbols delivered after the last reset, expected %0d", delivered - delivered_before,
                     NUM_BEAMS * NUM_GROUPS));
    end
    $display("every lane met a reset with beats in flight in %0d rounds, then %0d group symbols, %0d cycles",
             rounds, delivered - delivered_before, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Delivery checks of the context, live start, guard and restart tests
  // --------------------------------------------------------------------------

  function automatic bit input_idle();
    return queued_beats() == 0 && !packet_open && !s_axis_tvalid;
  endfunction

  function automatic bit all_delivered();
    return model.expected_count() == 0 && open_symbol[0] == null && open_symbol[1] == null &&
           open_symbol[2] == null && open_symbol[3] == null;
  endfunction

  function automatic string missing_text();
    group_symbol symbol;
    string       text;
    int          count;

    count = 0;
    text = "";
    for (int b = 0; b < NUM_BEAMS; b++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        for (int i = 0; i < model.expected[b][g].size(); i++) begin
          symbol = model.expected[b][g].entries[i];
          count++;
          if (count <= 4) begin
            text = {text, $sformatf(", %s (window from index %0d)", tag_text(b, g, symbol.number),
                                    16'(symbol.start))};
          end
        end
      end
    end
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      if (open_symbol[n] != null) begin
        text = {text, $sformatf(", output %0d stopped after beat %0d of %s", n, open_beat[n],
                                tag_text(open_symbol[n].beam, open_symbol[n].group, open_symbol[n].number))};
      end
    end
    return $sformatf("%0d group symbols not delivered %0d cycles after the last output beat%s", count,
                     MISSING_LIMIT, text);
  endfunction

  // A group symbol that never comes fails by name once the input is idle
  task automatic wait_delivered();
    while (!input_idle() || !all_delivered()) begin
      if (input_idle() && cycle - last_beat_cycle > MISSING_LIMIT) begin
        fail(missing_text());
      end
      @(step_done);
    end
  endtask

  task automatic wait_started(int beam, int group, int count);
    while (started[beam][group] < count) begin
      if (input_idle() && cycle - last_beat_cycle > MISSING_LIMIT) begin
        fail($sformatf("beam %0d group %0d has %0d of %0d group symbols started, and %s", beam, group,
                       started[beam][group], count, missing_text()));
      end
      @(step_done);
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: context taken when the window is complete
  // --------------------------------------------------------------------------

  // Start S binds three groups at offset 0, and the slot start at S+1,096
  // makes their set the shadow again. Groups 1 and 2 wait for the buffer
  // while group 0 is read.
  function automatic void push_complete_windows(int beam);
    for (int g = 0; g < NUM_GROUPS; g++) begin
      push_context(beam, g, 1'b1, STEP_OFFSET[0], STEP_FREQ[0], STEP_PHASE[0]);
    end
    push_samples(beam, CP_BEATS);
    push_start(beam, 1'b1);
    for (int g = 0; g < NUM_GROUPS; g++) begin
      push_context(beam, g, 1'b0, 0, 0, 0);
    end
    push_samples(beam, SYMBOL_BEATS - 1);
    push_start(beam, 1'b1);
  endfunction

  // Groups 1 and 2 are rewritten while they wait, well after their windows
  // were complete. late_enable selects a disable or a move to LATE_OFFSET
  // with LATE_FREQ and LATE_PHASE.
  task automatic context_late_write(int beam, bit late_enable);
    push_complete_windows(beam);

    // Late writes once group 0 is out
    wait_started(beam, 0, 1);
    for (int g = 1; g < NUM_GROUPS; g++) begin
      push_context(beam, g, late_enable, LATE_OFFSET, LATE_FREQ, LATE_PHASE);
    end

    // To S+2,899
    push_samples(beam, 450);
    wait_delivered();
    $display("beam %0d: groups 1 and 2 %s after their windows were complete, %0d group symbols so far", beam,
             late_enable ? "moved and retuned" : "disabled", delivered);
  endtask

  task automatic test_context_complete();
    watchdog_cycles = 60000;
    match_content = 1'b1;
    startup();
    context_late_write(0, 1'b0);
    context_late_write(NUM_BEAMS - 1, 1'b1);
    finish_test(2 * NUM_GROUPS);
  endtask

  // --------------------------------------------------------------------------
  // Test: rewrites of a set whose windows are complete
  // --------------------------------------------------------------------------

  task automatic wait_input_idle();
    while (!input_idle()) begin
      @(step_done);
    end
  endtask

  function automatic void push_step(int beam, int group, int step, bit enable);
    push_context(beam, group, enable, STEP_OFFSET[step], STEP_FREQ[step], STEP_PHASE[step]);
  endfunction

  // Waits until the input has taken the writes. The model holds a group
  // symbol from the completion of its window to its first output beat, and
  // no group of a beam is granted before the group ahead of it has been
  // read, so an entry here means that the group symbol was still waiting.
  task automatic check_waiting(int beam, int group, string when, int count = 1);
    wait_input_idle();
    if (model.expected[beam][group].size() != count) begin
      fail($sformatf("beam %0d group %0d has %0d decided group symbols waiting %s, expected %0d", beam, group,
                     model.expected[beam][group].size(), when, count));
    end
  endtask

  // Groups 1 and 2 of start S wait with step 0 while group 0 is read, and
  // take three writes each. With released at 0 every write comes while both
  // wait. With released at 1 the first comes while both wait, the second
  // after group 1 is out, and the third after group 2 is out too. Slot
  // start T = S+2,192 then binds the rewritten set, with a symbol start at
  // T+1,096, and their group symbols take the last write of each group.
  task automatic context_rewrite(int beam, bit released);
    push_complete_windows(beam);
    wait_started(beam, 0, 1);

    // First writes, both groups waiting
    push_step(beam, 1, 1, 1'b1);
    push_step(beam, 2, 1, 1'b0);
    check_waiting(beam, 1, "after its first rewrite");
    check_waiting(beam, 2, "after its first rewrite");

    // Second and third writes
    if (!released) begin
      push_step(beam, 1, 2, 1'b1);
      push_step(beam, 2, 2, 1'b1);
      push_step(beam, 1, 3, 1'b0);
      push_step(beam, 2, 3, 1'b1);
      check_waiting(beam, 1, "after its last rewrite");
      check_waiting(beam, 2, "after its last rewrite");
    end else begin
      wait_started(beam, 1, 1);
      push_step(beam, 1, 2, 1'b1);
      push_step(beam, 2, 2, 1'b1);
      check_waiting(beam, 2, "after its second rewrite");
      wait_started(beam, 2, 1);
      push_step(beam, 1, 3, 1'b1);
      push_step(beam, 2, 3, 1'b1);
    end

    // Two starts on the rewritten set
    push_samples(beam, SYMBOL_BEATS - 1);
    push_start(beam, 1'b1);
    push_samples(beam, SYMBOL_BEATS - 1);
    push_start(beam, 1'b0);
    push_samples(beam, (STEP_OFFSET[3] + WINDOW_LEN) / 4 + TAIL_BEATS);

    wait_delivered();
    $display("beam %0d: groups 1 and 2 rewritten three times %s, %0d group symbols so far", beam,
             released ? "across their grants" : "while waiting", delivered);
  endtask

  task automatic test_context_rewrite();
    watchdog_cycles = 100000;
    match_content = 1'b1;
    startup();
    context_rewrite(0, 1'b0);
    context_rewrite(NUM_BEAMS - 1, 1'b1);

    // Seven group symbols of beam 0 and nine of the last beam
    finish_test(16);
  endtask

  // --------------------------------------------------------------------------
  // Test: context writes before the window is complete
  // --------------------------------------------------------------------------

  // Samples that the window of start_index at the smaller offset still
  // needs, once the input has taken the writes
  task automatic check_margin(int beam, int start_index, int offset_before, int offset_after, string what);
    longint left;

    wait_input_idle();
    left = longint'(start_index + (offset_before < offset_after ? offset_before : offset_after) + WINDOW_LEN) -
           model.sample_count[beam];
    if (left < EARLY_MARGIN) begin
      fail($sformatf("beam %0d: %s taken %0d samples before the window's last sample, the test needs %0d", beam,
                     what, left, EARLY_MARGIN));
    end
  endtask

  // Start S binds groups at offsets 400, 460 and 512, and slot start
  // S+100 makes their set the shadow. The writes that follow at S+104 move
  // group 0 to 600 and then to 100, group 1 to 500, and disable group 2,
  // each with a new frequency word and phase. The input then stops at
  // S+1,140, past the window of group 0. Once group 0 is out, a write to it
  // must change nothing, and one to group 1 that moves it to 512 must apply.
  task automatic context_early(int beam);
    int start_index;
    int freq [2];
    int phase [2];

    start_index = 4 * CP_BEATS;
    if (model.sample_count[beam] != 0) begin
      fail($sformatf("beam %0d has taken samples before its early-write run", beam));
    end

    push_context(beam, 0, 1'b1, 400, FREQ_50KHZ, int'(rng.word() >> 8));
    push_context(beam, 1, 1'b1, 460, -FREQ_50KHZ, int'(rng.word() >> 8));
    push_context(beam, 2, 1'b1, 512, FREQ_50KHZ / 3, int'(rng.word() >> 8));
    push_samples(beam, CP_BEATS);
    push_start(beam, 1'b1);
    for (int g = 0; g < NUM_GROUPS; g++) begin
      push_context(beam, g, 1'b0, 0, 0, 0);
    end
    push_samples(beam, EARLY_BEATS);
    push_start(beam, 1'b1);

    // Writes well before every window is complete
    for (int i = 0; i < 2; i++) begin
      freq[i] = rng.range(-2 * FREQ_50KHZ, 2 * FREQ_50KHZ);
      phase[i] = int'(rng.word() >> 8);
    end
    push_context(beam, 0, 1'b1, 600, freq[0], phase[0]);
    push_context(beam, 0, 1'b1, 100, freq[1], phase[1]);
    push_context(beam, 1, 1'b1, 500, 3 * FREQ_50KHZ, int'(rng.word() >> 8));
    push_context(beam, 2, 1'b0, 512, 0, 0);
    check_margin(beam, start_index, 100, 600, "group 0 writes");
    check_margin(beam, start_index, 460, 500, "group 1 write");
    check_margin(beam, start_index, 512, 512, "group 2 disable");

    // To S+1,140, then a late write to group 0 and an early one to group 1
    push_samples(beam, (start_index + 1140 - model.sample_count[beam]) / 4);
    wait_started(beam, 0, 1);
    push_context(beam, 0, 1'b1, 0, -3 * FREQ_50KHZ, 0);
    push_context(beam, 1, 1'b1, 512, -2 * FREQ_50KHZ, int'(rng.word() >> 8));
    check_margin(beam, start_index, 500, 512, "second group 1 write");
    if (model.expected[beam][1].size() != 0 || started[beam][1] != 0) begin
      fail($sformatf("beam %0d group 1 was decided before its second write", beam));
    end

    push_samples(beam, (start_index + 512 + WINDOW_LEN - model.sample_count[beam]) / 4 + TAIL_BEATS);
    wait_delivered();
    $display("beam %0d: groups rewritten before their windows were complete, %0d group symbols so far", beam,
             delivered);
  endtask

  task automatic test_context_early();
    watchdog_cycles = 60000;
    match_content = 1'b1;
    startup();
    context_early(0);
    context_early(NUM_BEAMS - 1);
    finish_test(4);
  endtask

  // --------------------------------------------------------------------------
  // Test: context writes behind two waiting group symbols
  // --------------------------------------------------------------------------

  // Group 1 offsets at the start, in W1 and in W2
  localparam int RACE_OFFSET [3] = '{0, 36, 68};

  // Group 1 phases lie a third of a turn apart and the frequency words within
  // 50 kHz, so two candidates with one offset differ in the angle of every
  // sample of their first beat
  localparam int RACE_THIRD      = 24'h555555;

  // Stream in samples past S
  localparam int RACE_GAP_BEATS  = 24;
  localparam int RACE_SHUT_AT    = 1088;
  localparam int RACE_FILL_TO    = 1216;

  // Cycles after the reset
  localparam int RACE_RELEASE    = 1600;

  // W2 delays in cycles after the output release. With W1 taken before the
  // release, a W2 sent at release + 1,006 or 1,007 is captured in the cycle
  // before the lane of S reads its context.
  localparam int RACE_FIRST      = 986;
  localparam int RACE_LAST       = 1026;

  int race_symbols;

  // Every point starts from a reset released in the same divider phase, so
  // that only the arrival of W2 moves from one point to the next
  task automatic race_reset();
    longint released;

    rst_core_n = 1'b0;
    wait_cycles(RESET_HOLD);
    drop_traffic();
    for (int b = 0; b < NUM_BEAMS; b++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        started[b][g] = 0;
      end
    end
    while ((core_edges - sync_edge) % 4 != 0) begin
      @(step_done);
    end
    rst_core_n = 1'b1;
    released = cycle;
    while (s_axis_tready !== 1'b1) begin
      if (cycle - released > RISE_LIMIT) begin
        fail($sformatf("s_axis_tready did not rise within %0d clk_core cycles of the release", RISE_LIMIT));
      end
      @(step_done);
    end
  endtask

  // The model builds the later group symbol as if its window were decided
  // with the given context of group 1, and it is returned
  function automatic group_symbol race_expect(int beam, candidate_t later, bit enable, int offset, int freq,
                                              int phase);
    group_symbol known [$];
    group_symbol added;
    bit          saved_enable;
    logic [9:0]  saved_offset;
    logic [23:0] saved_freq;
    logic [23:0] saved_phase;
    int          set;

    set = later.set ? 1 : 0;
    saved_enable = model.context_enable[beam][set][1];
    saved_offset = model.context_offset[beam][set][1];
    saved_freq = model.context_freq[beam][set][1];
    saved_phase = model.context_phase[beam][set][1];

    model.context_enable[beam][set][1] = enable;
    model.context_offset[beam][set][1] = 10'(offset);
    model.context_freq[beam][set][1] = 24'(freq);
    model.context_phase[beam][set][1] = 24'(phase);
    known = model.expected[beam][1].entries;
    if (enable) begin
      model.make_group_symbol(beam, later);
    end

    model.context_enable[beam][set][1] = saved_enable;
    model.context_offset[beam][set][1] = saved_offset;
    model.context_freq[beam][set][1] = saved_freq;
    model.context_phase[beam][set][1] = saved_phase;

    added = null;
    foreach (model.expected[beam][1].entries[i]) begin
      if (!race_holds(known, model.expected[beam][1].entries[i])) begin
        added = model.expected[beam][1].entries[i];
      end
    end
    return added;
  endfunction

  function automatic bit race_holds(group_symbol entries [$], group_symbol symbol);
    foreach (entries[i]) begin
      if (entries[i] == symbol) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void race_drop(group_symbol symbol);
    symbol_queue queue;
    queue = model.expected[symbol.beam][symbol.group];
    foreach (queue.entries[i]) begin
      if (queue.entries[i] == symbol) begin
        queue.entries.delete(i);
        return;
      end
    end
  endfunction

  // Start S binds groups 0 and 1 of set A at offset 0, start S+100 binds
  // group 1 too, and slot start S+200 makes set A the shadow. With the
  // outputs stalled the lane of group 0 keeps the beam, so group 1 of S
  // waits with its window complete and that of S+100 completes behind it.
  // W1 then moves and retunes group 1, and W2 moves or disables it again.
  // Both windows were complete before W1, so both group symbols keep the
  // context from before W1, whole, and both are delivered, whenever the
  // input takes W1 and W2.
  task automatic context_race_point(int beam, int delay, bit second_enable);
    longint      base;
    int          freq [3];
    int          phase [3];
    int          delivered_before;
    string       source [3];
    string       point;
    group_symbol later_symbol;
    group_symbol mixed [3][3];
    candidate_t  later;

    source[0] = "the context before W1";
    source[1] = "W1";
    source[2] = "W2";
    point = $sformatf("W2 %s group 1 at release + %0d", second_enable ? "moving" : "disabling", delay);

    race_reset();
    base = cycle;
    delivered_before = delivered;
    ready_low_until = base + RACE_RELEASE;
    phase[0] = int'(rng.word() >> 8);
    for (int i = 0; i < 3; i++) begin
      freq[i] = rng.range(-FREQ_50KHZ, FREQ_50KHZ);
      phase[i] = int'(24'(phase[0] + i * RACE_THIRD));
    end

    // Starts S, S+100 and slot start S+200
    push_context(beam, 0, 1'b1, 0, rng.range(-FREQ_50KHZ, FREQ_50KHZ), int'(rng.word() >> 8));
    push_context(beam, 1, 1'b1, RACE_OFFSET[0], freq[0], phase[0]);
    push_samples(beam, CP_BEATS);
    push_start(beam, 1'b1);
    push_samples(beam, RACE_GAP_BEATS);
    push_start(beam, 1'b0);
    push_samples(beam, RACE_GAP_BEATS);
    push_start(beam, 1'b1);

    // Group 0 disabled between its windows of S and S+100
    push_samples(beam, RACE_SHUT_AT / 4 - 2 * RACE_GAP_BEATS - 3);
    push_context(beam, 0, 1'b0, 0, 0, 0);
    push_samples(beam, (RACE_FILL_TO - RACE_SHUT_AT) / 4);

    // W1 comes 23 beats after the last sample of the window of S+100, more
    // than a write queue holds, so that sample is in the buffer by then
    push_context(beam, 1, 1'b1, RACE_OFFSET[1], freq[1], phase[1]);

    // Symbols are numbered from the reset, so S+100 is symbol 1
    while (model.sample_count[beam] < 4 * CP_BEATS + RACE_FILL_TO) begin
      @(step_done);
    end
    later_symbol = null;
    foreach (model.expected[beam][1].entries[i]) begin
      if (model.expected[beam][1].entries[i].number == 1) begin
        later_symbol = model.expected[beam][1].entries[i];
      end
    end
    if (later_symbol == null) begin
      fail($sformatf("beam %0d: group 1 of S+100 is not waiting in the model ahead of W1", beam));
    end

    // Every other mix of offset, frequency word and phase of S+100 is
    // expected too, so that it fails by name
    later.start = later_symbol.start - longint'(later_symbol.offset);
    later.distance = later_symbol.distance - 16'(later_symbol.offset);
    later.set = !model.active_set[beam];
    later.group = 1;
    later.number = later_symbol.number;
    for (int o = 0; o < 3; o++) begin
      for (int f = 0; f < 3; f++) begin
        mixed[o][f] = null;
        if (o != 0 || f != 0) begin
          mixed[o][f] = race_expect(beam, later, 1'b1, RACE_OFFSET[o], freq[f], phase[f]);
        end
      end
    end

    // W2
    while (cycle < base + RACE_RELEASE + delay) begin
      @(step_done);
    end
    push_context(beam, 1, second_enable, RACE_OFFSET[2], freq[2], phase[2]);

    // S out, then S+100
    while (started[beam][1] < 2) begin
      if (input_idle() && cycle - last_beat_cycle > MISSING_LIMIT) begin
        fail($sformatf("beam %0d: group 1 of %s made no group symbol (%s), and %s", beam,
                       started[beam][1] == 0 ? "S" : "S+100", point, missing_text()));
      end
      @(step_done);
    end

    // The candidate taken is the one that left the queue
    for (int o = 0; o < 3; o++) begin
      for (int f = 0; f < 3; f++) begin
        if (mixed[o][f] != null && !race_holds(model.expected[beam][1].entries, mixed[o][f])) begin
          if (o == f) begin
            fail($sformatf("beam %0d: group 1 of S+100 took %s whole, though its window was complete before W1 (%s)",
                           beam, source[o], point));
          end
          fail($sformatf({"beam %0d: group 1 of S+100 took the offset of %s with the frequency word and phase of %s ",
                          "(%s)"}, beam, source[o], source[f], point));
        end
      end
    end
    for (int o = 0; o < 3; o++) begin
      for (int f = 0; f < 3; f++) begin
        if (mixed[o][f] != null) begin
          race_drop(mixed[o][f]);
        end
      end
    end

    wait_delivered();
    wait_cycles(QUIET_CYCLES);
    race_symbols += 3;
    if (delivered - delivered_before != 3) begin
      fail($sformatf("beam %0d: %0d group symbols delivered, expected 3", beam, delivered - delivered_before));
    end
  endtask

  // W2 sweeps the read of the context of S, moving and disabling group 1 in
  // turn. Consecutive delays reach the same clk_d2 beat, so every capture
  // cycle is met by both kinds.
  task automatic context_race(int beam);
    bit moving;

    for (int delay = RACE_FIRST; delay <= RACE_LAST; delay++) begin
      moving = (delay - RACE_FIRST) % 2 == 0;
      $display("beam %0d: W2 %s group 1 at release + %0d", beam, moving ? "moving" : "disabling", delay);
      context_race_point(beam, delay, moving);
    end
    $display("beam %0d: group 1 of S+100 kept the context from before W1 with W2 at release + %0d to %0d", beam,
             RACE_FIRST, RACE_LAST);
  endtask

  task automatic test_context_race();
    watchdog_cycles = 1000000;
    match_content = 1'b1;
    race_symbols = 0;
    startup();
    context_race(0);
    context_race(NUM_BEAMS - 1);
    finish_test(race_symbols);
  endtask

  // --------------------------------------------------------------------------
  // Test: context write behind two complete windows of one group
  // --------------------------------------------------------------------------

  // Beat counts and cycles
  localparam int NEWER_TO_C       = 272;
  localparam int NEWER_PAST_C     = 5;
  localparam int NEWER_TO_RELEASE = 20;
  localparam int NEWER_TAIL       = 550;
  localparam int NEWER_QUIET      = 200;
  localparam int NEWER_STALL      = 2000;

  int newer_symbols;

  // Every output is stalled. Slot start A binds set X, with group 0 at
  // offset 8 and group 1 at offset 0, and symbol start A+4 (B) binds X as
  // well. With both_sets, B is instead a slot start onto set Y, whose group
  // 0 was enabled at offset 8. Slot start C at A+1,096 makes the set of B
  // the shadow again. By A+1,119 group 1 of A holds the beam on one output,
  // and group 0 of A and B waits with both windows complete. A write then
  // retunes or disables group 0 of the set of B. Neither group symbol may
  // take it, and both are delivered with the context from before it.
  task automatic context_newer(int beam, bit both_sets, bit retune);
    int          x_set;
    int          written_set;
    int          first_number;
    int          delivered_before;
    int          symbols;
    int          holding;
    int          freq [3];
    int          phase [3];
    string       action;
    string       sets;
    group_symbol decided [$];
    group_symbol stale [$];

    wait_input_idle();
    x_set = model.active_set[beam] ? 0 : 1;
    written_set = both_sets ? 1 - x_set : x_set;
    first_number = model.symbol_count[beam];
    delivered_before = delivered;
    action = retune ? "retuned" : "disabled";
    sets = both_sets ? "starts on both sets" : "starts on one set";

    // Group 0 words of X, of Y and of the late write, which is half a turn
    // off the word that it replaces
    for (int i = 0; i < 3; i++) begin
      freq[i] = rng.range(-2 * FREQ_50KHZ, 2 * FREQ_50KHZ);
    end
    phase[0] = int'(rng.word() >> 8);
    phase[1] = int'(rng.word() >> 8);
    phase[2] = int'(24'(phase[both_sets ? 1 : 0]) ^ 24'h800000);

    // Set X and slot start A
    push_context(beam, 0, 1'b1, 8, freq[0], phase[0]);
    push_context(beam, 1, 1'b1, 0, rng.range(-FREQ_50KHZ, FREQ_50KHZ), int'(rng.word() >> 8));
    push_context(beam, 2, 1'b0, 0, 0, 0);
    push_samples(beam, CP_BEATS);
    push_start(beam, 1'b1);

    // B, with set Y written ahead of it when B binds Y, else cleared after it
    if (both_sets) begin
      push_context(beam, 0, 1'b1, 8, freq[1], phase[1]);
      push_context(beam, 1, 1'b0, 0, 0, 0);
      push_context(beam, 2, 1'b0, 0, 0, 0);
      push_start(beam, 1'b1);
    end else begin
      push_start(beam, 1'b0);
      for (int g = 0; g < NUM_GROUPS; g++) begin
        push_context(beam, g, 1'b0, 0, 0, 0);
      end
    end

    // To A+1,095, slot start C, to A+1,119
    push_samples(beam, NEWER_TO_C);
    push_start(beam, 1'b1);
    push_samples(beam, NEWER_PAST_C);
    wait_input_idle();
    wait_cycles(NEWER_QUIET);

    // Group 1 of A on one output, and nothing of group 0 out yet
    holding = 0;
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      if (m_tvalid[n] === 1'b1) begin
        if (m_tuser[n][2:0] != 3'(beam) || m_tuser[n][4:3] != 2'd1 || !m_tuser[n][7]) begin
          fail($sformatf("beam %0d: output %0d holds a beat with tag %h while group 1 of A should hold the beam", beam,
                         n, m_tuser[n]));
        end
        holding++;
      end
    end
    if (holding != 1) begin
      fail($sformatf("beam %0d: %0d outputs hold a beat of group 1 of A, expected 1", beam, holding));
    end
    check_waiting(beam, 0, "before the late write", 2);

    // Copies with the late frequency word and phase of the group 0 symbols
    // bound to the written set, left beside the expected ones
    decided = model.expected[beam][0].entries;
    foreach (decided[i]) begin
      if (!both_sets || decided[i].number == first_number + 1) begin
        stale.push_back(model_twin(decided[i], written_set, freq[2], phase[2]));
      end else begin
        stale.push_back(null);
      end
    end

    // Late write and samples to A+1,199. The release is timed from the push,
    // since the input may hold the write until the waiting group symbols
    // have been granted.
    push_context(beam, 0, retune, 8, freq[2], phase[2]);
    push_samples(beam, NEWER_TO_RELEASE);
    wait_cycles(NEWER_STALL);
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      ready_mode[n] = READY_ALWAYS;
    end

    // To A+3,399
    push_samples(beam, NEWER_TAIL);

    // Group 0 of A, then of B, out with the context from before the write
    foreach (decided[i]) begin
      while (race_holds(model.expected[beam][0].entries, decided[i]) &&
             (stale[i] == null || race_holds(model.expected[beam][0].entries, stale[i]))) begin
        if (input_idle() && cycle - last_beat_cycle > MISSING_LIMIT) begin
          fail($sformatf({"beam %0d: group 0 of %s made no group symbol, though its window was complete before a ",
                          "write %s it (%s)"}, beam, decided[i].number == first_number ? "A" : "B", action, sets));
        end
        @(step_done);
      end
      if (stale[i] != null) begin
        if (!race_holds(model.expected[beam][0].entries, stale[i])) begin
          fail($sformatf("beam %0d: group 0 of %s took the frequency word and phase of a later write (%s, %s)",
                         beam, decided[i].number == first_number ? "A" : "B", action, sets));
        end
        race_drop(stale[i]);
      end
    end

    // Every group symbol of A, B and C
    wait_delivered();
    symbols = both_sets ? 5 : 4;
    if (delivered - delivered_before != symbols) begin
      fail($sformatf("beam %0d: %0d group symbols delivered (%s, %s), expected %0d", beam,
                     delivered - delivered_before, action, sets, symbols));
    end
    newer_symbols += symbols;
    $display("beam %0d: group 0 %s after both windows were complete, %s, %0d group symbols so far", beam, action,
             sets, delivered);
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      ready_mode[n] = READY_LOW;
    end
  endtask

  task automatic test_context_newer();
    watchdog_cycles = 80000;
    match_content = 1'b1;
    newer_symbols = 0;
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      ready_mode[n] = READY_LOW;
      m_tready[n] = 1'b0;
    end
    startup();
    context_newer(0, 1'b0, 1'b1);
    context_newer(0, 1'b1, 1'b0);
    context_newer(NUM_BEAMS - 1, 1'b1, 1'b1);
    context_newer(NUM_BEAMS - 1, 1'b0, 1'b0);
    finish_test(newer_symbols);
  endtask

  // --------------------------------------------------------------------------
  // Test: live symbol starts
  // --------------------------------------------------------------------------

  // Start A keeps group 0 pending on offset 1,023, and start A+4 has only
  // group 2 at offset 0, which is out before the next starts. The three
  // starts at A+1,212, A+1,228 and A+1,244 then find one to three live ones.
  task automatic test_live_starts();
    watchdog_cycles = 60000;
    match_content = 1'b1;
    startup();

    push_context(0, 0, 1'b1, 1023, FREQ_50KHZ, int'(rng.word() >> 8));
    push_context(0, 1, 1'b0, 0, 0, 0);
    push_context(0, 2, 1'b0, 0, 0, 0);
    push_samples(0, CP_BEATS);
    push_start(0, 1'b1);

    push_context(0, 0, 1'b0, 0, 0, 0);
    push_context(0, 1, 1'b0, 0, 0, 0);
    push_context(0, 2, 1'b1, 0, -FREQ_50KHZ, int'(rng.word() >> 8));
    push_start(0, 1'b1);

    // To A+1,199, then start A+4 ends
    push_samples(0, 298);
    wait_started(0, 2, 1);

    // Three starts 16 samples apart, then to A+3,399
    for (int s = 0; s < 3; s++) begin
      push_samples(0, 3);
      push_start(0, 1'b0);
    end
    push_samples(0, 538);

    wait_delivered();
    check_dropped(0);
    finish_test(5);
  endtask

  // Start B keeps group 0 pending on offset 1,023. A slot start onto a set
  // with no group enabled, a slot start back and two symbol starts follow,
  // SLOT_GAP beats apart. The last finds three live starts.
  task automatic test_live_starts_slots();
    watchdog_cycles = 60000;
    match_content = 1'b1;
    startup();

    push_context(0, 0, 1'b1, 1023, FREQ_50KHZ, int'(rng.word() >> 8));
    push_context(0, 1, 1'b0, 0, 0, 0);
    push_context(0, 2, 1'b0, 0, 0, 0);
    push_samples(0, CP_BEATS);
    push_start(0, 1'b1);

    // Set with no group enabled
    for (int g = 0; g < NUM_GROUPS; g++) begin
      push_context(0, g, 1'b0, 0, 0, 0);
    end
    push_samples(0, SLOT_GAP - 1);
    push_start(0, 1'b1);

    // Back to the first set, then two symbol starts
    push_samples(0, SLOT_GAP - 1);
    push_start(0, 1'b1);
    for (int s = 0; s < 2; s++) begin
      push_samples(0, SLOT_GAP - 1);
      push_start(0, 1'b0);
    end

    // To B+3,399
    push_samples(0, 549);

    wait_delivered();
    check_dropped(0);
    finish_test(4);
  endtask

  // --------------------------------------------------------------------------
  // Test: guard of a newer window
  // --------------------------------------------------------------------------

  // Start A+4 has group 0 at offset 12, so its window begins before the
  // windows of start A (group 0 at 612, group 1 at 196). Every output is
  // stalled until the input has been held for HELD_CYCLES. Until then the
  // group symbols of A wait, and only the record term of the beam guards the
  // window of A+4, since its group 0 tracker still holds the window of A.
  task automatic guard_newer(int beam);
    int     held;
    longint start_index;

    push_context(beam, 0, 1'b1, 612, FREQ_50KHZ, int'(rng.word() >> 8));
    push_context(beam, 1, 1'b1, 196, -FREQ_50KHZ, int'(rng.word() >> 8));
    push_context(beam, 2, 1'b0, 0, 0, 0);
    push_samples(beam, CP_BEATS);
    start_index = model.sample_count[beam] + 4 * CP_BEATS;
    push_start(beam, 1'b1);

    push_context(beam, 0, 1'b1, 12, FREQ_50KHZ / 2, int'(rng.word() >> 8));
    push_context(beam, 1, 1'b0, 0, 0, 0);
    push_context(beam, 2, 1'b0, 0, 0, 0);
    push_start(beam, 1'b1);

    // To A+3,015, as fast as the input takes it
    push_samples(beam, 752);

    held = 0;
    while (held < HELD_CYCLES) begin
      if (input_idle()) begin
        fail($sformatf("beam %0d: the input went idle before the guard held it for %0d cycles", beam, HELD_CYCLES));
      end
      @(step_done);
      if (s_axis_tvalid && s_axis_tready === 1'b0) begin
        held++;
      end else begin
        held = 0;
      end
    end
    $display("beam %0d: input held for %0d cycles at sample %0d (A+%0d), outputs ready from now", beam, held,
             model.sample_count[beam], model.sample_count[beam] - start_index);
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      ready_mode[n] = READY_ALWAYS;
    end

    wait_delivered();
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      ready_mode[n] = READY_LOW;
    end
  endtask

  // Each beam has its own record term, so every beam runs the case in turn
  task automatic test_guard_newer();
    watchdog_cycles = 12000 * NUM_BEAMS;
    match_content = 1'b1;
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      ready_mode[n] = READY_LOW;
      m_tready[n] = 1'b0;
    end
    startup();
    for (int b = 0; b < NUM_BEAMS; b++) begin
      guard_newer(b);
    end
    finish_test(3 * NUM_BEAMS);
  endtask

  // Start A has group 0 at offset 1,023 and start A+4 at offset 0, every
  // output ready. The window of A+4 waits for that of A, which ends 2,043
  // samples after it.
  task automatic guard_newer_ready(int beam);
    push_context(beam, 0, 1'b1, 1023, FREQ_50KHZ, int'(rng.word() >> 8));
    push_context(beam, 1, 1'b0, 0, 0, 0);
    push_context(beam, 2, 1'b0, 0, 0, 0);
    push_samples(beam, CP_BEATS);
    push_start(beam, 1'b1);

    push_context(beam, 0, 1'b1, 0, -FREQ_50KHZ, int'(rng.word() >> 8));
    push_context(beam, 1, 1'b0, 0, 0, 0);
    push_context(beam, 2, 1'b0, 0, 0, 0);
    push_start(beam, 1'b1);

    // To A+3,399
    push_samples(beam, 848);

    wait_delivered();
    $display("beam %0d: both group symbols out at cycle %0d", beam, cycle);
  endtask

  task automatic test_guard_newer_ready();
    watchdog_cycles = 8000 * NUM_BEAMS;
    match_content = 1'b1;
    startup();
    for (int b = 0; b < NUM_BEAMS; b++) begin
      guard_newer_ready(b);
    end
    finish_test(2 * NUM_BEAMS);
  endtask

  // --------------------------------------------------------------------------
  // Test: guard of a complete window after its context is rewritten
  // --------------------------------------------------------------------------

  // Stream in beats past the slot start that makes the set the shadow
  localparam int GUARD_WRITE_BEATS = 32;
  localparam int GUARD_FILL_BEATS  = 600;

  // Start S has groups 0 and 1 at offset 0, and slot start S+1,096 makes
  // their set the shadow. Every output is stalled, so the lane of group 0
  // keeps the beam and group 1 waits with its window complete. Only its
  // tracker then guards the window from S on, since the lane has read past
  // S. A write at S+1,224 disables group 1, or moves it to offset 1,023,
  // and the input runs until the guard has held it for HELD_CYCLES.
  task automatic context_guard(int beam, bit raise_offset);
    int     held;
    int     waiting;
    longint start_index;

    push_context(beam, 0, 1'b1, 0, rng.range(-FREQ_50KHZ, FREQ_50KHZ), int'(rng.word() >> 8));
    push_context(beam, 1, 1'b1, 0, rng.range(-FREQ_50KHZ, FREQ_50KHZ), int'(rng.word() >> 8));
    push_context(beam, 2, 1'b0, 0, 0, 0);
    push_samples(beam, CP_BEATS);
    start_index = model.sample_count[beam] + 4 * CP_BEATS;
    push_start(beam, 1'b1);
    push_samples(beam, SYMBOL_BEATS - 1);
    push_start(beam, 1'b1);
    push_samples(beam, GUARD_WRITE_BEATS - 1);
    wait_input_idle();
    check_waiting(beam, 0, "before the rewrite");
    check_waiting(beam, 1, "before the rewrite");

    // Rewrite of the waiting group, then samples as fast as the input takes them
    if (raise_offset) begin
      push_context(beam, 1, 1'b1, 1023, rng.range(-2 * FREQ_50KHZ, 2 * FREQ_50KHZ), int'(rng.word() >> 8));
    end else begin
      push_context(beam, 1, 1'b0, 0, 0, 0);
    end
    push_samples(beam, GUARD_FILL_BEATS);

    held = 0;
    while (held < HELD_CYCLES) begin
      if (input_idle()) begin
        fail($sformatf("beam %0d: the input was not held for %0d cycles after group 1 was %s", beam, HELD_CYCLES,
                       raise_offset ? "moved" : "disabled"));
      end
      @(step_done);
      if (s_axis_tvalid && s_axis_tready === 1'b0) begin
        held++;
      end else begin
        held = 0;
      end
    end

    // Group 0 stalled on one output, and nothing of group 1 out yet
    waiting = 0;
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      if (m_tvalid[n] === 1'b1) begin
        if (m_tuser[n][2:0] != 3'(beam) || m_tuser[n][4:3] != 2'd0 || !m_tuser[n][7]) begin
          fail($sformatf("beam %0d: output %0d holds a beat with tag %h while group 0 should hold the beam", beam, n,
                         m_tuser[n]));
        end
        waiting++;
      end
    end
    if (waiting != 1) begin
      fail($sformatf("beam %0d: %0d outputs hold a beat of group 0, expected 1", beam, waiting));
    end
    $display("beam %0d: input held for %0d cycles at sample %0d (S+%0d), group 1 %s, outputs ready from now", beam,
             held, model.sample_count[beam], model.sample_count[beam] - start_index,
             raise_offset ? "moved to offset 1023" : "disabled");
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      ready_mode[n] = READY_ALWAYS;
    end

    wait_delivered();
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      ready_mode[n] = READY_LOW;
    end
  endtask

  task automatic test_context_guard();
    watchdog_cycles = 100000;
    match_content = 1'b1;
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      ready_mode[n] = READY_LOW;
      m_tready[n] = 1'b0;
    end
    startup();
    context_guard(0, 1'b0);
    context_guard(NUM_BEAMS - 1, 1'b1);
    finish_test(4);
  endtask

  // --------------------------------------------------------------------------
  // Test: divider restart during a reset
  // --------------------------------------------------------------------------

  // One symbol with every group enabled
  function automatic void push_symbol(int beam);
    int last_offset;

    last_offset = 0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      plan_offset[beam][g] = rng.range(0, 512);
      if (plan_offset[beam][g] > last_offset) begin
        last_offset = plan_offset[beam][g];
      end
    end
    push_plan(beam);
    push_samples(beam, CP_BEATS);
    push_start(beam, 1'b1);
    push_samples(beam, (last_offset + WINDOW_LEN) / 4 + TAIL_BEATS);
  endfunction

  function automatic void push_two_beams();
    int first;

    first = rng.range(0, NUM_BEAMS - 1);
    push_symbol(first);
    push_symbol((first + rng.range(1, NUM_BEAMS - 1)) % NUM_BEAMS);
  endfunction

  // The reset falls late cycles before the edge E0 that samples the sync
  // pulse, placed so that E0 leaves the divider count at count and the
  // restart moves the phase. The bench counts its divided clock edges from
  // the new E0.
  task automatic restart_in_reset(bit core, bit d2, bit d4, int count, int late, string name);
    longint pulse_edge;
    longint released;
    int     delivered_before;

    // Traffic that the reset cuts
    push_two_beams();
    wait_cycles(rng.range(200, 3000));
    while ((core_edges + late + 1 - sync_edge) % 4 != count) begin
      @(step_done);
    end
    pulse_edge = core_edges + late + 1;
    $display("%s asserted at cycle %0d, sync pulse at edge %0d, %0d cycles later, divider count %0d", name, cycle,
             pulse_edge, late, count);
    rst_core_n = !core;
    rst_d2_n = !d2;
    rst_d4_n = !d4;

    wait_cycles(late);
    sync_in = 1'b1;
    sync_edge = -1;
    @(step_done);
    sync_in = 1'b0;
    if (sync_edge != pulse_edge) begin
      fail($sformatf("sync pulse sampled at edge %0d, expected %0d", sync_edge, pulse_edge));
    end

    // Both divided clocks low after E3 and high after E4
    wait_cycles(3);
    if (pce_clocks_probe_pkg::d2_level !== 1'b0 || pce_clocks_probe_pkg::d4_level !== 1'b0) begin
      fail($sformatf("clk_d2 %b and clk_d4 %b after E3 of a restart in a reset of %s", pce_clocks_probe_pkg::d2_level,
                     pce_clocks_probe_pkg::d4_level, name));
    end
    @(step_done);
    if (pce_clocks_probe_pkg::d2_level !== 1'b1 || pce_clocks_probe_pkg::d4_level !== 1'b1) begin
      fail($sformatf("clk_d2 %b and clk_d4 %b after E4 of a restart in a reset of %s", pce_clocks_probe_pkg::d2_level,
                     pce_clocks_probe_pkg::d4_level, name));
    end

    // Release RESET_HOLD cycles after the pulse
    wait_cycles(RESET_HOLD - 5);
    if (s_axis_tready !== 1'b0) begin
      fail($sformatf("s_axis_tready is not 0 in a reset of %s", name));
    end
    drop_traffic();
    rst_core_n = 1'b1;
    rst_d2_n = 1'b1;
    rst_d4_n = 1'b1;
    released = cycle;
    while (s_axis_tready !== 1'b1) begin
      if (cycle - released > RISE_LIMIT) begin
        fail($sformatf("s_axis_tready did not rise within %0d clk_core cycles of the release of %s", RISE_LIMIT,
                       name));
      end
      @(step_done);
    end

    // Traffic after the release, checked in full
    delivered_before = delivered;
    push_two_beams();
    wait_delivered();
    wait_cycles(QUIET_CYCLES);
    if (delivered - delivered_before != 2 * NUM_GROUPS) begin
      fail($sformatf("%0d group symbols delivered after the release of %s, expected %0d",
                     delivered - delivered_before, name, 2 * NUM_GROUPS));
    end
  endtask

  // The input of the context_newer test with every output ready. Group 1
  // of A is read while group 0 of A and of A+4 waits with both windows
  // complete, so a write to group 0 is held until group 0 of A is granted.
  // rst_core_n falls during the hold, at the end of a cycle of the given
  // parity, and write_busy must still clear only in an even cycle.
  task automatic reset_held_write(int parity);
    longint released;

    push_context(0, 0, 1'b1, 8, FREQ_50KHZ, int'(rng.word() >> 8));
    push_context(0, 1, 1'b1, 0, -FREQ_50KHZ, int'(rng.word() >> 8));
    push_context(0, 2, 1'b0, 0, 0, 0);
    push_samples(0, CP_BEATS);
    push_start(0, 1'b1);
    push_start(0, 1'b0);
    for (int g = 0; g < NUM_GROUPS; g++) begin
      push_context(0, g, 1'b0, 0, 0, 0);
    end

    // Slot start C at A+1,096, to A+1,119, then the write
    push_samples(0, NEWER_TO_C);
    push_start(0, 1'b1);
    push_samples(0, NEWER_PAST_C);
    wait_input_idle();
    push_context(0, 0, 1'b1, 8, -FREQ_50KHZ, int'(rng.word() >> 8));
    wait_cycles(RESET_HOLD);

    while ((core_edges - sync_edge) % 2 != parity) begin
      @(step_done);
    end
    if (pce_context_probe_pkg::busy_level !== 1'b1) begin
      fail($sformatf("write_busy is %b when rst_core_n falls, so no context write is held",
                     pce_context_probe_pkg::busy_level));
    end
    rst_core_n = 1'b0;
    wait_cycles(RESET_HOLD);
    drop_traffic();
    rst_core_n = 1'b1;
    released = cycle;
    while (s_axis_tready !== 1'b1) begin
      if (cycle - released > RISE_LIMIT) begin
        fail($sformatf("s_axis_tready did not rise within %0d clk_core cycles of the release", RISE_LIMIT));
      end
      @(step_done);
    end
    wait_cycles(QUIET_CYCLES);
    $display("rst_core_n fell with a context write held, edge parity %0d, cycle %0d", parity, cycle);
  endtask

  // Every reset input alone and all three, every phase-moving count and
  // every delay from the reset to the pulse
  task automatic test_restart_reset();
    int rounds;

    watchdog_cycles = 1000000;
    match_content = 1'b1;
    startup();

    // Counted after time 0, once the probe's initial block has run
    if (pce_clocks_probe_pkg::clocks_bound != 1) begin
      fail($sformatf("divided clock probe not bound, %0d bound in pce_clocks, expected 1",
                     pce_clocks_probe_pkg::clocks_bound));
    end
    if (pce_context_probe_pkg::contexts_bound != 1 || !pce_context_probe_pkg::busy_known) begin
      fail($sformatf("write busy probe not bound to a write_busy of pce_context, %0d bound, level %s",
                     pce_context_probe_pkg::contexts_bound,
                     pce_context_probe_pkg::busy_known ? "seen" : "never known"));
    end

    rounds = 0;
    for (int count = 1; count <= 3; count++) begin
      for (int late = SYNC_LATE_MIN; late <= SYNC_LATE_MAX; late++) begin
        restart_in_reset(1'b1, 1'b0, 1'b0, count, late, "rst_core_n");
        restart_in_reset(1'b0, 1'b1, 1'b0, count, late, "rst_d2_n");
        restart_in_reset(1'b0, 1'b0, 1'b1, count, late, "rst_d4_n");
        restart_in_reset(1'b1, 1'b1, 1'b1, count, late, "all three resets");
        rounds += 4;
      end
      $display("restarts from divider count %0d in every reset, %0d rounds, %0d group symbols, cycle %0d", count,
               rounds, delivered, cycle);
    end
    reset_held_write(0);
    reset_held_write(1);
    $display("BENCH PASS");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Test: context write during a restart in traffic
  // --------------------------------------------------------------------------

  // Pulse delays after the edge that takes the command, and the samples of
  // each beam that follow the command across the restart
  localparam int RESTART_DELAYS = 6;
  localparam int RESTART_SETTLE = 40;
  localparam int RESTART_FILL   = 8;

  int restart_symbols;
  int restart_captures [1:4];

  // The model builds a decided group symbol again with another frequency
  // word and phase, and another offset if one is given, and the copy is
  // left in the queue beside it
  function automatic group_symbol model_twin(group_symbol symbol, int set, int freq, int phase, int offset = -1);
    group_symbol known [$];
    group_symbol added;
    candidate_t  entry;
    logic [23:0] saved_freq;
    logic [23:0] saved_phase;
    logic [9:0]  saved_offset;

    entry.start = symbol.start - longint'(symbol.offset);
    entry.distance = symbol.distance - 16'(symbol.offset);
    entry.set = set == 1;
    entry.group = symbol.group;
    entry.number = symbol.number;

    saved_freq = model.context_freq[symbol.beam][set][symbol.group];
    saved_phase = model.context_phase[symbol.beam][set][symbol.group];
    saved_offset = model.context_offset[symbol.beam][set][symbol.group];
    model.context_freq[symbol.beam][set][symbol.group] = 24'(freq);
    model.context_phase[symbol.beam][set][symbol.group] = 24'(phase);
    model.context_offset[symbol.beam][set][symbol.group] = offset < 0 ? symbol.offset : 10'(offset);
    known = model.expected[symbol.beam][symbol.group].entries;
    model.make_group_symbol(symbol.beam, entry);
    model.context_freq[symbol.beam][set][symbol.group] = saved_freq;
    model.context_phase[symbol.beam][set][symbol.group] = saved_phase;
    model.context_offset[symbol.beam][set][symbol.group] = saved_offset;

    added = null;
    foreach (model.expected[symbol.beam][symbol.group].entries[i]) begin
      if (!race_holds(known, model.expected[symbol.beam][symbol.group].entries[i])) begin
        added = model.expected[symbol.beam][symbol.group].entries[i];
      end
    end
    return added;
  endfunction

  // The shadow set's group takes a first write, then a second one (new
  // offset, frequency word and phase) that the input takes at edge A, with
  // A in the chosen divider phase. The sync pulse comes at A + delay. With
  // A in phase 0 the command is held from A+2 to A+4, and a pulse at A+1,
  // A+2 or A+3 holds phase 3 so that it is captured two, three or four
  // times. A slot start then makes the set active, and both group symbols
  // of it and of a symbol start 1,096 samples later must carry the second
  // write.
  task automatic restart_point(int beam, int filler, int group, int accept_phase, int delay);
    int          set;
    int          offset;
    int          freq [2];
    int          phase [2];
    int          count;
    int          captures;
    int          started_before;
    longint      push_edge;
    longint      accept_edge;
    group_symbol known [$];
    group_symbol decided [$];
    group_symbol stale [$];
    group_symbol symbol;

    wait_input_idle();
    set = model.active_set[beam] ? 0 : 1;
    offset = rng.range(0, 512);
    for (int i = 0; i < 2; i++) begin
      freq[i] = rng.range(-2 * FREQ_50KHZ, 2 * FREQ_50KHZ);
    end
    phase[0] = int'(rng.word() >> 8);
    phase[1] = int'(24'(phase[0]) ^ 24'h800000);

    // First write, the other groups off
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (g != group) begin
        push_context(beam, g, 1'b0, 0, 0, 0);
      end
    end
    push_context(beam, group, 1'b1, rng.range(0, 512), freq[0], phase[0]);
    wait_input_idle();
    wait_cycles(RESTART_SETTLE);

    // Second write alone on the input, taken at edge A
    while (restart_edge >= 0 || (core_edges - sync_edge) % 4 != (accept_phase + 1) % 4) begin
      @(step_done);
    end
    if (s_axis_tready !== 1'b1) begin
      fail($sformatf("beam %0d: s_axis_tready is 0 before the command of a restart point", beam));
    end
    push_edge = core_edges;
    push_context(beam, group, 1'b1, offset, freq[1], phase[1]);
    push_samples(beam, RESTART_FILL);
    push_start(beam, 1'b1);
    push_samples(beam, SYMBOL_BEATS - 1);
    push_start(beam, 1'b0);
    push_samples(beam, (offset + WINDOW_LEN) / 4 + TAIL_BEATS);
    while (command_edge <= push_edge) begin
      @(step_done);
    end
    accept_edge = command_edge;
    if (accept_edge != push_edge + 3) begin
      fail($sformatf("beam %0d: command taken at edge %0d, expected %0d", beam, accept_edge, push_edge + 3));
    end
    push_samples(filler, RESTART_FILL);

    // Sync pulse at A + delay
    count = int'((accept_edge + delay - sync_edge) % 4);
    captures = accept_phase == 0 && delay <= 3 ? delay + 1 : 1;
    repeat (delay - 1) begin
      @(step_done);
    end
    sync_in = 1'b1;
    @(step_done);
    sync_in = 1'b0;
    if (count != 0 && restart_edge != accept_edge + delay) begin
      fail($sformatf("beam %0d: restart at edge %0d, expected %0d", beam, restart_edge, accept_edge + delay));
    end
    restart_captures[captures]++;
    $display("beam %0d group %0d: command taken in phase %0d, pulse %0d edges later from divider count %0d, %0d %s",
             beam, group, accept_phase, delay, count, captures, captures == 1 ? "capture" : "captures");

    // Each decided group symbol gets a copy with the first write's frequency
    // word and phase, before its first beat can leave
    known = model.expected[beam][group].entries;
    started_before = started[beam][group];
    while (decided.size() < 2) begin
      foreach (model.expected[beam][group].entries[i]) begin
        symbol = model.expected[beam][group].entries[i];
        if (!race_holds(known, symbol) && !race_holds(decided, symbol) && !race_holds(stale, symbol)) begin
          decided.push_back(symbol);
          stale.push_back(model_twin(symbol, set, freq[0], phase[0]));
        end
      end
      if (input_idle() && decided.size() < 2) begin
        fail($sformatf("beam %0d group %0d: %0d group symbols decided after the restart point, expected 2", beam,
                       group, decided.size()));
      end
      @(step_done);
    end

    // The copies that are left behind are dropped
    wait_started(beam, group, started_before + 2);
    foreach (stale[i]) begin
      if (!race_holds(model.expected[beam][group].entries, stale[i])) begin
        fail($sformatf({"beam %0d group %0d: symbol %0d took the frequency word and phase of the write before the ",
                        "one held by the restart (%0d captures)"}, beam, group, stale[i].number, captures));
      end
      race_drop(stale[i]);
    end
    restart_symbols += 2;
  endtask

  // Both acceptance phases, every pulse delay, and the groups in turn
  task automatic restart_context(int beam, int filler);
    int point;

    point = 0;
    for (int accept_phase = 0; accept_phase < 4; accept_phase += 2) begin
      for (int delay = 1; delay <= RESTART_DELAYS; delay++) begin
        restart_point(beam, filler, (beam + point) % NUM_GROUPS, accept_phase, delay);
        point++;
      end
    end
  endtask

  task automatic test_restart_context();
    watchdog_cycles = 400000;
    match_content = 1'b1;
    restart_symbols = 0;
    for (int c = 1; c <= 4; c++) begin
      restart_captures[c] = 0;
    end
    startup();
    restart_context(0, NUM_BEAMS - 1);
    restart_context(NUM_BEAMS - 1, 0);

    // Counted from the edges of each point, since no port shows a capture
    for (int c = 2; c <= 4; c++) begin
      if (restart_captures[c] == 0) begin
        fail($sformatf("no restart point held the command for %0d captures", c));
      end
    end
    $display("restart points with 1, 2, 3 and 4 captures: %0d, %0d, %0d, %0d", restart_captures[1],
             restart_captures[2], restart_captures[3], restart_captures[4]);
    finish_test(restart_symbols);
  endtask

  // --------------------------------------------------------------------------
  // Test: window completed right behind a held enable
  // --------------------------------------------------------------------------

  // Beats, samples past S and cycles
  localparam int SKIP_GAP_BEATS  = 24;
  localparam int SKIP_TAIL_BEATS = 40;
  localparam int SKIP_WRITE_AT   = 1524;
  localparam int SKIP_HELD       = 200;
  localparam int SKIP_HELD_MIN   = 100;
  localparam int SKIP_STALL      = 10000;

  // Offsets of group 0 of set X. The window of S+100 then ends at sample
  // offset - 400 behind the enable. The held samples are written one a
  // cycle once the enable goes, so the range puts that sample in each of
  // the first eight buffer writes after it.
  localparam int SKIP_FIRST      = 401;
  localparam int SKIP_LAST       = 408;

  int skip_symbols;

  // Slot start S binds set Y, with group 0 at offset 400 and group 1 at 0.
  // Slot start S+100 binds set X, with group 0 at the swept offset, and
  // slot start S+200 makes X the shadow, where group 0 is then disabled.
  // Every output is stalled, so group 1 of S holds the beam and group 0 of
  // S waits for a lane with its window complete. A write at S+1,524
  // enables group 0 of X again, and it waits for that grant with the
  // beam's samples behind it, which holds s_axis_tready low. The window of
  // S+100 is not complete before the enable, so its group symbol must be
  // made with the enable's word.
  task automatic context_skip_point(int beam, int offset);
    longint      window_end;
    int          x_set;
    int          freq [2];
    int          phase [2];
    int          delivered_before;
    int          stall_run;
    int          longest_stall;
    string       point;
    group_symbol enabled_symbol;
    group_symbol stale;

    point = $sformatf("offset %0d, window completed by sample %0d behind the enable", offset, offset - 400);
    race_reset();
    x_set = model.active_set[beam] ? 1 : 0;
    delivered_before = delivered;
    ready_low_until = cycle + SKIP_STALL;

    // Words of group 0 of X before and in the enable, half a turn apart
    for (int i = 0; i < 2; i++) begin
      freq[i] = rng.range(-2 * FREQ_50KHZ, 2 * FREQ_50KHZ);
    end
    phase[0] = int'(rng.word() >> 8);
    phase[1] = int'(24'(phase[0]) ^ 24'h800000);

    // Slot start S onto Y
    push_context(beam, 0, 1'b1, 400, rng.range(-FREQ_50KHZ, FREQ_50KHZ), int'(rng.word() >> 8));
    push_context(beam, 1, 1'b1, 0, rng.range(-FREQ_50KHZ, FREQ_50KHZ), int'(rng.word() >> 8));
    push_samples(beam, CP_BEATS);
    push_start(beam, 1'b1);
    window_end = 4 * CP_BEATS + 4 * (SKIP_GAP_BEATS + 1) + offset + WINDOW_LEN;

    // Slot starts S+100 onto X and S+200 back to Y, then group 0 of X off
    push_context(beam, 0, 1'b1, offset, rng.range(-FREQ_50KHZ, FREQ_50KHZ), int'(rng.word() >> 8));
    push_samples(beam, SKIP_GAP_BEATS);
    push_start(beam, 1'b1);
    push_samples(beam, SKIP_GAP_BEATS);
    push_start(beam, 1'b1);
    push_context(beam, 0, 1'b0, offset, freq[0], phase[0]);

    // To S+1,524
    push_samples(beam, (SKIP_WRITE_AT - 8 * (SKIP_GAP_BEATS + 1) - 4) / 4);
    wait_input_idle();
    wait_cycles(SETTLE_CYCLES);
    check_waiting(beam, 0, "before the enable");

    // Enable and the samples behind it
    push_context(beam, 0, 1'b1, offset, freq[1], phase[1]);
    push_samples(beam, SKIP_TAIL_BEATS);
    while (model.sample_count[beam] < window_end) begin
      @(step_done);
    end
    enabled_symbol = null;
    foreach (model.expected[beam][0].entries[i]) begin
      if (model.expected[beam][0].entries[i].number == 1) begin
        enabled_symbol = model.expected[beam][0].entries[i];
      end
    end
    if (enabled_symbol == null) begin
      fail($sformatf("beam %0d: group 0 of S+100 is not decided in the model after the enable (%s)", beam, point));
    end
    stale = model_twin(enabled_symbol, x_set, freq[0], phase[0]);

    // A write queue that only runs full at one sample a cycle drops
    // s_axis_tready for a cycle or two at a time. The enable counts as held
    // only when the input waits SKIP_HELD_MIN cycles in a row behind it.
    stall_run = 0;
    longest_stall = 0;
    repeat (SKIP_HELD) begin
      @(step_done);
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0) begin
        stall_run++;
      end else begin
        stall_run = 0;
      end
      if (stall_run > longest_stall) begin
        longest_stall = stall_run;
      end
    end
    if (longest_stall < SKIP_HELD_MIN) begin
      fail($sformatf({"beam %0d: the enable of group 0 was never held while group 0 of S waited for a lane (%s, ",
                      "longest input stall %0d cycles, expected %0d)"}, beam, point, longest_stall, SKIP_HELD_MIN));
    end
    ready_low_until = cycle;

    // Group 0 of S+100 out with the enable's context
    while (race_holds(model.expected[beam][0].entries, enabled_symbol) &&
           race_holds(model.expected[beam][0].entries, stale)) begin
      if (input_idle() && cycle - last_beat_cycle > MISSING_LIMIT) begin
        fail($sformatf({"beam %0d: group 0 of S+100 made no group symbol, though the write that enabled it came ",
                        "before the last sample of its window (%s)"}, beam, point));
      end
      @(step_done);
    end
    if (!race_holds(model.expected[beam][0].entries, stale)) begin
      fail($sformatf("beam %0d: group 0 of S+100 took the frequency word and phase from before its enable (%s)", beam,
                     point));
    end
    race_drop(stale);

    wait_delivered();
    wait_cycles(QUIET_CYCLES);
    if (delivered - delivered_before != 5) begin
      fail($sformatf("beam %0d: %0d group symbols delivered (%s), expected 5", beam, delivered - delivered_before,
                     point));
    end
    skip_symbols += 5;
    $display("beam %0d: group 0 of S+100 made with a held enable, %s, input held %0d cycles, %0d group symbols so far",
             beam, point, longest_stall, delivered);
  endtask

  task automatic test_context_skip();
    watchdog_cycles = 400000;
    match_content = 1'b1;
    skip_symbols = 0;
    startup();
    for (int offset = SKIP_FIRST; offset <= SKIP_LAST; offset++) begin
      context_skip_point(0, offset);
      context_skip_point(NUM_BEAMS - 1, offset);
    end
    finish_test(skip_symbols);
  endtask

  // --------------------------------------------------------------------------
  // Test: two windows completed at once by a write, with another behind it
  // --------------------------------------------------------------------------

  // Beats, samples past S and cycles
  localparam int OFFSET_GAP_BEATS  = 24;
  localparam int OFFSET_TAIL_BEATS = 120;
  localparam int OFFSET_WRITE_AT   = 1244;
  localparam int OFFSET_STALL      = 10000;

  // Group 0 offsets at the start and in W1
  localparam int OFFSET_BEFORE     = 512;
  localparam int OFFSET_MOVED      = 0;

  int offset_symbols;

  // Set Y holds group 0 at offset 512, and slot start S and symbol start
  // S+100 bind it. Slot start S+200 makes Y the shadow. At S+1,244 neither
  // window is complete, and W1 moves group 0 to offset 0 with a new word,
  // which completes both at once. W2 comes directly behind W1 and retunes
  // group 0 at offset 0 (kind 0), moves it back to 512 with a new word
  // (kind 1) or disables it (kind 2). Both group symbols must take W1. The
  // outputs wait until the model has built every other mix of offset and
  // word, so that a wrong one fails by name.
  task automatic context_offset_point(int beam, int kind);
    int          y_set;
    int          delivered_before;
    int          offset [3];
    int          freq [3];
    int          phase [3];
    string       source [3];
    string       point;
    string       name;
    group_symbol decided [$];
    group_symbol mixed [$];
    int          mixed_symbol [$];
    int          mixed_offset [$];
    int          mixed_word [$];
    bit          repeated;

    source[0] = "the context before W1";
    source[1] = "W1";
    source[2] = "W2";
    point = kind == 0 ? "W2 retuning group 0" : kind == 1 ? "W2 moving group 0 back" : "W2 disabling group 0";

    race_reset();
    y_set = model.active_set[beam] ? 0 : 1;
    delivered_before = delivered;
    ready_low_until = cycle + OFFSET_STALL;

    // Offsets before W1, in W1 and in W2
    offset[0] = OFFSET_BEFORE;
    offset[1] = OFFSET_MOVED;
    offset[2] = kind == 1 ? OFFSET_BEFORE : OFFSET_MOVED;

    // Words a third of a turn apart, so that no two mixes share a first beat
    phase[0] = int'(rng.word() >> 8);
    for (int i = 0; i < 3; i++) begin
      freq[i] = rng.range(-FREQ_50KHZ, FREQ_50KHZ);
      phase[i] = int'(24'(phase[0] + i * RACE_THIRD));
    end

    // Starts S and S+100 on Y, slot start S+200 back to X
    push_context(beam, 0, 1'b1, offset[0], freq[0], phase[0]);
    push_samples(beam, CP_BEATS);
    push_start(beam, 1'b1);
    push_samples(beam, OFFSET_GAP_BEATS);
    push_start(beam, 1'b0);
    push_samples(beam, OFFSET_GAP_BEATS);
    push_start(beam, 1'b1);

    // To S+1,244, then W1, W2 and samples
    push_samples(beam, (OFFSET_WRITE_AT - 8 * (OFFSET_GAP_BEATS + 1) - 4) / 4);
    check_waiting(beam, 0, "before W1", 0);
    push_context(beam, 0, 1'b1, offset[1], freq[1], phase[1]);
    push_context(beam, 0, kind != 2, offset[2], freq[2], phase[2]);
    push_samples(beam, OFFSET_TAIL_BEATS);
    check_waiting(beam, 0, "after W2", 2);
    decided = model.expected[beam][0].entries;

    // Every other mix of offset and word, each offset once
    foreach (decided[i]) begin
      for (int o = 0; o < 3; o++) begin
        repeated = 1'b0;
        for (int earlier = 0; earlier < o; earlier++) begin
          repeated |= offset[earlier] == offset[o];
        end
        for (int w = 0; w < 3; w++) begin
          if (!repeated && !(offset[o] == offset[1] && w == 1)) begin
            mixed.push_back(model_twin(decided[i], y_set, freq[w], phase[w], offset[o]));
            mixed_symbol.push_back(i);
            mixed_offset.push_back(o);
            mixed_word.push_back(w);
          end
        end
      end
    end
    ready_low_until = cycle;

    // S, then S+100, out with W1
    foreach (decided[i]) begin
      name = i == 0 ? "S" : "S+100";
      while (race_holds(model.expected[beam][0].entries, decided[i])) begin
        foreach (mixed[m]) begin
          if (mixed_symbol[m] == i && !race_holds(model.expected[beam][0].entries, mixed[m])) begin
            fail($sformatf("beam %0d: group 0 of %s took offset %0d with the frequency word and phase of %s (%s)",
                           beam, name, offset[mixed_offset[m]], source[mixed_word[m]], point));
          end
        end
        if (input_idle() && cycle - last_beat_cycle > MISSING_LIMIT) begin
          fail($sformatf("beam %0d: group 0 of %s made no group symbol, though W1 completed its window (%s)", beam,
                         name, point));
        end
        @(step_done);
      end
    end
    foreach (mixed[m]) begin
      race_drop(mixed[m]);
    end

    wait_delivered();
    wait_cycles(QUIET_CYCLES);
    if (delivered - delivered_before != 2) begin
      fail($sformatf("beam %0d: %0d group symbols delivered (%s), expected 2", beam, delivered - delivered_before,
                     point));
    end
    offset_symbols += 2;
    $display("beam %0d: group 0 of S and S+100 made with W1, %s, %0d group symbols so far", beam, point, delivered);
  endtask

  task automatic test_context_offset();
    watchdog_cycles = 200000;
    match_content = 1'b1;
    offset_symbols = 0;
    startup();
    for (int kind = 0; kind < 3; kind++) begin
      context_offset_point(0, kind);
      context_offset_point(NUM_BEAMS - 1, kind);
    end
    finish_test(offset_symbols);
  endtask

  // --------------------------------------------------------------------------
  // Test: context write queued behind a held one
  // --------------------------------------------------------------------------

  // Beats, samples past S, and the group 2 offset of W2 in kind 1
  localparam int HELD_GAP_BEATS = 2;
  localparam int HELD_NEXT_SLOT = 1296;
  localparam int HELD_OFFSET    = 0;

  int held_symbols;

  // The input of the context_race test, where W1 moves group 1 of set A
  // and is held until group 1 of S is granted. W2 comes directly behind
  // it and moves group 1 again (kind 0), or comes two sample beats behind
  // it and enables group 2 (kind 1), then the beam's samples follow. Slot
  // start T = S+1,296 makes A active again, and the group symbols of T
  // must carry W2 as well as W1.
  task automatic context_held_point(int beam, int kind);
    longint      base;
    int          a_set;
    int          delivered_before;
    int          symbols;
    int          freq [3];
    int          phase [3];
    string       point;
    group_symbol moved_symbol;
    group_symbol stale;

    point = kind == 0 ? "W2 moving group 1 right behind W1" : "W2 enabling group 2 two beats behind W1";
    race_reset();
    a_set = model.active_set[beam] ? 0 : 1;
    base = cycle;
    delivered_before = delivered;
    ready_low_until = base + RACE_RELEASE;
    phase[0] = int'(rng.word() >> 8);
    for (int i = 0; i < 3; i++) begin
      freq[i] = rng.range(-FREQ_50KHZ, FREQ_50KHZ);
      phase[i] = int'(24'(phase[0] + i * RACE_THIRD));
    end

    // Starts S, S+100 and slot start S+200
    push_context(beam, 0, 1'b1, 0, rng.range(-FREQ_50KHZ, FREQ_50KHZ), int'(rng.word() >> 8));
    push_context(beam, 1, 1'b1, RACE_OFFSET[0], freq[0], phase[0]);
    push_samples(beam, CP_BEATS);
    push_start(beam, 1'b1);
    push_samples(beam, RACE_GAP_BEATS);
    push_start(beam, 1'b0);
    push_samples(beam, RACE_GAP_BEATS);
    push_start(beam, 1'b1);

    // Group 0 disabled between its windows of S and S+100
    push_samples(beam, RACE_SHUT_AT / 4 - 2 * RACE_GAP_BEATS - 3);
    push_context(beam, 0, 1'b0, 0, 0, 0);
    push_samples(beam, (RACE_FILL_TO - RACE_SHUT_AT) / 4);
    check_waiting(beam, 1, "before W1", 2);

    // W1, W2 and the samples to slot start T
    push_context(beam, 1, 1'b1, RACE_OFFSET[1], freq[1], phase[1]);
    if (kind == 0) begin
      push_context(beam, 1, 1'b1, RACE_OFFSET[2], freq[2], phase[2]);
      push_samples(beam, (HELD_NEXT_SLOT - RACE_FILL_TO) / 4);
    end else begin
      push_samples(beam, HELD_GAP_BEATS);
      push_context(beam, 2, 1'b1, HELD_OFFSET, freq[2], phase[2]);
      push_samples(beam, (HELD_NEXT_SLOT - RACE_FILL_TO) / 4 - HELD_GAP_BEATS);
    end
    push_start(beam, 1'b1);
    push_samples(beam, (RACE_OFFSET[2] + WINDOW_LEN) / 4 + TAIL_BEATS);

    // Group 1 of T, with a copy that carries W1 alone. Symbols are numbered
    // from the reset, so T is symbol 3.
    moved_symbol = null;
    while (moved_symbol == null) begin
      foreach (model.expected[beam][1].entries[i]) begin
        if (model.expected[beam][1].entries[i].number == 3) begin
          moved_symbol = model.expected[beam][1].entries[i];
        end
      end
      if (input_idle() && moved_symbol == null) begin
        fail($sformatf("beam %0d: group 1 of T is not decided in the model (%s)", beam, point));
      end
      @(step_done);
    end
    stale = null;
    if (kind == 0) begin
      stale = model_twin(moved_symbol, a_set, freq[1], phase[1], RACE_OFFSET[1]);
    end

    // Group 1 of T out with the last write to it
    while (race_holds(model.expected[beam][1].entries, moved_symbol) &&
           (stale == null || race_holds(model.expected[beam][1].entries, stale))) begin
      if (input_idle() && cycle - last_beat_cycle > MISSING_LIMIT) begin
        fail($sformatf("beam %0d: group 1 of T made no group symbol (%s), and %s", beam, point, missing_text()));
      end
      @(step_done);
    end
    if (stale != null) begin
      if (!race_holds(model.expected[beam][1].entries, stale)) begin
        fail($sformatf("beam %0d: group 1 of T took W1 instead of W2, which was queued behind it (%s)", beam, point));
      end
      race_drop(stale);
    end

    // Group 2 of T, which only W2 enables
    if (kind == 1) begin
      while (started[beam][2] == 0) begin
        if (input_idle() && cycle - last_beat_cycle > MISSING_LIMIT) begin
          fail($sformatf("beam %0d: group 2 of T made no group symbol, though W2 behind W1 enabled it (%s)", beam,
                         point));
        end
        @(step_done);
      end
    end

    wait_delivered();
    wait_cycles(QUIET_CYCLES);
    symbols = kind == 0 ? 4 : 5;
    if (delivered - delivered_before != symbols) begin
      fail($sformatf("beam %0d: %0d group symbols delivered (%s), expected %0d", beam, delivered - delivered_before,
                     point, symbols));
    end
    held_symbols += symbols;
    $display("beam %0d: group symbols of T made with W1 and W2, %s, %0d group symbols so far", beam, point,
             delivered);
  endtask

  task automatic test_context_held();
    watchdog_cycles = 200000;
    match_content = 1'b1;
    held_symbols = 0;
    startup();
    for (int kind = 0; kind < 2; kind++) begin
      context_held_point(0, kind);
      context_held_point(NUM_BEAMS - 1, kind);
    end
    finish_test(held_symbols);
  endtask

  // --------------------------------------------------------------------------
  // Test: context write after a later window completed first
  // --------------------------------------------------------------------------

  // Beats, and group 0 offsets of B, of A and of the first of two late writes
  localparam int CROSS_TO_C       = 272;
  localparam int CROSS_PAST_C     = 5;
  localparam int CROSS_TAIL       = 500;
  localparam int CROSS_B_OFFSET   = 8;
  localparam int CROSS_B_FAR      = 1000;
  localparam int CROSS_A_OFFSET [3] = '{600, 900, 996};
  localparam int CROSS_MOVED    [3] = '{0, 4, 12};

  int cross_symbols;
  int cross_beams [NUM_BEAMS];
  int cross_beam_count;

  // The same beats go to every beam of the case
  function automatic void cross_beat(bit symbol_start, bit slot_start);
    logic [127:0] data;
    data = random_beat();
    for (int i = 0; i < cross_beam_count; i++) begin
      push_beat(cross_beams[i], 1'b0, data, symbol_start, slot_start);
    end
  endfunction

  function automatic void cross_samples(int beats);
    for (int n = 0; n < beats; n++) begin
      cross_beat(1'b0, 1'b0);
    end
  endfunction

  function automatic void cross_context(int group, bit enable, int offset, int freq, int phase);
    for (int i = 0; i < cross_beam_count; i++) begin
      push_context(cross_beams[i], group, enable, offset, freq, phase);
    end
  endfunction

  // The group of the symbol is still in the model, undecided or not yet started
  function automatic bit cross_pending(int beam, int number, int group = 0);
    candidate_t entry;
    foreach (model.expected[beam][group].entries[i]) begin
      if (model.expected[beam][group].entries[i].number == number) begin
        return 1'b1;
      end
    end
    for (int i = 0; i < model.waiting[beam].size(); i++) begin
      entry = model.waiting[beam].get(i);
      if (entry.group == group && entry.number == number) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Every output is ready. Slot start A binds set X, with group 0 at
  // a_offset, and slot start B at A+4 binds set Y, with group 0 at offset
  // 8. Slot start C at A+1,096 makes Y the shadow again while B is still
  // bound to it. The window of B is complete at A+1,035, and that of A only
  // at A + a_offset + 1,023. A write at A+1,120 then retunes or disables
  // group 0 of Y. With two_writes, B starts at offset 1,000 instead, and
  // two writes come at A+1,120: the first moves group 0 of Y to offset
  // moved, which completes the window of B at once, and the second retunes
  // or disables it. B must keep the context that stood when its own window
  // was complete, and is delivered after A in every case.
  task automatic context_cross(int first_beam, int second_beam, int a_offset, bit two_writes, bit retune,
                               int moved);
    int          beam;
    int          first_number [2];
    int          y_set [2];
    int          delivered_before;
    int          symbols;
    int          done;
    int          freq [4];
    int          phase [4];
    int          late;
    string       point;
    string       beams_text;
    group_symbol decided [2];
    group_symbol stale [2];
    bit          finished [2];

    cross_beams[0] = first_beam;
    cross_beams[1] = second_beam;
    cross_beam_count = second_beam < 0 ? 1 : 2;
    beams_text = cross_beam_count == 1 ? $sformatf("beam %0d", first_beam) :
                                         $sformatf("beams %0d and %0d", first_beam, second_beam);
    if (two_writes) begin
      point = $sformatf("A at offset %0d, B moved from %0d to %0d, then %s", a_offset, CROSS_B_FAR, moved,
                        retune ? "retuned" : "disabled");
    end else begin
      point = $sformatf("A at offset %0d, B at %0d, then %s", a_offset, CROSS_B_OFFSET,
                        retune ? "retuned" : "disabled");
    end

    wait_input_idle();
    delivered_before = delivered;
    for (int i = 0; i < cross_beam_count; i++) begin
      first_number[i] = model.symbol_count[cross_beams[i]];
      y_set[i] = model.active_set[cross_beams[i]] ? 1 : 0;
    end

    // Words of A, of B, and of the late writes, which lie a third of a turn
    // from that of B
    for (int i = 0; i < 4; i++) begin
      freq[i] = rng.range(-FREQ_50KHZ, FREQ_50KHZ);
    end
    phase[0] = int'(rng.word() >> 8);
    phase[1] = int'(rng.word() >> 8);
    phase[2] = int'(24'(phase[1] + RACE_THIRD));
    phase[3] = int'(24'(phase[1] + 2 * RACE_THIRD));

    // Set X and slot start A
    cross_context(0, 1'b1, a_offset, freq[0], phase[0]);
    cross_context(1, 1'b0, 0, 0, 0);
    cross_context(2, 1'b0, 0, 0, 0);
    cross_samples(CP_BEATS);
    cross_beat(1'b1, 1'b1);

    // Set Y and slot start B
    cross_context(0, 1'b1, two_writes ? CROSS_B_FAR : CROSS_B_OFFSET, freq[1], phase[1]);
    cross_context(1, 1'b0, 0, 0, 0);
    cross_context(2, 1'b0, 0, 0, 0);
    cross_beat(1'b1, 1'b1);

    // To A+1,095, slot start C, to A+1,119
    cross_samples(CROSS_TO_C);
    cross_beat(1'b1, 1'b1);
    cross_samples(CROSS_PAST_C);

    // Late writes and samples to A+3,119
    if (two_writes) begin
      cross_context(0, 1'b1, moved, freq[2], phase[2]);
      cross_context(0, retune, moved, freq[3], phase[3]);
    end else begin
      cross_context(0, retune, CROSS_B_OFFSET, freq[2], phase[2]);
    end
    cross_samples(CROSS_TAIL);
    late = two_writes ? 3 : 2;

    // B decided ahead of A, with a copy that carries the last write
    for (int i = 0; i < cross_beam_count; i++) begin
      beam = cross_beams[i];
      decided[i] = null;
      while (decided[i] == null) begin
        foreach (model.expected[beam][0].entries[e]) begin
          if (model.expected[beam][0].entries[e].number == first_number[i] + 1) begin
            decided[i] = model.expected[beam][0].entries[e];
          end
        end
        if (decided[i] == null) begin
          if (input_idle()) begin
            fail($sformatf("beam %0d: group 0 of B is not decided in the model (%s)", beam, point));
          end
          @(step_done);
        end
      end
      if (!cross_pending(beam, first_number[i])) begin
        fail($sformatf("beam %0d: the window of A was complete before that of B (%s)", beam, point));
      end
      stale[i] = model_twin(decided[i], y_set[i], freq[late], phase[late]);
    end

    // A out, then B with the context of its own window
    for (int i = 0; i < cross_beam_count; i++) begin
      finished[i] = 1'b0;
    end
    done = 0;
    while (done < cross_beam_count) begin
      for (int i = 0; i < cross_beam_count; i++) begin
        beam = cross_beams[i];
        if (!finished[i] && (!race_holds(model.expected[beam][0].entries, decided[i]) ||
                             !race_holds(model.expected[beam][0].entries, stale[i]))) begin
          if (cross_pending(beam, first_number[i])) begin
            fail($sformatf("beam %0d: group 0 of B started before that of A (%s)", beam, point));
          end
          if (!race_holds(model.expected[beam][0].entries, stale[i])) begin
            fail($sformatf("beam %0d: group 0 of B took the frequency word and phase of a later write (%s)", beam,
                           point));
          end
          race_drop(stale[i]);
          finished[i] = 1'b1;
          done++;
        end
      end
      if (done < cross_beam_count) begin
        if (input_idle() && cycle - last_beat_cycle > MISSING_LIMIT) begin
          for (int i = 0; i < cross_beam_count; i++) begin
            if (!finished[i]) begin
              race_drop(stale[i]);
              beam = cross_beams[i];
            end
          end
          fail($sformatf({"beam %0d: group 0 of B made no group symbol, though its window was complete before a ",
                          "later write (%s), and %s"}, beam, point, missing_text()));
        end
        @(step_done);
      end
    end

    // A, B and C of every beam
    wait_delivered();
    wait_cycles(QUIET_CYCLES);
    symbols = 3 * cross_beam_count;
    if (delivered - delivered_before != symbols) begin
      fail($sformatf("%s: %0d group symbols delivered (%s), expected %0d", beams_text, delivered - delivered_before,
                     point, symbols));
    end
    cross_symbols += symbols;
    $display("%s: group 0 of B kept its own context and followed A, %s, %0d group symbols so far", beams_text,
             point, delivered);
  endtask

  task automatic test_context_cross();
    watchdog_cycles = 400000;
    match_content = 1'b1;
    cross_symbols = 0;
    startup();

    // Every write kind and offset of A on the first and last beam, then two
    // beams at once
    for (int kind = 0; kind < 4; kind++) begin
      for (int o = 0; o < 3; o++) begin
        context_cross(0, -1, CROSS_A_OFFSET[o], kind >= 2, kind % 2 == 0, CROSS_MOVED[o]);
        context_cross(NUM_BEAMS - 1, -1, CROSS_A_OFFSET[o], kind >= 2, kind % 2 == 0, CROSS_MOVED[o]);
      end
    end
    context_cross(0, NUM_BEAMS - 1, CROSS_A_OFFSET[1], 1'b0, 1'b1, CROSS_MOVED[1]);
    context_cross(0, NUM_BEAMS - 1, CROSS_A_OFFSET[2], 1'b1, 1'b0, CROSS_MOVED[2]);
    finish_test(cross_symbols);
  endtask

  // --------------------------------------------------------------------------
  // Test: late write as the earlier window completes
  // --------------------------------------------------------------------------

  // Offsets and beats of the stream
  localparam int CROSS_RACE_LOW        = 80;
  localparam int CROSS_RACE_HIGH       = 100;
  localparam int CROSS_RACE_TO_D       = 100;
  localparam int CROSS_RACE_TAIL       = 320;
  localparam int CROSS_RACE_BUSY_GAP   = 10;
  localparam int CROSS_RACE_BUSY_TAIL  = 300;
  localparam int CROSS_RACE_E_NEAR     = 14;
  localparam int CROSS_RACE_E_FAR      = 51;
  localparam int CROSS_RACE_Y_FAR      = 80;
  localparam int CROSS_RACE_LEAD [2]   = '{4, 50};
  localparam int CROSS_GROUPS_A_OFFSET = 600;

  // Offsets of the skipped window of A, group 0 offset of Y, and beats
  localparam int CROSS_SKIP_LOW      = 220;
  localparam int CROSS_SKIP_HIGH     = 245;
  localparam int CROSS_SKIP_Y_OFFSET = 200;
  localparam int CROSS_SKIP_TO_B2    = 24;
  localparam int CROSS_SKIP_TO_C     = 248;
  localparam int CROSS_SKIP_PAST_C   = 40;
  localparam int CROSS_SKIP_TAIL     = 400;

  int cross_race_symbols;

  function automatic string cross_race_text(bit retune, int y_offset, int later_beat, bit busy, int lead,
                                            bit second_x);
    string text;
    text = $sformatf("B at %0d", y_offset);
    if (lead > 0) begin
      text = {text, $sformatf(", group 1 of A %0d samples ahead", lead)};
    end
    if (second_x) begin
      text = {text, ", a second start on X"};
    end
    if (later_beat > 0) begin
      text = {text, $sformatf(", E at A+%0d", 4 * later_beat)};
    end
    if (busy) begin
      text = {text, ", busy beam"};
    end
    return {text, retune ? ", then retuned" : ", then disabled"};
  endfunction

  // The model has not yet decided the group symbol of the start
  function automatic bit cross_race_undecided(int beam, int group, int number);
    candidate_t entry;
    for (int i = 0; i < model.waiting[beam].size(); i++) begin
      entry = model.waiting[beam].get(i);
      if (entry.group == group && entry.number == number) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Waits until the model has decided the group symbol of the start
  task automatic cross_race_decided(int beam, int group, int number, string point, output group_symbol symbol);
    symbol = null;
    while (symbol == null) begin
      foreach (model.expected[beam][group].entries[e]) begin
        if (model.expected[beam][group].entries[e].number == number) begin
          symbol = model.expected[beam][group].entries[e];
        end
      end
      if (symbol == null) begin
        if (input_idle()) begin
          fail($sformatf("beam %0d: group %0d of B is not decided in the model (%s)", beam, group, point));
        end
        @(step_done);
      end
    end
  endtask

  // Every output is ready. Slot start A binds set X, with group 0 at
  // a_offset and, with lead, group 1 that many samples earlier. With
  // second_x a symbol start on X follows A at A+4. Slot start B comes on the
  // next beat and binds set Y, with group 0 at y_offset. With later_beat,
  // symbol start E, bound to Y as well, comes that many beats after A. Slot
  // start C at A+1,096 makes Y the shadow, a write at A+1,120 retunes or
  // disables group 0 of Y, and slot start D at A+1,520 binds Y. Across the
  // sweep of a_offset the last sample of A is written shortly before the
  // write, while the write waits, or after it. With busy, a slot start onto
  // X as it stands and one onto Y with group 0 at offset 0 run first, each
  // with its group symbols delivered.
  // The window of B is complete before that of A, so B keeps the context
  // that stood then and starts after A. E and D take the late write, and
  // every group symbol must match the model.
  // At y_offset 80 the last sample of B reaches the buffer only three
  // samples before the write arrives. A write queue with more latency would
  // then rightly give B the late write, and this case would need a smaller
  // offset.
  task automatic cross_race_point(int beam, int a_offset, bit retune, int y_offset, int later_beat, bit busy,
                                  int lead, bit second_x);
    int          first_number;
    int          b_number;
    int          y_set;
    int          delivered_before;
    int          symbols;
    int          x_starts;
    int          freq [4];
    int          phase [4];
    string       point;
    group_symbol decided;
    group_symbol stale;

    point = $sformatf("A at offset %0d, %s", a_offset, cross_race_text(retune, y_offset, later_beat, busy, lead,
                                                                       second_x));

    wait_input_idle();
    wait_delivered();

    // One slot on set X as it stands, one on Y with group 0 at offset 0
    if (busy) begin
      delivered_before = delivered;
      push_start(beam, 1'b1);
      push_context(beam, 0, 1'b1, 0, STEP_FREQ[3], STEP_PHASE[3]);
      push_samples(beam, CROSS_RACE_BUSY_GAP);
      push_start(beam, 1'b1);
      push_samples(beam, CROSS_RACE_BUSY_TAIL);
      wait_input_idle();
      wait_delivered();
      cross_race_symbols += delivered - delivered_before;
    end

    delivered_before = delivered;
    first_number = model.symbol_count[beam];
    b_number = first_number + (second_x ? 2 : 1);
    y_set = model.active_set[beam] ? 1 : 0;

    // Words of A, of group 1 of A, of B, and of the late write, a third of
    // a turn from that of B
    for (int i = 0; i < 4; i++) begin
      freq[i] = rng.range(-FREQ_50KHZ, FREQ_50KHZ);
    end
    phase[0] = int'(rng.word() >> 8);
    phase[1] = int'(rng.word() >> 8);
    phase[2] = int'(rng.word() >> 8);
    phase[3] = int'(24'(phase[2] + RACE_THIRD));

    // Set X, slot start A and the second start
    push_context(beam, 0, 1'b1, a_offset, freq[0], phase[0]);
    push_context(beam, 1, lead > 0, a_offset - lead, freq[1], phase[1]);
    push_context(beam, 2, 1'b0, 0, 0, 0);
    push_samples(beam, CP_BEATS);
    push_start(beam, 1'b1);
    if (second_x) begin
      push_start(beam, 1'b0);
    end

    // Set Y, slot start B and start E
    push_context(beam, 0, 1'b1, y_offset, freq[2], phase[2]);
    push_context(beam, 1, 1'b0, 0, 0, 0);
    push_context(beam, 2, 1'b0, 0, 0, 0);
    push_start(beam, 1'b1);
    if (later_beat > 0) begin
      push_samples(beam, later_beat - 2);
      push_start(beam, 1'b0);
      push_samples(beam, CROSS_TO_C + 1 - later_beat);
    end else begin
      push_samples(beam, second_x ? CROSS_TO_C - 1 : CROSS_TO_C);
    end

    // Slot start C, the late write, and slot start D
    push_start(beam, 1'b1);
    push_samples(beam, CROSS_PAST_C);
    push_context(beam, 0, retune, y_offset, freq[3], phase[3]);
    push_samples(beam, CROSS_RACE_TO_D);
    push_start(beam, 1'b1);
    push_samples(beam, CROSS_RACE_TAIL);

    // B decided ahead of A, with a copy that carries the late write
    cross_race_decided(beam, 0, b_number, point, decided);
    if (!cross_race_undecided(beam, 0, first_number)) begin
      fail($sformatf("beam %0d: the window of A was complete before that of B (%s)", beam, point));
    end
    stale = retune ? model_twin(decided, y_set, freq[3], phase[3]) : null;

    // B out after A, with the context of its own window
    while (race_holds(model.expected[beam][0].entries, decided) &&
           (stale == null || race_holds(model.expected[beam][0].entries, stale))) begin
      if (input_idle() && cycle - last_beat_cycle > MISSING_LIMIT) begin
        if (stale != null) begin
          race_drop(stale);
        end
        fail($sformatf({"beam %0d: group 0 of B made no group symbol, though its window was complete before the ",
                        "late write (%s), and %s"}, beam, point, missing_text()));
      end
      @(step_done);
    end
    for (int number = first_number; number < b_number; number++) begin
      if (cross_pending(beam, number)) begin
        fail($sformatf("beam %0d: group 0 of B started before that of symbol %0d on X (%s)", beam, number, point));
      end
    end
    if (stale != null) begin
      if (!race_holds(model.expected[beam][0].entries, stale)) begin
        fail($sformatf("beam %0d: group 0 of B took the frequency word and phase of the late write (%s)", beam,
                       point));
      end
      race_drop(stale);
    end

    // Starts on X make a group symbol per enabled group, B one, and E and D
    // one each when retuned
    wait_delivered();
    wait_cycles(QUIET_CYCLES);
    x_starts = second_x ? 3 : 2;
    symbols = x_starts * (lead > 0 ? 2 : 1) + 1;
    if (retune) begin
      symbols += later_beat > 0 ? 2 : 1;
    end
    if (delivered - delivered_before != symbols) begin
      fail($sformatf("beam %0d: %0d group symbols delivered (%s), expected %0d", beam, delivered - delivered_before,
                     point, symbols));
    end
    cross_race_symbols += symbols;
  endtask

  // Offsets of A whose window ends after that of B
  task automatic cross_race_sweep(int beam, bit retune, int y_offset, int later_beat, bit busy, int lead,
                                  bit second_x);
    int low;

    low = CROSS_RACE_LOW;
    if (low < (second_x ? 8 : 4) + y_offset + 1) begin
      low = (second_x ? 8 : 4) + y_offset + 1;
    end
    for (int a_offset = low; a_offset <= CROSS_RACE_HIGH; a_offset++) begin
      cross_race_point(beam, a_offset, retune, y_offset, later_beat, busy, lead, second_x);
    end
    $display("beam %0d: group 0 of B kept its own context and followed A at offsets %0d to %0d, %s, %0d group %s",
             beam, low, CROSS_RACE_HIGH, cross_race_text(retune, y_offset, later_beat, busy, lead, second_x), delivered,
             "symbols so far");
  endtask

  // Every output is ready. Slot start A binds set X, with groups 0 and 1 at
  // offset 600, and slot start B at A+4 binds set Y, with both at offset 8.
  // Slot start C at A+1,096 makes Y the shadow, and two writes at A+1,120
  // retune or disable group 0 of Y, then group 1. Both windows of B are
  // complete before those of A, and the beam keeps the early context of one
  // group only. Group 0 of B keeps the context that stood when its window
  // was complete. Group 1 of B takes the context that stands once group 1
  // of A has been granted, which is that of the second write, and makes no
  // group symbol when that write disables it. Both groups of B start after
  // those of A.
  task automatic cross_race_groups(int beam, bit retune);
    int          first_number;
    int          y_set;
    int          delivered_before;
    int          started_before;
    int          symbols;
    int          freq [6];
    int          phase [6];
    string       point;
    group_symbol decided [2];
    group_symbol other [2];
    bit          finished [2];

    point = $sformatf("groups 0 and 1, A at offset %0d, B at %0d, then %s", CROSS_GROUPS_A_OFFSET, CROSS_B_OFFSET,
                      retune ? "retuned" : "disabled");

    wait_input_idle();
    wait_delivered();
    delivered_before = delivered;
    started_before = started[beam][1];
    first_number = model.symbol_count[beam];
    y_set = model.active_set[beam] ? 1 : 0;

    // Words of A and B, and of the late writes, a third of a turn from
    // those of B
    for (int i = 0; i < 6; i++) begin
      freq[i] = rng.range(-FREQ_50KHZ, FREQ_50KHZ);
    end
    for (int i = 0; i < 4; i++) begin
      phase[i] = int'(rng.word() >> 8);
    end
    phase[4] = int'(24'(phase[2] + RACE_THIRD));
    phase[5] = int'(24'(phase[3] + RACE_THIRD));

    // Set X and slot start A
    push_context(beam, 0, 1'b1, CROSS_GROUPS_A_OFFSET, freq[0], phase[0]);
    push_context(beam, 1, 1'b1, CROSS_GROUPS_A_OFFSET, freq[1], phase[1]);
    push_context(beam, 2, 1'b0, 0, 0, 0);
    push_samples(beam, CP_BEATS);
    push_start(beam, 1'b1);

    // Set Y and slot start B
    push_context(beam, 0, 1'b1, CROSS_B_OFFSET, freq[2], phase[2]);
    push_context(beam, 1, 1'b1, CROSS_B_OFFSET, freq[3], phase[3]);
    push_context(beam, 2, 1'b0, 0, 0, 0);
    push_start(beam, 1'b1);

    // Slot start C and the late writes
    push_samples(beam, CROSS_TO_C);
    push_start(beam, 1'b1);
    push_samples(beam, CROSS_PAST_C);
    push_context(beam, 0, retune, CROSS_B_OFFSET, freq[4], phase[4]);
    push_context(beam, 1, retune, CROSS_B_OFFSET, freq[5], phase[5]);
    push_samples(beam, CROSS_TAIL);

    // Both groups of B decided ahead of A. The model gives group 1 the
    // context of its own window as well, so a copy with the second write
    // stands beside it.
    for (int g = 0; g < 2; g++) begin
      cross_race_decided(beam, g, first_number + 1, point, decided[g]);
      if (!cross_race_undecided(beam, g, first_number)) begin
        fail($sformatf("beam %0d: the window of group %0d of A was complete before that of B (%s)", beam, g, point));
      end
      other[g] = retune ? model_twin(decided[g], y_set, freq[4 + g], phase[4 + g]) : null;
    end

    // Group 0 of B with its own context, group 1 with the second write
    finished[0] = 1'b0;
    finished[1] = 1'b0;
    while (!finished[0] || !finished[1]) begin
      if (!finished[0] && (!race_holds(model.expected[beam][0].entries, decided[0]) ||
                           (other[0] != null && !race_holds(model.expected[beam][0].entries, other[0])))) begin
        if (cross_pending(beam, first_number, 0)) begin
          fail($sformatf("beam %0d: group 0 of B started before that of A (%s)", beam, point));
        end
        if (other[0] != null) begin
          if (!race_holds(model.expected[beam][0].entries, other[0])) begin
            fail($sformatf("beam %0d: group 0 of B took the frequency word and phase of a later write (%s)", beam,
                           point));
          end
          race_drop(other[0]);
        end
        finished[0] = 1'b1;
      end

      if (!finished[1] && !race_holds(model.expected[beam][1].entries, decided[1])) begin
        if (retune) begin
          fail($sformatf({"beam %0d: group 1 of B kept the context of its complete window, though the beam held ",
                          "the early window of group 0 (%s)"}, beam, point));
        end
        fail($sformatf("beam %0d: group 1 of B made a group symbol, though the second write disabled it (%s)", beam,
                       point));
      end
      if (!finished[1] && retune && !race_holds(model.expected[beam][1].entries, other[1])) begin
        if (cross_pending(beam, first_number, 1)) begin
          fail($sformatf("beam %0d: group 1 of B started before that of A (%s)", beam, point));
        end
        race_drop(decided[1]);
        finished[1] = 1'b1;
      end

      // Group 1 of A and of C started, so B makes none
      if (!finished[1] && !retune && started[beam][1] - started_before >= 2) begin
        race_drop(decided[1]);
        finished[1] = 1'b1;
      end

      if (!finished[0] || !finished[1]) begin
        if (input_idle() && cycle - last_beat_cycle > MISSING_LIMIT) begin
          if (!finished[0] && other[0] != null) begin
            race_drop(other[0]);
          end
          if (!finished[1]) begin
            race_drop(decided[1]);
          end
          fail($sformatf("beam %0d: a group symbol of B or C is missing (%s), and %s", beam, point, missing_text()));
        end
        @(step_done);
      end
    end

    // Both groups of A and C, group 0 of B, and group 1 of B when retuned
    wait_delivered();
    wait_cycles(QUIET_CYCLES);
    symbols = retune ? 6 : 5;
    if (delivered - delivered_before != symbols) begin
      fail($sformatf("beam %0d: %0d group symbols delivered (%s), expected %0d", beam, delivered - delivered_before,
                     point, symbols));
    end
    cross_race_symbols += symbols;
    $display("beam %0d: group 0 of B kept its own context, group 1 %s, %s, %0d group symbols so far", beam,
             retune ? "took the second write" : "made none", point, delivered);
  endtask

  // Every output is ready. Slot start A binds set X, with group 0 at offset
  // 0. Set Y takes two writes of group 0, the first at offset 0 and the
  // second at offset 200, and slot start B1 at A+4 binds it. Group 0 of X is
  // then written disabled at skip_offset, so the window of A ends at
  // A + skip_offset + 1,023 and A is skipped. Symbol start B2 at A+104
  // binds Y too, slot start C at A+1,100 makes Y the shadow, and a late
  // write at A+1,264 retunes group 0 of Y at offset 200. The window of B1 is
  // complete before the late write and takes the second write, and that of
  // B2 is not and takes the late write. A and C make no group symbol.
  // Across the sweep of skip_offset, A is skipped shortly before the late
  // write, in the cycles in which it goes, or after it.
  // Each sweep follows a case of groups 0 and 1, whose write to the kept
  // early window of group 0 retuned or disabled it. The block holds the
  // enable of that write until the next such write, so the sweep begins
  // from either value.
  task automatic cross_race_skip_point(int beam, int skip_offset, bit early_retune);
    int          first_number;
    int          y_set;
    int          delivered_before;
    int          freq [3];
    int          phase [3];
    string       point;
    group_symbol first;
    group_symbol second;
    group_symbol stale [2];
    bit          finished;

    point = $sformatf("A skipped at offset %0d, after an early window %s", skip_offset,
                      early_retune ? "retuned" : "disabled");

    wait_input_idle();
    wait_delivered();
    delivered_before = delivered;
    first_number = model.symbol_count[beam];
    y_set = model.active_set[beam] ? 1 : 0;

    // Words of the two writes before B1 and of the late write, a third of
    // a turn apart
    for (int i = 0; i < 3; i++) begin
      freq[i] = rng.range(-FREQ_50KHZ, FREQ_50KHZ);
    end
    phase[0] = int'(rng.word() >> 8);
    phase[1] = int'(24'(phase[0] + RACE_THIRD));
    phase[2] = int'(24'(phase[1] + RACE_THIRD));

    // Set X and slot start A
    push_context(beam, 0, 1'b1, 0, 0, 0);
    push_context(beam, 1, 1'b0, 0, 0, 0);
    push_context(beam, 2, 1'b0, 0, 0, 0);
    push_samples(beam, CP_BEATS);
    push_start(beam, 1'b1);

    // Set Y, written twice, and slot start B1
    push_context(beam, 0, 1'b1, 0, freq[0], phase[0]);
    push_context(beam, 0, 1'b1, CROSS_SKIP_Y_OFFSET, freq[1], phase[1]);
    push_context(beam, 1, 1'b0, 0, 0, 0);
    push_context(beam, 2, 1'b0, 0, 0, 0);
    push_start(beam, 1'b1);

    // A disabled, B2, C and the late write
    push_context(beam, 0, 1'b0, skip_offset, 0, 0);
    push_samples(beam, CROSS_SKIP_TO_B2);
    push_start(beam, 1'b0);
    push_samples(beam, CROSS_SKIP_TO_C);
    push_start(beam, 1'b1);
    push_samples(beam, CROSS_SKIP_PAST_C);
    push_context(beam, 0, 1'b1, CROSS_SKIP_Y_OFFSET, freq[2], phase[2]);
    push_samples(beam, CROSS_SKIP_TAIL);

    // The model gives B1 the second write and B2 the late one
    cross_race_decided(beam, 0, first_number + 1, point, first);
    cross_race_decided(beam, 0, first_number + 2, point, second);
    if (first.freq != 24'(freq[1]) || second.freq != 24'(freq[2])) begin
      fail($sformatf("beam %0d: the model did not give B1 the second write and B2 the late write (%s)", beam, point));
    end

    // Copies of B2 with the words before the late write
    stale[0] = model_twin(second, y_set, freq[1], phase[1]);
    stale[1] = model_twin(second, y_set, freq[0], phase[0], 0);

    // B2 out with the late write
    finished = 1'b0;
    while (!finished) begin
      for (int i = 0; i < 2; i++) begin
        if (stale[i] != null && !race_holds(model.expected[beam][0].entries, stale[i])) begin
          fail($sformatf("beam %0d: B2 took the %s write to group 0 of Y, not the late one (%s)", beam,
                         i == 0 ? "second" : "first", point));
        end
      end
      if (!race_holds(model.expected[beam][0].entries, second)) begin
        finished = 1'b1;
      end else begin
        if (input_idle() && cycle - last_beat_cycle > MISSING_LIMIT) begin
          for (int i = 0; i < 2; i++) begin
            if (stale[i] != null) begin
              race_drop(stale[i]);
            end
          end
          fail($sformatf("beam %0d: B2 made no group symbol, though the late write enabled group 0 (%s), and %s",
                         beam, point, missing_text()));
        end
        @(step_done);
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (stale[i] != null) begin
        race_drop(stale[i]);
      end
    end

    // B1 and B2 only
    wait_delivered();
    wait_cycles(QUIET_CYCLES);
    if (delivered - delivered_before != 2) begin
      fail($sformatf("beam %0d: %0d group symbols delivered (%s), expected 2", beam, delivered - delivered_before,
                     point));
    end
    cross_race_symbols += 2;
  endtask

  task automatic cross_race_skip_sweep(int beam, bit early_retune);
    for (int skip_offset = CROSS_SKIP_LOW; skip_offset <= CROSS_SKIP_HIGH; skip_offset++) begin
      cross_race_skip_point(beam, skip_offset, early_retune);
    end
    $display("beam %0d: B2 took the late write with A skipped at offsets %0d to %0d, after an early window %s, %0d %s",
             beam, CROSS_SKIP_LOW, CROSS_SKIP_HIGH, early_retune ? "retuned" : "disabled", delivered,
             "group symbols so far");
  endtask

  task automatic test_context_cross_race();
    watchdog_cycles = 4000000;
    match_content = 1'b1;
    cross_race_symbols = 0;
    startup();

    // Group 0 of Y alone, on the first and last beam
    cross_race_sweep(0, 1'b0, CROSS_B_OFFSET, 0, 1'b0, 0, 1'b0);
    cross_race_sweep(0, 1'b1, CROSS_B_OFFSET, 0, 1'b0, 0, 1'b0);
    cross_race_sweep(NUM_BEAMS - 1, 1'b0, CROSS_B_OFFSET, 0, 1'b0, 0, 1'b0);
    cross_race_sweep(NUM_BEAMS - 1, 1'b1, CROSS_B_OFFSET, 0, 1'b0, 0, 1'b0);

    // Start E on Y, far from B, and near it on a busy beam
    cross_race_sweep(0, 1'b0, CROSS_B_OFFSET, CROSS_RACE_E_FAR, 1'b0, 0, 1'b0);
    cross_race_sweep(0, 1'b1, CROSS_B_OFFSET, CROSS_RACE_E_FAR, 1'b0, 0, 1'b0);
    cross_race_sweep(0, 1'b0, CROSS_RACE_Y_FAR, CROSS_RACE_E_NEAR, 1'b1, 0, 1'b0);
    cross_race_sweep(0, 1'b1, CROSS_RACE_Y_FAR, CROSS_RACE_E_NEAR, 1'b1, 0, 1'b0);

    // Group 1 of A ahead of group 0 on a busy beam
    for (int i = 0; i < 2; i++) begin
      cross_race_sweep(0, 1'b0, CROSS_B_OFFSET, 0, 1'b1, CROSS_RACE_LEAD[i], 1'b0);
      cross_race_sweep(0, 1'b1, CROSS_B_OFFSET, 0, 1'b1, CROSS_RACE_LEAD[i], 1'b0);
    end

    // A second start on X
    cross_race_sweep(0, 1'b0, CROSS_B_OFFSET, 0, 1'b0, 0, 1'b1);
    cross_race_sweep(0, 1'b1, CROSS_B_OFFSET, 0, 1'b0, 0, 1'b1);

    // Groups 0 and 1 of Y, each followed by A skipped at the late write
    cross_race_groups(0, 1'b1);
    cross_race_skip_sweep(0, 1'b1);
    cross_race_groups(0, 1'b0);
    cross_race_skip_sweep(0, 1'b0);
    cross_race_groups(NUM_BEAMS - 1, 1'b1);
    cross_race_skip_sweep(NUM_BEAMS - 1, 1'b1);
    cross_race_groups(NUM_BEAMS - 1, 1'b0);
    cross_race_skip_sweep(NUM_BEAMS - 1, 1'b0);
    finish_test(cross_race_symbols);
  endtask

  // --------------------------------------------------------------------------
  // Test: early and held context writes on every beam and group
  // --------------------------------------------------------------------------

  // Beats from P to the writes of X, offsets of the lead group that close
  // its windows at A+64 and at A+500, and beats to B and past C when B
  // takes record 0
  localparam int PAIRS_LEAD       = 256;
  localparam int PAIRS_LEAD_EARLY = 140;
  localparam int PAIRS_LEAD_LATE  = 576;
  localparam int PAIRS_LATE_B     = 50;
  localparam int PAIRS_LATE_PAST  = 50;

  // Records of B in the cases with starts ahead of A
  localparam int PAIRS_KEPT [3] = '{3, 0, 2};

  int pairs_symbols;
  int pairs_lead_offset;
  int pairs_a_number [NUM_BEAMS];
  int pairs_y_set [NUM_BEAMS];

  // Records are taken lowest first, and the starts ahead of A place the
  // window of B in record kept on every beam of the case. Record 1 needs
  // none. Otherwise slot start P binds set Y, the set of B, at A-1,100,
  // followed for record 3 by a symbol start at P+4. Only lead_group is
  // enabled on Y at P, so the windows of the other groups are decided as
  // disabled before A, and the write of Y after A may enable group g for B.
  // That write disables lead_group, whose windows then close at A+500,
  // between B and C, or for record 0 at A+64, ahead of B at A+200.
  function automatic void pairs_lead(int lead_group, int kept);
    int beam;

    pairs_lead_offset = kept == 0 ? PAIRS_LEAD_EARLY : kept == 1 ? 0 : PAIRS_LEAD_LATE;
    for (int i = 0; i < cross_beam_count; i++) begin
      beam = cross_beams[i];
      pairs_a_number[i] = model.symbol_count[beam] + (kept == 1 ? 0 : kept == 3 ? 2 : 1);
      pairs_y_set[i] = int'(model.active_set[beam]) ^ (kept == 1 ? 0 : 1);
    end
    if (kept == 1) begin
      return;
    end

    for (int g = 0; g < NUM_GROUPS; g++) begin
      cross_context(g, g == lead_group, g == lead_group ? pairs_lead_offset : 0, 0, 0);
    end
    cross_beat(1'b1, 1'b1);
    if (kept == 3) begin
      cross_beat(1'b1, 1'b0);
      cross_samples(PAIRS_LEAD - 1);
    end else begin
      cross_samples(PAIRS_LEAD);
    end
  endfunction

  // Set Y after A, with group g at offset 8 where B takes it
  function automatic void pairs_y_write(int group, int lead_group, bit enable, int freq, int phase);
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (g == group && enable) begin
        cross_context(g, 1'b1, 8, freq, phase);
      end else begin
        cross_context(g, 1'b0, g == lead_group ? pairs_lead_offset : 0, 0, 0);
      end
    end
  endfunction

  // B at A+4, or at A+200 for record 0, slot start C at A+1,096, and the
  // samples up to the late write at A+1,120, or at A+1,300 for record 0
  function automatic void pairs_to_write(int kept, bit b_slot);
    if (kept == 0) begin
      cross_samples(PAIRS_LATE_B - 1);
      cross_beat(1'b1, b_slot);
      cross_samples(CROSS_TO_C - PAIRS_LATE_B + 1);
    end else begin
      cross_beat(1'b1, b_slot);
      cross_samples(CROSS_TO_C);
    end
    cross_beat(1'b1, 1'b1);
    cross_samples(kept == 0 ? PAIRS_LATE_PAST : CROSS_PAST_C);
  endfunction

  // The group symbol of the start, once the model has decided it
  function automatic group_symbol pairs_decided(int beam, int group, int number);
    foreach (model.expected[beam][group].entries[e]) begin
      if (model.expected[beam][group].entries[e].number == number) begin
        return model.expected[beam][group].entries[e];
      end
    end
    return null;
  endfunction

  // Every output is ready, and every beam runs the case at once. Slot start
  // A binds set X, with group g at a_offset, and slot start B binds set Y,
  // with group g at offset 8. Slot start C at A+1,096 makes Y the shadow
  // again, and a write after the window of B is complete retunes or
  // disables group g of Y. The window of A is complete only at
  // A + a_offset + 1,023. B keeps the context that stood when its own
  // window was complete, and is delivered after A.
  task automatic pairs_cross(int group, int kept, int a_offset, bit retune);
    int          beam;
    int          lead_group;
    int          delivered_before;
    int          done;
    int          freq [3];
    int          phase [3];
    string       point;
    group_symbol decided [NUM_BEAMS];
    group_symbol stale [NUM_BEAMS];
    bit          finished [NUM_BEAMS];

    wait_input_idle();
    wait_delivered();
    delivered_before = delivered;
    cross_beam_count = NUM_BEAMS;
    for (int i = 0; i < NUM_BEAMS; i++) begin
      cross_beams[i] = i;
    end
    lead_group = (group + 1) % NUM_GROUPS;

    // Words of A, of B, and of the late write, a third of a turn from that
    // of B
    for (int i = 0; i < 3; i++) begin
      freq[i] = rng.range(-FREQ_50KHZ, FREQ_50KHZ);
    end
    phase[0] = int'(rng.word() >> 8);
    phase[1] = int'(rng.word() >> 8);
    phase[2] = int'(24'(phase[1] + RACE_THIRD));

    pairs_lead(lead_group, kept);
    point = $sformatf("group %0d, B in record %0d on set %0d, A at offset %0d, then %s", group, kept,
                      pairs_y_set[0], a_offset, retune ? "retuned" : "disabled");

    // Set X and slot start A
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (g == group) begin
        cross_context(g, 1'b1, a_offset, freq[0], phase[0]);
      end else begin
        cross_context(g, 1'b0, 0, 0, 0);
      end
    end
    cross_samples(CP_BEATS);
    cross_beat(1'b1, 1'b1);

    // Set Y, B, C and the late write
    pairs_y_write(group, lead_group, 1'b1, freq[1], phase[1]);
    pairs_to_write(kept, 1'b1);
    cross_context(group, retune, CROSS_B_OFFSET, freq[2], phase[2]);
    cross_samples(CROSS_TAIL);

    // B decided ahead of A on every beam, with a copy that carries the late
    // write
    for (int i = 0; i < cross_beam_count; i++) begin
      decided[i] = null;
    end
    done = 0;
    while (done < cross_beam_count) begin
      for (int i = 0; i < cross_beam_count; i++) begin
        beam = cross_beams[i];
        if (decided[i] == null) begin
          decided[i] = pairs_decided(beam, group, pairs_a_number[i] + 1);
          if (decided[i] != null) begin
            if (!cross_race_undecided(beam, group, pairs_a_number[i])) begin
              fail($sformatf("beam %0d: the window of A was complete before that of B (%s)", beam, point));
            end
            stale[i] = model_twin(decided[i], pairs_y_set[i], freq[2], phase[2]);
            done++;
          end
        end
      end
      if (done < cross_beam_count) begin
        if (input_idle()) begin
          fail($sformatf("%0d beams have group %0d of B not decided in the model (%s)", cross_beam_count - done,
                         group, point));
        end
        @(step_done);
      end
    end

    // A out, then B with the context of its own window
    for (int i = 0; i < cross_beam_count; i++) begin
      finished[i] = 1'b0;
    end
    done = 0;
    while (done < cross_beam_count) begin
      for (int i = 0; i < cross_beam_count; i++) begin
        beam = cross_beams[i];
        if (!finished[i] && (!race_holds(model.expected[beam][group].entries, decided[i]) ||
                             !race_holds(model.expected[beam][group].entries, stale[i]))) begin
          if (cross_pending(beam, pairs_a_number[i], group)) begin
            fail($sformatf("beam %0d: group %0d of B started before that of A (%s)", beam, group, point));
          end
          if (!race_holds(model.expected[beam][group].entries, stale[i])) begin
            fail($sformatf("beam %0d: group %0d of B took the frequency word and phase of the late write (%s)", beam,
                           group, point));
          end
          race_drop(stale[i]);
          finished[i] = 1'b1;
          done++;
        end
      end
      if (done < cross_beam_count) begin
        if (input_idle() && cycle - last_beat_cycle > MISSING_LIMIT) begin
          for (int i = 0; i < cross_beam_count; i++) begin
            if (!finished[i]) begin
              race_drop(stale[i]);
              beam = cross_beams[i];
            end
          end
          fail($sformatf({"beam %0d: group %0d of B made no group symbol, though its window was complete before ",
                          "the late write (%s), and %s"}, beam, group, point, missing_text()));
        end
        @(step_done);
      end
    end

    // A, B and C of every beam
    wait_delivered();
    wait_cycles(QUIET_CYCLES);
    if (delivered - delivered_before != 3 * cross_beam_count) begin
      fail($sformatf("%0d group symbols delivered (%s), expected %0d", delivered - delivered_before, point,
                     3 * cross_beam_count));
    end
    pairs_symbols += 3 * cross_beam_count;
    $display("every beam: B kept its own context and followed A, %s, %0d group symbols so far", point, delivered);
  endtask

  // Every output is stalled, and the beams from first_beam run the case at
  // once, one for each output. Slot start A binds set X, with group g at
  // offset 8 and the next group at offset 0. Symbol start B binds X as
  // well, or with both_sets is a slot start onto set Y, whose group g is
  // enabled at offset 8. Slot start C at A+1,096 makes the set of B the
  // shadow again. The next group of A then holds each beam on an output,
  // and group g of A and B waits with both windows complete. A write then
  // retunes or disables group g of the set of B. Neither group symbol may
  // take it, and both are delivered with the context from before it.
  task automatic pairs_newer(int first_beam, int group, int kept, bit both_sets, bit retune);
    int          beam;
    int          blocker;
    int          lead_group;
    int          written_set;
    int          delivered_before;
    int          symbols;
    int          found;
    int          freq [3];
    int          phase [3];
    int          holding [NUM_OUTPUTS];
    int          holder [NUM_OUTPUTS];
    int          done;
    int          waited;
    bit          released [NUM_OUTPUTS];
    string       point;
    group_symbol decided [NUM_OUTPUTS][2];
    group_symbol stale [NUM_OUTPUTS][2];

    wait_input_idle();
    delivered_before = delivered;
    cross_beam_count = 0;
    for (int b = first_beam; b < NUM_BEAMS && cross_beam_count < NUM_OUTPUTS; b++) begin
      cross_beams[cross_beam_count] = b;
      cross_beam_count++;
    end
    blocker = (group + 1) % NUM_GROUPS;
    lead_group = (group + 2) % NUM_GROUPS;

    // Group g words of X, of Y and of the late write, which is half a turn
    // off the word that it replaces
    for (int i = 0; i < 3; i++) begin
      freq[i] = rng.range(-2 * FREQ_50KHZ, 2 * FREQ_50KHZ);
    end
    phase[0] = int'(rng.word() >> 8);
    phase[1] = int'(rng.word() >> 8);
    phase[2] = int'(24'(phase[both_sets ? 1 : 0]) ^ 24'h800000);

    pairs_lead(lead_group, kept);
    written_set = both_sets ? pairs_y_set[0] : 1 - pairs_y_set[0];
    point = $sformatf("group %0d, B in record %0d, %s, set %0d %s", group, kept,
                      both_sets ? "starts on both sets" : "starts on one set", written_set,
                      retune ? "retuned" : "disabled");

    // Set X and slot start A
    cross_context(group, 1'b1, 8, freq[0], phase[0]);
    cross_context(blocker, 1'b1, 0, rng.range(-FREQ_50KHZ, FREQ_50KHZ), int'(rng.word() >> 8));
    cross_context(lead_group, 1'b0, 0, 0, 0);
    cross_samples(CP_BEATS);
    cross_beat(1'b1, 1'b1);

    // Set Y, B and C
    pairs_y_write(group, lead_group, both_sets, freq[1], phase[1]);
    pairs_to_write(kept, both_sets);
    wait_input_idle();
    wait_cycles(NEWER_QUIET);

    // The next group of A on one output for each beam, and nothing of group
    // g out yet
    for (int i = 0; i < cross_beam_count; i++) begin
      holding[i] = 0;
    end
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      if (m_tvalid[n] === 1'b1) begin
        found = -1;
        for (int i = 0; i < cross_beam_count; i++) begin
          if (m_tuser[n][2:0] == 3'(cross_beams[i])) begin
            found = i;
          end
        end
        if (found < 0 || m_tuser[n][4:3] != 2'(blocker) || !m_tuser[n][7]) begin
          fail($sformatf("output %0d holds a beat with tag %h while group %0d of A should hold its beam (%s)", n,
                         m_tuser[n], blocker, point));
        end
        holding[found]++;
        holder[found] = n;
      end
    end
    for (int i = 0; i < cross_beam_count; i++) begin
      if (holding[i] != 1) begin
        fail($sformatf("beam %0d: %0d outputs hold a beat of group %0d of A, expected 1 (%s)", cross_beams[i],
                       holding[i], blocker, point));
      end
      check_waiting(cross_beams[i], group, "before the late write", 2);
    end

    // Copies with the late frequency word and phase of the group g symbols
    // bound to the written set, left beside the expected ones
    for (int i = 0; i < cross_beam_count; i++) begin
      beam = cross_beams[i];
      for (int k = 0; k < 2; k++) begin
        decided[i][k] = model.expected[beam][group].entries[k];
        if (!both_sets || decided[i][k].number == pairs_a_number[i] + 1) begin
          stale[i][k] = model_twin(decided[i][k], written_set, freq[2], phase[2]);
        end else begin
          stale[i][k] = null;
        end
      end
    end

    // Late writes and samples to A+1,199. A write is held until group g of
    // A on its beam has been granted, and the writes of the other beams wait
    // behind it in the input. Each output is released once the write of its
    // beam has been taken, so that every write finds its beam held.
    cross_context(group, retune, 8, freq[2], phase[2]);
    cross_samples(NEWER_TO_RELEASE);
    for (int i = 0; i < cross_beam_count; i++) begin
      released[i] = 1'b0;
    end
    done = 0;
    waited = 0;
    while (done < cross_beam_count) begin
      for (int i = 0; i < cross_beam_count; i++) begin
        if (!released[i] && model.context_phase[cross_beams[i]][written_set][group] == 24'(phase[2])) begin
          wait_cycles(NEWER_QUIET);
          ready_mode[holder[i]] = READY_ALWAYS;
          released[i] = 1'b1;
          done++;
          waited = 0;
        end
      end
      if (done < cross_beam_count) begin
        if (waited > NEWER_STALL) begin
          fail($sformatf("%0d late writes not taken %0d cycles after the last output was released (%s)",
                         cross_beam_count - done, NEWER_STALL, point));
        end
        waited++;
        @(step_done);
      end
    end
    cross_samples(NEWER_TAIL);

    // Group g of A and B out with the context from before the write
    for (int i = 0; i < cross_beam_count; i++) begin
      beam = cross_beams[i];
      for (int k = 0; k < 2; k++) begin
        while (race_holds(model.expected[beam][group].entries, decided[i][k]) &&
               (stale[i][k] == null || race_holds(model.expected[beam][group].entries, stale[i][k]))) begin
          if (input_idle() && cycle - last_beat_cycle > MISSING_LIMIT) begin
            fail($sformatf({"beam %0d: group %0d of %s made no group symbol, though its window was complete ",
                            "before the late write (%s)"}, beam, group,
                           decided[i][k].number == pairs_a_number[i] ? "A" : "B", point));
          end
          @(step_done);
        end
        if (stale[i][k] != null) begin
          if (!race_holds(model.expected[beam][group].entries, stale[i][k])) begin
            fail($sformatf("beam %0d: group %0d of %s took the frequency word and phase of the late write (%s)",
                           beam, group, decided[i][k].number == pairs_a_number[i] ? "A" : "B", point));
          end
          race_drop(stale[i][k]);
        end
      end
    end

    // Every group symbol of A, B and C
    wait_delivered();
    symbols = (both_sets ? 5 : 4) * cross_beam_count;
    if (delivered - delivered_before != symbols) begin
      fail($sformatf("beams %0d to %0d: %0d group symbols delivered (%s), expected %0d", first_beam,
                     cross_beams[cross_beam_count - 1], delivered - delivered_before, point, symbols));
    end
    pairs_symbols += symbols;
    $display("beams %0d to %0d: A and B kept the context from before a held write, %s, %0d group symbols so far",
             first_beam, cross_beams[cross_beam_count - 1], point, delivered);
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      ready_mode[n] = READY_LOW;
    end
  endtask

  // Every beam and group takes two cases. In the first, with every beam at
  // once, a window of set Y is complete behind an incomplete window of set
  // X, and a write then retunes or disables its group on Y. Across the
  // cases that window sits in each of the four records of its beam, on
  // each set, once retuned and once disabled. Only the cases with it in
  // record 1 change the set that the next case gives it, so each half of
  // the sweep ends with them. In the second, with four beams at once, a
  // write to a set is held while a window of that set is complete behind a
  // group symbol that waits for a lane, with that window in each record, on
  // one set or both, retuned or disabled. Every group symbol must match the
  // model with the context from before the write, the later window must
  // follow the earlier one, and no other group symbol may come out.
  task automatic test_context_pairs();
    int variant;

    watchdog_cycles = 3000000;
    match_content = 1'b1;
    pairs_symbols = 0;
    startup();

    for (int half = 0; half < 2; half++) begin
      for (int k = 0; k < 4; k++) begin
        for (int g = 0; g < NUM_GROUPS; g++) begin
          variant = half + k + g;
          pairs_cross(g, k < 3 ? PAIRS_KEPT[k] : 1, CROSS_A_OFFSET[variant % 3], variant % 2 == 0);
        end
      end
    end

    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      ready_mode[n] = READY_LOW;
    end
    for (int first = 0; first < NUM_BEAMS; first += NUM_OUTPUTS) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        for (int v = 0; v < 2; v++) begin
          pairs_newer(first, g, (2 * g + v + first / NUM_OUTPUTS) % 4, v == 1, (g + v) % 2 == 0);
        end
      end
    end
    finish_test(pairs_symbols);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "records";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Bench state
    cycle = 0;
    watchdog_cycles = 100000;
    core_edges = 0;
    sync_edge = -1;
    restart_edge = -1;
    restart_count = 0;
    d2_edge = 1'b0;
    d4_edge = 1'b0;
    running = 1'b0;
    packet_open = 1'b0;
    packet_beam = 0;
    packet_command = 1'b0;
    packet_left = 0;
    last_beam = NUM_BEAMS - 1;
    beats_in = 0;
    input_stall_edges = 0;
    command_edge = -1;
    ready_percent = 100;
    ready_low_until = 0;
    delivered = 0;
    output_beats = 0;
    last_beat_cycle = 0;
    order_beam = -1;
    order_last_group = NUM_GROUPS - 1;
    order_checked = 0;
    spacing_on = 1'b0;
    between_on = 1'b0;
    spacing_from = 0;
    output_edges = 0;
    within_checked = 0;
    ready_low_edges = 0;
    scan_edges = 0;
    scan_sync_edge = -1;
    pt_sampled = '0;
    pt_previous = '0;
    pt_check_on = 1'b0;
    tvalid_check_on = 1'b0;
    match_content = 1'b0;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      items[b] = new();
      for (int g = 0; g < NUM_GROUPS; g++) begin
        last_number[b][g] = -1;
        started[b][g] = 0;
      end
    end
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      ready_mode[n] = READY_ALWAYS;
      open_symbol[n] = null;
      open_beat[n] = 0;
      last_taken_edge[n] = -1;
      between_checked[n] = 0;
      held_valid[n] = 1'b0;
      m_tready[n] = 1'b1;
    end

    // Port levels at time 0
    sync_in = 1'b0;
    rst_core_n = 1'b0;
    rst_d2_n = 1'b0;
    rst_d4_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdest = '0;
    s_axis_tuser = '0;
    pt_in = '0;

    if (self_test() != 0) begin
      fail("reference model self-test");
    end
    rng = new(longint'(seed) + 64'(test_name.len()) * 1000);
    model = new();
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "records":  test_records();
      "order":    test_order();
      "spacing":  test_spacing();
      "scan":     test_scan();
      "pipeline": test_pipeline();
      "context_complete":   test_context_complete();
      "live_starts":        test_live_starts();
      "live_starts_slots":  test_live_starts_slots();
      "guard_newer":        test_guard_newer();
      "guard_newer_ready":  test_guard_newer_ready();
      "restart_reset":      test_restart_reset();
      "context_rewrite":    test_context_rewrite();
      "context_early":      test_context_early();
      "context_race":       test_context_race();
      "context_newer":      test_context_newer();
      "context_cross":      test_context_cross();
      "context_cross_race": test_context_cross_race();
      "context_pairs":      test_context_pairs();
      "restart_context":    test_restart_context();
      "context_guard":      test_context_guard();
      "context_skip":       test_context_skip();
      "context_offset":     test_context_offset();
      "context_held":       test_context_held();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
