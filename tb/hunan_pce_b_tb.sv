// ============================================================================
// hunan_pce_b_tb.sv    Self-checking testbench of revision B
// ============================================================================

// Derived from the locked hunan_pce_tb. It checks against pce_model_b_pkg,
// whose uncorrectable flag holds to the end of the group symbol, and adds the
// runs ue_early, ue_late and ue_successive, which +sticky appends to the ecc
// run, with their case counts.

module hunan_pce_b_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pce_model_b_pkg::*;

  // --------------------------------------------------------------------------
  // Constants and settings
  // --------------------------------------------------------------------------

  localparam int  CP_NORMAL      = 72;
  localparam int  CP_LONG        = 136;
  localparam int  SYMBOL_BEATS   = 256;
  localparam int  TAIL_BEATS     = 130;
  localparam int  SYMBOL_CYCLES  = 8919;
  localparam int  FREQ_10KHZ     = 1365;
  localparam int  FREQ_50KHZ     = 6827;
  localparam int  READY_ALWAYS   = 0;
  localparam int  READY_RANDOM   = 1;
  localparam int  READY_LOW      = 2;
  localparam int  READY_BURSTS   = 3;
  localparam int  PHASE_HOLD     = -1;
  localparam int  PHASE_UNKNOWN  = -2;

  // Every s_axis_tdest value, and the first one that names no beam when the build has fewer
  localparam int  DEST_VALUES    = 8;
  localparam int  MISSING_BEAM   = NUM_BEAMS;

  // Four samples of one beam at 122.88 Msps, in 1 GHz clk_core cycles
  localparam real REAL_TIME_BEAT = 4.0 / 0.12288;

  string     test_name;
  int        seed;
  real       period_ns;
  pce_random rng;
  pce_random scan_rng;
  longint    watchdog_cycles;
  longint    trace_from;
  longint    trace_to;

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
  // Bench state
  // --------------------------------------------------------------------------

  // Cycle count and divider copy
  longint cycle;
  int     edge_phase;
  int     divider_count;
  bit     d2_level;
  bit     d4_level;
  bit     d2_rose;
  bit     d4_rose;
  bit     phase_known;
  int     restart_stage;
  bit     next_edge_d4;
  int     restarts;
  longint sync_cycle;

  // Values seen at the last clk_core edge and after it
  logic         pre_tready;
  logic [127:0] pre_tdata [NUM_OUTPUTS];
  logic         pre_tvalid [NUM_OUTPUTS];
  logic         pre_tlast [NUM_OUTPUTS];
  logic [7:0]   pre_tuser [NUM_OUTPUTS];
  logic [511:0] pre_pt_out;
  logic [511:0] pt_seen;
  int           pt_edges;

  // Input stream items, packets and pacing
  typedef struct {
    bit           command;
    logic [127:0] data;
    bit           symbol_start;
    bit           slot_start;
    longint       due;
  } item_t;

  // Wrapped, because the simulator mishandles methods of queues in arrays
  class item_queue;
    item_t entries [$];

    function int size();
      return entries.size();
    endfunction

    function void add(item_t item);
      entries.push_back(item);
    endfunction

    function item_t get(int index);
      return entries[index];
    endfunction

    function item_t take();
      return entries.pop_front();
    endfunction

    function void clear();
      entries.delete();
    endfunction
  endclass

  item_queue items [DEST_VALUES];
  bit     packet_open;
  int     packet_beam;
  bit     packet_command;
  int     packet_left;
  bit     packet_first;
  int     max_packet;
  int     long_packet_percent;
  int     bubble_percent;
  bit     junk_fields;
  bit     real_time;
  real    real_time_due [DEST_VALUES];
  bit     feed_model;
  int     driven_beam;
  bit     driven_command;
  longint beats_in;
  longint sample_beats_in;
  longint missing_beam_beats_in;
  longint input_stall_edges;
  longint ready_low_edges;

  // Output side
  int          ready_mode [NUM_OUTPUTS];
  int          ready_percent [NUM_OUTPUTS];
  int          ready_run [NUM_OUTPUTS];
  int          ready_run_max [NUM_OUTPUTS];
  group_symbol open_symbol [NUM_OUTPUTS];
  int          open_beat [NUM_OUTPUTS];
  logic        held_valid [NUM_OUTPUTS];
  logic [127:0] held_data [NUM_OUTPUTS];
  logic        held_last [NUM_OUTPUTS];
  logic [7:0]  held_user [NUM_OUTPUTS];
  logic        beat_waited [NUM_OUTPUTS];
  int          delivered;
  longint      delivered_cycle [$];
  int          started_count [NUM_BEAMS][NUM_GROUPS];
  logic [23:0] delivered_freq [NUM_BEAMS][NUM_GROUPS][64];
  int          corrected_beats;
  int          uncorrectable_beats;
  int          output_beats;

  // Grant order of one beam served alone
  int          order_beam;
  int          order_last_group;
  int          order_checked;

  // Model
  pce_model    model;
  pce_model    match_model;

  // Reset episodes
  bit     episode;
  longint episode_fall;
  longint episode_release;
  bit     episode_tready_fell;
  bit     episode_outputs_cut;
  int     accepted_in_fall_window;
  int     episodes;
  bit     first_access_due;
  int     first_accesses;

  // Reset timing at the ports
  localparam int ENGINE_RUNNING  = 0;
  localparam int ENGINE_CUTTING  = 1;
  localparam int ENGINE_HELD     = 2;
  localparam int RELEASE_LOW     = -1;
  localparam int RELEASE_UNTIMED = -2;

  int     engine_state;
  longint cut_edge;
  int     cut_d2_edges;
  int     cut_d4_edges;
  bit     cut_ready_low;
  bit     ready_low_in_reset;
  longint d2_edges;
  longint release_core;
  longint release_d2;
  longint release_d4;
  logic   edge_tready [NUM_OUTPUTS];
  int     timed_cuts;
  int     held_into_cut;
  int     timed_rises;
  bit     startup_timed;

  // Checks in force
  bit     checks_on;
  bit     x_check_on;
  bit     hold_check_on;
  bit     no_ready_drop;
  string  ready_rule;

  event   step_done;

  // --------------------------------------------------------------------------
  // Failure and clocks
  // --------------------------------------------------------------------------

  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $realtime);
    $fatal(1, "%s", message);
  endfunction

  initial begin
    clk_core = 1'b0;
    scan_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      forever #5.0 scan_clk = ~scan_clk;
    join_none
  end

  // Scan stays in functional mode, and its inputs toggle to show that they do nothing
  always @(negedge scan_clk) begin
    if (scan_rng != null) begin
      scan_in <= 16'(scan_rng.word());
    end
  end

  // --------------------------------------------------------------------------
  // Values at each clk_core edge
  // --------------------------------------------------------------------------

  // Read in the edge's active region, before any register of the design moves
  always @(posedge clk_core) begin
    if ($realtime > 0) begin
      pre_tready = s_axis_tready;
      pre_pt_out = pt_out;
      for (int n = 0; n < NUM_OUTPUTS; n++) begin
        pre_tdata[n] = m_tdata[n];
        pre_tvalid[n] = m_tvalid[n];
        pre_tlast[n] = m_tlast[n];
        pre_tuser[n] = m_tuser[n];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Divider copy
  // --------------------------------------------------------------------------

  // Count p and both clock levels after the edge just passed. After a sync pulse captured at E0,
  // p steps at E1 to E3 but waits at 3, and E4 loads 0, so both clocks rise at E4.
  function automatic void track_phase();
    bit sync_seen;
    bit ignored;
    bit hold;
    int count_next;
    bit d2_next;
    bit d4_next;

    sync_seen = (sync_in === 1'b1);
    ignored = (restart_stage >= 1 && restart_stage <= 3);
    hold = ignored && divider_count == 3;

    if (restart_stage == 4) begin
      count_next = 0;
    end else if (hold) begin
      count_next = divider_count;
    end else begin
      count_next = (divider_count + 1) % 4;
    end
    if (restart_stage != 0) begin
      restart_stage = (restart_stage + 1) % 5;
    end

    d2_next = (count_next == 0 || count_next == 2);
    d4_next = (count_next == 0 || count_next == 1);
    d2_rose = phase_known && d2_next && !d2_level;
    d4_rose = phase_known && d4_next && !d4_level;
    edge_phase = phase_known ? (hold ? PHASE_HOLD : count_next) : PHASE_UNKNOWN;

    // The first restart reaches a known state at E4 whatever the divider held before
    if (!phase_known && restart_stage == 0 && restarts > 0 && !ignored) begin
      phase_known = 1'b1;
      d2_rose = 1'b1;
      d4_rose = 1'b1;
      edge_phase = 0;
    end
    divider_count = count_next;
    d2_level = d2_next;
    d4_level = d4_next;

    if (sync_seen && !ignored) begin
      restart_stage = 1;
      restarts++;
      sync_cycle = cycle;
    end

    // Rising edge of clk_d4 at the next clk_core edge, for the assertions
    if (restart_stage >= 1 && restart_stage <= 3) begin
      next_edge_d4 = 1'b0;
    end else if (restart_stage == 4) begin
      next_edge_d4 = phase_known;
    end else begin
      next_edge_d4 = phase_known && divider_count == 3;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Input stream
  // --------------------------------------------------------------------------

  function automatic logic [15:0] random_component();
    logic [15:0] value;
    value = 16'(rng.word());
    if (rng.chance(4)) begin
      case (rng.range(0, 3))
        0:       value = 16'h7FFF;
        1:       value = 16'h8000;
        2:       value = 16'h8001;
        default: value = 16'h0000;
      endcase
    end
    return value;
  endfunction

  function automatic logic [127:0] random_beat();
    logic [127:0] data;
    for (int k = 0; k < 4; k++) begin
      data[32*k +: 16] = random_component();
      data[32*k+16 +: 16] = random_component();
    end
    return data;
  endfunction

  function automatic logic [127:0] random_wide();
    logic [127:0] data;
    for (int k = 0; k < 4; k++) begin
      data[32*k +: 32] = rng.word();
    end
    return data;
  endfunction

  function automatic void push_item(int beam, bit command, logic [127:0] data, bit symbol_start, bit slot_start);
    item_t item;
    item.command = command;
    item.data = data;
    item.symbol_start = symbol_start;
    item.slot_start = slot_start;
    item.due = 0;
    if (real_time && !command) begin
      item.due = longint'(real_time_due[beam]);
      real_time_due[beam] += REAL_TIME_BEAT;
    end
    items[beam].add(item);
  endfunction

  function automatic void push_samples(int beam, int beats);
    for (int i = 0; i < beats; i++) begin
      push_item(beam, 1'b0, random_beat(), 1'b0, 1'b0);
    end
  endfunction

  function automatic void push_start(int beam, bit slot_start);
    push_item(beam, 1'b0, random_beat(), 1'b1, slot_start);
  endfunction

  function automatic void push_context(int beam, int group, bit enable, int offset, int freq, int phase);
    logic [127:0] data;
    data = '0;
    if (junk_fields) begin
      data = random_wide();
    end
    data[1:0] = 2'd0;
    data[5:4] = 2'(group);
    data[8] = enable;
    data[73:64] = 10'(offset);
    data[97:74] = 24'(freq);
    data[121:98] = 24'(phase);
    push_item(beam, 1'b1, data, 1'b0, 1'b0);
  endfunction

  function automatic void push_inject(int beam, logic [38:0] mask);
    logic [127:0] data;
    data = '0;
    if (junk_fields) begin
      data = random_wide();
    end
    data[1:0] = 2'd1;
    data[102:64] = mask;
    push_item(beam, 1'b1, data, 1'b0, 1'b0);
  endfunction

  // A command that must change nothing: codes 2 and 3, or a write to group 3
  function automatic void push_idle_command(int beam);
    logic [127:0] data;
    data = random_wide();
    case (rng.range(0, 2))
      0:       data[1:0] = 2'd2;
      1:       data[1:0] = 2'd3;
      default: begin
        data[1:0] = 2'd0;
        data[5:4] = 2'd3;
      end
    endcase
    push_item(beam, 1'b1, data, 1'b0, 1'b0);
  endfunction

  function automatic int queued_items();
    int count;
    count = 0;
    for (int b = 0; b < DEST_VALUES; b++) begin
      count += items[b].size();
    end
    return count;
  endfunction

  function automatic void flush_input();
    for (int b = 0; b < DEST_VALUES; b++) begin
      items[b].clear();
    end
    packet_open = 1'b0;
    s_axis_tvalid = 1'b0;
  endfunction

  function automatic void start_real_time();
    real_time = 1'b1;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      real_time_due[b] = real'(cycle) + 16.0 + real'(b) * REAL_TIME_BEAT / real'(NUM_BEAMS);
    end
  endfunction

  // Picks the next beat after a transfer or an idle edge
  function automatic void next_beat();
    int     eligible [$];
    int     beam;
    int     available;
    int     length;
    longint earliest;
    item_t  item;

    if (bubble_percent > 0 && rng.chance(bubble_percent)) begin
      return;
    end

    if (!packet_open) begin
      eligible.delete();
      for (int b = 0; b < DEST_VALUES; b++) begin
        if (items[b].size() > 0 && items[b].get(0).due <= cycle) begin
          eligible.push_back(b);
        end
      end
      if (eligible.size() == 0) begin
        return;
      end

      beam = eligible[rng.range(0, eligible.size() - 1)];
      if (real_time) begin
        earliest = items[beam].get(0).due;
        foreach (eligible[i]) begin
          if (items[eligible[i]].get(0).due < earliest) begin
            earliest = items[eligible[i]].get(0).due;
            beam = eligible[i];
          end
        end
      end

      available = 0;
      while (available < items[beam].size() && available < 8 &&
             items[beam].get(available).command == items[beam].get(0).command) begin
        available++;
      end
      length = rng.range(1, max_packet);
      if (long_packet_percent > 0 && rng.chance(long_packet_percent)) begin
        length = rng.range(5, 8);
      end
      if (length > available) begin
        length = available;
      end

      packet_beam = beam;
      packet_command = items[beam].get(0).command;
      packet_left = length;
      packet_first = 1'b1;
      packet_open = 1'b1;
    end

    item = items[packet_beam].take();
    s_axis_tdata = item.data;
    s_axis_tlast = (packet_left == 1);
    s_axis_tdest = 3'(packet_beam);
    s_axis_tuser[0] = packet_command;
    driven_beam = packet_beam;
    driven_command = packet_command;
    if (packet_command) begin
      s_axis_tuser[2:1] = 2'b00;
    end else begin
      s_axis_tuser[2:1] = {item.slot_start, item.symbol_start};
    end

    // Fields that the port must ignore
    if (junk_fields) begin
      if (!packet_first) begin
        s_axis_tdest = 3'(rng.range(0, DEST_VALUES - 1));
        s_axis_tuser[0] = 1'(rng.range(0, 1));
      end
      if (packet_command || item.slot_start) begin
        s_axis_tuser[1] = 1'(rng.range(0, 1));
      end
      if (packet_command) begin
        s_axis_tuser[2] = 1'(rng.range(0, 1));
      end
    end

    s_axis_tvalid = 1'b1;
    packet_first = 1'b0;
    packet_left--;
    if (packet_left == 0) begin
      packet_open = 1'b0;
    end
  endfunction

  function automatic bit resets_released();
    return rst_core_n === 1'b1 && rst_d2_n === 1'b1 && rst_d4_n === 1'b1;
  endfunction

  // Work at a clk_d2 edge: the transfer, the pass-through bus and the next beat
  function automatic void input_edge();
    logic [511:0] next_pt;

    // The first edge with s_axis_tready high after a reset takes the beat that waits
    if (first_access_due && pre_tready === 1'b1) begin
      first_access_due = 1'b0;
      if (s_axis_tvalid) begin
        first_accesses++;
      end
    end

    if (s_axis_tvalid && pre_tready === 1'b1) begin
      beats_in++;
      if (!driven_command) begin
        sample_beats_in++;
      end
      if (driven_beam >= NUM_BEAMS) begin
        missing_beam_beats_in++;
      end
      if (episode && !episode_tready_fell) begin
        accepted_in_fall_window++;
      end else if (episode && !resets_released()) begin
        fail("beat accepted while a reset is asserted");
      end
      if (feed_model) begin
        model.accept(s_axis_tdata, s_axis_tlast, s_axis_tdest, s_axis_tuser);
      end
      s_axis_tvalid = 1'b0;
    end else if (s_axis_tvalid) begin
      input_stall_edges++;
    end

    if (!s_axis_tvalid) begin
      next_beat();
    end

    // Two clk_d2 stages from pin to pin
    if (checks_on && pt_edges >= 2 && pt_out !== pt_seen) begin
      fail($sformatf("pt_out is %h, expected the pt_in of the previous clk_d2 edge %h", pt_out, pt_seen));
    end
    pt_seen = pt_in;
    pt_edges++;
    for (int k = 0; k < 16; k++) begin
      next_pt[32*k +: 32] = rng.word();
    end
    pt_in = next_pt;
  endfunction

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  function automatic string tag_text(int beam, int group, int number);
    return $sformatf("beam %0d group %0d symbol %0d", beam, group, number);
  endfunction

  // A beam is read by one lane at a time, so its first beats leave in grant order. With all three
  // windows written at every grant, round robin from the last pair gives the groups in turn.
  function automatic void check_order(int n, int beam, int group, int number);
    if (order_last_group >= 0 && group != (order_last_group + 1) % NUM_GROUPS) begin
      fail($sformatf("output %0d: %s started after group %0d, out of round-robin order", n,
                     tag_text(beam, group, number), order_last_group));
    end
    order_last_group = group;
    order_checked++;
  endfunction

  function automatic void check_beat(int n, logic [127:0] data, logic last, logic [7:0] user);
    group_symbol symbol;
    int          beam;
    int          group;
    int          beat;
    logic [1:0]  flags;

    output_beats++;
    beam = int'(user[2:0]);
    group = int'(user[4:3]);

    if (open_symbol[n] == null) begin
      if (!user[7]) begin
        fail($sformatf("output %0d: beat with tag %h is not a first beat and no group symbol is open", n, user));
      end
      if (beam >= NUM_BEAMS) begin
        fail($sformatf("output %0d: tag %h names beam %0d, which the build does not have", n, user, beam));
      end
      if (group >= NUM_GROUPS) begin
        fail($sformatf("output %0d: tag %h names group 3", n, user));
      end
      if (match_model.expected[beam][group].size() == 0) begin
        fail($sformatf("output %0d: unexpected group symbol of beam %0d group %0d", n, beam, group));
      end
      open_symbol[n] = match_model.expected[beam][group].take();
      open_beat[n] = 0;
      started_count[beam][group]++;
      if (beam == order_beam) begin
        check_order(n, beam, group, open_symbol[n].number);
      end
      if (open_symbol[n].number < 64) begin
        delivered_freq[beam][group][open_symbol[n].number] = open_symbol[n].freq;
      end
    end else if (user[7]) begin
      fail($sformatf("output %0d: first-beat flag at beat %0d of %s", n, open_beat[n],
                     tag_text(open_symbol[n].beam, open_symbol[n].group, open_symbol[n].number)));
    end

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

    flags = {user[6], user[5]};
    if (flags !== symbol.flags[beat]) begin
      fail($sformatf("output %0d: %s beat %0d has error flags %b, expected %b", n,
                     tag_text(beam, group, symbol.number), beat, flags, symbol.flags[beat]));
    end
    if (flags[0]) begin
      corrected_beats++;
    end
    if (flags[1]) begin
      uncorrectable_beats++;
    end

    if (last !== (beat == WINDOW_BEATS - 1)) begin
      fail($sformatf("output %0d: %s beat %0d has tlast %b", n, tag_text(beam, group, symbol.number), beat, last));
    end
    note_cases(n, symbol, beat);

    open_beat[n]++;
    if (open_beat[n] == WINDOW_BEATS) begin
      open_symbol[n] = null;
      delivered++;
      delivered_cycle.push_back(cycle);
    end
  endfunction

  function automatic logic next_ready(int n);
    if (cut_ready_low) begin
      return 1'b0;
    end
    case (ready_mode[n])
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return rng.chance(ready_percent[n]);
      READY_LOW:    return 1'b0;
      default: begin
        if (ready_run[n] <= 0) begin
          ready_run[n] = rng.range(1, ready_run_max[n]);
          return !m_tready[n];
        end
        ready_run[n]--;
        return m_tready[n];
      end
    endcase
  endfunction

  // Work at a clk_d4 edge: transfers and the next ready
  function automatic void output_edge();
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      beat_waited[n] = held_valid[n];
      held_valid[n] = 1'b0;
      if (checks_on && pre_tvalid[n] === 1'b1) begin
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
  // Reset episodes
  // --------------------------------------------------------------------------

  function automatic void begin_episode();
    episode = 1'b1;
    episode_fall = cycle;
    episode_release = -1;
    episode_tready_fell = 1'b0;
    episode_outputs_cut = 1'b0;
    accepted_in_fall_window = 0;
    hold_check_on = 1'b0;
    match_model = model;
    model = new();
    feed_model = 1'b0;
    episodes++;

    // The FFT holds every beat from here to the cut, so each waiting beat shows how long the output runs
    if (ready_low_in_reset) begin
      cut_ready_low = 1'b1;
      for (int n = 0; n < NUM_OUTPUTS; n++) begin
        m_tready[n] = 1'b0;
      end
    end
  endfunction

  // Group symbols in progress are cut off, and the fresh model takes over
  function automatic void cut_outputs();
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      open_symbol[n] = null;
      held_valid[n] = 1'b0;
    end
    match_model = model;
    episode_outputs_cut = 1'b1;
  endfunction

  // The simulator may stop at the $error, so it carries the whole failure line
  function automatic void timing_error(string message);
    $error("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    fail(message);
  endfunction

  // Ordinal of the first clk_d2 edge at which the input is sampled high on its own clock's edges
  function automatic longint next_release(logic level, bit sampled, longint reference);
    if (level !== 1'b1) begin
      return RELEASE_LOW;
    end
    if (reference == RELEASE_LOW && !phase_known) begin
      return RELEASE_UNTIMED;
    end
    if (reference == RELEASE_LOW && sampled) begin
      return d2_edges;
    end
    return reference;
  endfunction

  function automatic bit release_untimed();
    return release_core == RELEASE_UNTIMED || release_d2 == RELEASE_UNTIMED || release_d4 == RELEASE_UNTIMED;
  endfunction

  function automatic void engine_up();
    engine_state = ENGINE_RUNNING;
    if (episode) begin
      episode = 1'b0;
      hold_check_on = 1'b1;
      first_access_due = 1'b1;
    end
  endfunction

  // From edge R, the first that samples a reset low, to the second clk_d2 and clk_d4 edges after it
  function automatic void watch_cut(bit d2_edge, bit d4_edge);
    if (d2_edge) begin
      cut_d2_edges++;
    end
    if (d4_edge) begin
      cut_d4_edges++;
    end

    // Before the cut an output runs as usual, so a beat that waits stays
    if (d4_edge && cut_d4_edges < 2) begin
      for (int n = 0; n < NUM_OUTPUTS; n++) begin
        if (pre_tvalid[n] === 1'b1 && edge_tready[n] === 1'b0) begin
          if (m_tvalid[n] !== 1'b1) begin
            timing_error($sformatf("m%0d_axis_tvalid fell on clk_d4 edge %0d after edge R of a reset (cycle %0d), expected to hold its beat until the second",
                                   n, cut_d4_edges, cut_edge));
          end
          if (m_tdata[n] !== pre_tdata[n] || m_tlast[n] !== pre_tlast[n] || m_tuser[n] !== pre_tuser[n]) begin
            timing_error($sformatf("output %0d changed a waiting beat on clk_d4 edge %0d after edge R of a reset (cycle %0d)",
                                   n, cut_d4_edges, cut_edge));
          end
          held_into_cut++;
        end
      end
    end

    // Beats accepted up to this edge may be lost, and none after
    if (cut_d2_edges >= 2) begin
      if (s_axis_tready !== 1'b0) begin
        timing_error($sformatf("s_axis_tready is %b after clk_d2 edge %0d after edge R of a reset (cycle %0d), expected 0 from the second",
                               s_axis_tready, cut_d2_edges, cut_edge));
      end
      if (!episode_tready_fell) begin
        episode_tready_fell = 1'b1;
        $display("%0d beats accepted up to the second clk_d2 edge after the reset", accepted_in_fall_window);
        flush_input();
        feed_model = 1'b1;
      end
    end

    if (cut_d4_edges >= 2) begin
      for (int n = 0; n < NUM_OUTPUTS; n++) begin
        if (m_tvalid[n] !== 1'b0) begin
          timing_error($sformatf("m%0d_axis_tvalid is %b after clk_d4 edge %0d after edge R of a reset (cycle %0d), expected 0 from the second",
                                 n, m_tvalid[n], cut_d4_edges, cut_edge));
        end
      end
      cut_outputs();
      cut_ready_low = 1'b0;
      timed_cuts++;
      engine_state = ENGINE_HELD;
    end
  endfunction

  // s_axis_tready rises 17, 18 or 19 clk_d2 edges after the release of rst_core_n, rst_d2_n or rst_d4_n
  function automatic void watch_release(bit d2_edge);
    longint rise;

    if (episode) begin
      for (int n = 0; n < NUM_OUTPUTS; n++) begin
        if (m_tvalid[n] !== 1'b0) begin
          timing_error($sformatf("m%0d_axis_tvalid rose while the engine is in reset", n));
        end
      end
    end

    if (!resets_released() || release_core == RELEASE_LOW || release_d2 == RELEASE_LOW ||
        release_d4 == RELEASE_LOW) begin
      if (episode && s_axis_tready !== 1'b0) begin
        timing_error("s_axis_tready is not 0 while a reset is asserted");
      end
      return;
    end

    // Released before the first sync pulse: startup applies its own bound
    if (release_untimed()) begin
      return;
    end

    if (episode_release < 0) begin
      episode_release = cycle;
    end
    rise = release_core + 17;
    if (release_d2 + 18 > rise) begin
      rise = release_d2 + 18;
    end
    if (release_d4 + 19 > rise) begin
      rise = release_d4 + 19;
    end
    if (d2_edge && d2_edges == rise) begin
      if (s_axis_tready !== 1'b1) begin
        timing_error($sformatf("s_axis_tready did not rise on clk_d2 edge %0d, expected from the releases at clk_d2 edges %0d, %0d and %0d of rst_core_n, rst_d2_n and rst_d4_n",
                               d2_edges, release_core, release_d2, release_d4));
      end
      timed_rises++;
      engine_up();
    end else if (s_axis_tready !== 1'b0) begin
      timing_error($sformatf("s_axis_tready rose on clk_d2 edge %0d, expected on edge %0d from the releases at clk_d2 edges %0d, %0d and %0d of rst_core_n, rst_d2_n and rst_d4_n",
                             d2_edges, rise, release_core, release_d2, release_d4));
    end
  endfunction

  // Reset inputs as sampled at the edge just passed
  function automatic void watch_resets(bit d2_edge, bit d4_edge);
    if (d2_edge) begin
      d2_edges++;
    end
    release_core = next_release(rst_core_n, d2_edge, release_core);
    release_d2 = next_release(rst_d2_n, d2_edge, release_d2);
    release_d4 = next_release(rst_d4_n, d4_edge, release_d4);

    case (engine_state)
      ENGINE_RUNNING: begin
        if (rst_core_n !== 1'b1 || rst_d4_n !== 1'b1 || (d2_edge && rst_d2_n !== 1'b1)) begin
          if (!episode) begin
            fail("a reset input fell outside a reset episode of the bench");
          end
          engine_state = ENGINE_CUTTING;
          cut_edge = cycle;
          cut_d2_edges = 0;
          cut_d4_edges = 0;
        end
      end
      ENGINE_CUTTING: watch_cut(d2_edge, d4_edge);
      default: watch_release(d2_edge);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Every clk_core cycle, at the falling edge
  // --------------------------------------------------------------------------

  function automatic void step();
    bit    d2_edge;
    bit    d4_edge;
    string port_name;

    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles, %0d group symbols delivered, %0d expected, %0d items queued",
                     cycle, delivered, match_model.expected_count(), queued_items()));
    end

    track_phase();
    d2_edge = d2_rose;
    d4_edge = d4_rose;

    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("trace %0d: phase %0d sync %b resets %b%b%b tready %b>%b tvalid %b%b%b%b>%b%b%b%b ready %b%b%b%b s_tvalid %b",
               cycle, edge_phase, sync_in, rst_core_n, rst_d2_n, rst_d4_n, pre_tready, s_axis_tready,
               pre_tvalid[0], pre_tvalid[1], pre_tvalid[2], pre_tvalid[3],
               m_tvalid[0], m_tvalid[1], m_tvalid[2], m_tvalid[3],
               m_tready[0], m_tready[1], m_tready[2], m_tready[3], s_axis_tvalid);
    end

    // Outputs move only on their own clock's edges
    if (checks_on && phase_known) begin
      if (!d2_edge && (s_axis_tready !== pre_tready || pt_out !== pre_pt_out)) begin
        port_name = "pt_out";
        if (s_axis_tready !== pre_tready) begin
          port_name = "s_axis_tready";
        end
        fail($sformatf("%0s changed on clk_core edge E%0d of the last sync, which is no clk_d2 edge",
                       port_name, cycle - sync_cycle));
      end
      for (int n = 0; n < NUM_OUTPUTS; n++) begin
        if (!d4_edge && (m_tvalid[n] !== pre_tvalid[n] || m_tlast[n] !== pre_tlast[n] || m_tuser[n] !== pre_tuser[n] ||
                         (m_tvalid[n] === 1'b1 && m_tdata[n] !== pre_tdata[n]))) begin
          fail($sformatf("output %0d changed on clk_core edge E%0d of the last sync, which is no clk_d4 edge", n,
                         cycle - sync_cycle));
        end
      end
      if (scan_out !== 16'h0000) begin
        fail($sformatf("scan_out is %h in functional mode", scan_out));
      end
    end

    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      edge_tready[n] = m_tready[n];
    end
    if (phase_known && d2_edge) begin
      input_edge();
    end
    if (phase_known && d4_edge) begin
      output_edge();
    end
    watch_resets(d2_edge, d4_edge);
    if (no_ready_drop && s_axis_tready !== 1'b1) begin
      fail($sformatf("s_axis_tready fell while %s", ready_rule));
    end
  endfunction

  // An edge at time 0 from the initial value is no clock edge
  always @(negedge clk_core) begin
    if (model != null && $realtime > 0) begin
      step();
      -> step_done;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  for (genvar n = 0; n < NUM_OUTPUTS; n++) begin : g_output_rules
    // A beat that was not taken stays, unchanged, until it is
    a_hold: assert property (@(posedge clk_core) disable iff (!hold_check_on)
      (next_edge_d4 && held_valid[n]) |-> (m_tvalid[n] && m_tdata[n] == held_data[n] &&
                                           m_tlast[n] == held_last[n] && m_tuser[n] == held_user[n]))
      else fail($sformatf("output %0d dropped or changed a beat that was not taken", n));
  end

  a_known: assert property (@(posedge clk_core) disable iff (!x_check_on)
    !$isunknown({s_axis_tready, m0_axis_tvalid, m1_axis_tvalid, m2_axis_tvalid, m3_axis_tvalid,
                 m0_axis_tlast, m1_axis_tlast, m2_axis_tlast, m3_axis_tlast,
                 m0_axis_tuser, m1_axis_tuser, m2_axis_tuser, m3_axis_tuser, scan_out}))
    else fail("a control output is unknown after reset and sync");

  // --------------------------------------------------------------------------
  // Sequences used by the tests
  // --------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(step_done);
  endtask

  // Waits until the edge just passed had the given phase
  task automatic wait_phase(int phase);
    @(step_done);
    while (edge_phase != phase) begin
      @(step_done);
    end
  endtask

  // In phase, E0 leaves p at 0, so nothing changes
  task automatic sync_pulse(bit in_phase, int edge_after);
    if (in_phase) begin
      wait_phase(3);
    end else begin
      wait_phase(edge_after);
    end
    sync_in = 1'b1;
    @(step_done);
    sync_in = 1'b0;
  endtask

  // Reset inputs held for a time, each from its own fall to its own rise
  task automatic reset_pattern(int core_fall, int core_rise, int d2_fall, int d2_rise, int d4_fall, int d4_rise);
    int last_rise;
    last_rise = core_rise;
    if (d2_rise > last_rise) begin
      last_rise = d2_rise;
    end
    if (d4_rise > last_rise) begin
      last_rise = d4_rise;
    end
    for (int t = 0; t <= last_rise; t++) begin
      if (t == core_fall || t == d2_fall || t == d4_fall) begin
        if (!episode) begin
          begin_episode();
        end
      end
      if (t == core_fall) begin
        rst_core_n = 1'b0;
      end
      if (t == d2_fall) begin
        rst_d2_n = 1'b0;
      end
      if (t == d4_fall) begin
        rst_d4_n = 1'b0;
      end
      if (t == core_rise) begin
        rst_core_n = 1'b1;
      end
      if (t == d2_rise) begin
        rst_d2_n = 1'b1;
      end
      if (t == d4_rise) begin
        rst_d4_n = 1'b1;
      end
      if (t < last_rise) begin
        @(step_done);
      end
    end
    episode_release = cycle;
  endtask

  // One or more resets of the same length, falling in core cycle phase
  task automatic reset_pulse(bit core, bit d2, bit d4, int length, int phase);
    if (phase >= 0) begin
      wait_phase(phase);
    end
    $display("reset %s%s%s for %0d cycles from phase %0d at cycle %0d", core ? "rst_core_n " : "", d2 ? "rst_d2_n " : "",
             d4 ? "rst_d4_n " : "", length, edge_phase, cycle);
    reset_pattern(core ? 0 : -1, core ? length : -1, d2 ? 0 : -1, d2 ? length : -1, d4 ? 0 : -1, d4 ? length : -1);
  endtask

  task automatic wait_episode_end();
    while (episode) begin
      @(step_done);
    end
  endtask

  // Resets from time 0 and the first sync pulse, in either order
  task automatic startup(bit release_first);
    longint reference;
    int     limit;
    bit     seen_low;

    rst_core_n = 1'b0;
    rst_d2_n = 1'b0;
    rst_d4_n = 1'b0;
    feed_model = 1'b1;
    wait_cycles(4);
    if (release_first) begin
      wait_cycles(36);
      rst_core_n = 1'b1;
      rst_d2_n = 1'b1;
      rst_d4_n = 1'b1;
      wait_cycles(20);
      sync_in = 1'b1;
      @(step_done);
      sync_in = 1'b0;

      // Bench bound: the divided resets wait for the sync and a few divided edges
      limit = 100;
    end else begin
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
      startup_timed = 1'b1;
      limit = 48;
    end

    // Released while the dividers run, the rise is checked to the edge on the way
    reference = cycle;
    seen_low = !release_first;
    while (engine_state != ENGINE_RUNNING) begin
      if (s_axis_tready === 1'b0) begin
        seen_low = 1'b1;
      end
      if (release_untimed() && seen_low && s_axis_tready === 1'b1) begin
        $display("s_axis_tready rose %0d cycles after the sync pulse, for resets released before it", cycle - sync_cycle);
        engine_up();
      end else if (cycle - reference >= limit) begin
        fail($sformatf("s_axis_tready did not rise within %0d clk_core cycles of the start", limit));
      end else begin
        @(step_done);
      end
    end
    checks_on = 1'b1;
    hold_check_on = 1'b1;
    x_check_on = 1'b1;
    $display("engine out of reset at cycle %0d", cycle);
  endtask

  // Waits for every queued beat to be sent
  task automatic wait_input_sent();
    while (queued_items() > 0 || packet_open || s_axis_tvalid) begin
      @(step_done);
    end
  endtask

  // Waits for every expected group symbol to be delivered
  task automatic wait_drained();
    wait_input_sent();
    while (match_model.expected_count() > 0 || open_symbol[0] != null || open_symbol[1] != null ||
           open_symbol[2] != null || open_symbol[3] != null) begin
      @(step_done);
    end
  endtask

  task automatic finish_test(int minimum_symbols);
    wait_drained();

    // Nothing more may come out
    wait_cycles(400);
    if (delivered < minimum_symbols) begin
      fail($sformatf("only %0d group symbols delivered, the test needs %0d", delivered, minimum_symbols));
    end
    $display("%0d beats in, %0d group symbols out, %0d output beats, %0d corrected and %0d uncorrectable beats",
             beats_in, delivered, output_beats, corrected_beats, uncorrectable_beats);
    $display("%0d input edges waiting, %0d output edges not ready, %0d sync restarts, %0d cycles",
             input_stall_edges, ready_low_edges, restarts, cycle);
    $display("%0d resets, %0d of them followed by a transfer on the first edge with s_axis_tready high",
             episodes, first_accesses);
    $display("%0d reset cuts and %0d releases checked to the edge, %0d waiting beats held up to a cut",
             timed_cuts, timed_rises, held_into_cut);
    if (timed_cuts != episodes || timed_rises != episodes + int'(startup_timed)) begin
      fail($sformatf("%0d resets and %0d releases, of which %0d cuts and %0d releases were timed", episodes,
                     episodes + int'(startup_timed), timed_cuts, timed_rises));
    end
    if (ready_low_in_reset && held_into_cut == 0) begin
      fail("no output held a waiting beat into a reset, so the output cut was not timed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Context plans
  // --------------------------------------------------------------------------

  typedef struct {
    bit enable;
    int offset;
    int freq;
    int phase;
  } context_t;

  context_t plan [NUM_BEAMS][NUM_GROUPS];

  function automatic int random_freq();
    return rng.range(-FREQ_50KHZ, FREQ_50KHZ);
  endfunction

  // Mostly the offsets that software uses, sometimes up to 1,023
  function automatic int random_offset();
    if (rng.chance(10)) begin
      return rng.range(513, 1023);
    end
    return rng.range(0, 512);
  endfunction

  // The simulator evaluates both arms of ?:, so draws sit in if statements
  function automatic int random_phase();
    return int'(rng.word() >> 8);
  endfunction

  function automatic void set_plan(int beam, int group, bit enable, int offset, int freq, int phase);
    plan[beam][group].enable = enable;
    plan[beam][group].offset = offset;
    plan[beam][group].freq = freq;
    plan[beam][group].phase = phase;
  endfunction

  // Draws the frequency word first and the phase second, in every simulator
  function automatic void random_plan(int beam, int group, bit enable, int offset);
    int freq;
    int phase;
    freq = random_freq();
    phase = random_phase();
    set_plan(beam, group, enable, offset, freq, phase);
  endfunction

  function automatic void push_plan(int beam);
    for (int g = 0; g < NUM_GROUPS; g++) begin
      push_context(beam, g, plan[beam][g].enable, plan[beam][g].offset, plan[beam][g].freq, plan[beam][g].phase);
    end
  endfunction

  // Symbols of one slot; the plan is written after the start beat of symbol 3, the earliest allowed beat
  function automatic void push_slot(int beam, int symbols, bit long_first, bit write_plan);
    for (int s = 0; s < symbols; s++) begin
      push_samples(beam, ((s == 0 && long_first) ? CP_LONG : CP_NORMAL) / 4);
      push_start(beam, s == 0);
      if (s == 3 && write_plan) begin
        push_plan(beam);
      end
      push_samples(beam, SYMBOL_BEATS - 1);
    end
  endfunction

  function automatic void all_ready(int mode, int percent);
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      ready_mode[n] = mode;
      ready_percent[n] = percent;
      ready_run[n] = 0;
      ready_run_max[n] = 64;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Test: sustained workload and throughput figure
  // --------------------------------------------------------------------------

  task automatic test_workload();
    int     symbols;
    int     per_period;
    int     measured;
    longint first;
    longint last;
    int     figure;

    symbols = 6;
    per_period = NUM_BEAMS * NUM_GROUPS;
    watchdog_cycles = 90000;
    startup(1'b0);

    // Offsets spread evenly from 0 to 512 over the beam and group pairs
    for (int b = 0; b < NUM_BEAMS; b++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        random_plan(b, g, 1'b1, ((NUM_GROUPS * b + g) * 512 + (per_period - 1) / 2) / (per_period - 1));
      end
      push_plan(b);
      push_slot(b, symbols, 1'b1, 1'b0);
      push_samples(b, TAIL_BEATS);
    end

    // A second sync in phase during traffic changes nothing
    wait_cycles(15000);
    sync_pulse(1'b1, 0);

    while (delivered < per_period * symbols) begin
      @(step_done);
    end

    // From the end of the second symbol period to the last delivery, per 24 group symbols
    measured = per_period * (symbols - 2);
    first = delivered_cycle[2 * per_period - 1];
    last = delivered_cycle[per_period * symbols - 1];
    figure = int'(((last - first) * 24 + measured / 2) / measured);
    $display("%0d group symbols per symbol period, %0d and %0d delivered at cycles %0d and %0d",
             per_period, 2 * per_period, per_period * symbols, first, last);
    $display("FIGURE symbol_period_cycles %0d", figure);
    finish_test(per_period * symbols);
  endtask

  // --------------------------------------------------------------------------
  // Test: slots with new words at the earliest beat, and one early write
  // --------------------------------------------------------------------------

  task automatic test_slots();
    int early_freq;
    int early_phase;
    int old_freq;
    int slot_symbols [4];

    watchdog_cycles = 200000;
    slot_symbols = '{4, 4, 4, 2};
    all_ready(READY_RANDOM, 70);
    startup(1'b0);

    // Offsets 0 and 512 on every beam, 10 and 50 kHz on beam 0
    for (int b = 0; b < 4; b++) begin
      random_plan(b, 0, 1'b1, 0);
      random_plan(b, 1, 1'b1, 512);
      random_plan(b, 2, b != 3, 100 + 97 * b);
    end
    plan[0][0].freq = FREQ_10KHZ;
    plan[0][1].freq = FREQ_50KHZ;
    plan[2][0].freq = -FREQ_10KHZ;
    plan[2][1].freq = -FREQ_50KHZ;

    for (int b = 0; b < 4; b++) begin
      push_plan(b);
    end

    for (int slot = 0; slot < 4; slot++) begin
      // New words for the next slot
      for (int b = 0; b < 4; b++) begin
        for (int g = 0; g < NUM_GROUPS; g++) begin
          plan[b][g].phase = random_phase();
          if (!(b == 0 && g < 2) && !(b == 2 && g < 2)) begin
            plan[b][g].freq = random_freq();
          end else begin
            plan[b][g].freq = -plan[b][g].freq;
          end
        end
      end

      for (int b = 0; b < 4; b++) begin
        if (b == 1 && slot == 2) begin
          // Beam 1 stops after the start beat of slot 2
          push_samples(b, CP_NORMAL / 4);
          push_start(b, 1'b1);
        end else begin
          push_slot(b, slot_symbols[slot], slot == 0, slot < 3);
        end
      end

      if (slot == 2) begin
        // Early write: group 1 symbol 6 has started, and symbol 7, whose window ends 440 samples
        // after the slot start, has not. Symbol 7 takes the new words, and symbols 4 to 6 keep theirs.
        while (started_count[1][1] < 7) begin
          @(step_done);
        end
        old_freq = int'(delivered_freq[1][1][6]);
        early_freq = random_freq();
        early_phase = random_phase();
        push_context(1, 1, 1'b1, 512, early_freq, early_phase);
        push_samples(1, SYMBOL_BEATS - 1);
        for (int s = 1; s < slot_symbols[slot]; s++) begin
          push_samples(1, CP_NORMAL / 4);
          push_start(1, 1'b0);
          if (s == 3) begin
            push_plan(1);
          end
          push_samples(1, SYMBOL_BEATS - 1);
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      push_samples(b, TAIL_BEATS);
    end

    wait_drained();
    if (delivered_freq[1][1][7] != 24'(early_freq) || delivered_freq[1][1][6] != 24'(old_freq) ||
        24'(early_freq) == 24'(old_freq)) begin
      fail($sformatf("early write: symbol 7 used frequency word %h (written %h), symbol 6 used %h (before %h)",
                     delivered_freq[1][1][7], 24'(early_freq), delivered_freq[1][1][6], 24'(old_freq)));
    end
    $display("early write took effect on symbol 7 and not on symbol 6");
    finish_test(4 * 3 * 14 - 14);
  endtask

  // --------------------------------------------------------------------------
  // Test: real-time input with offsets jumping from 512 to 0
  // --------------------------------------------------------------------------

  task automatic test_realtime();
    longint watch_from;
    longint watch_to;
    longint samples_before;
    real    offered;
    real    wanted;

    watchdog_cycles = 90000;
    startup(1'b0);
    max_packet = 2;
    start_real_time();
    watch_from = cycle + SYMBOL_CYCLES;

    for (int b = 0; b < NUM_BEAMS; b++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        random_plan(b, g, 1'b1, 512);
      end
      push_plan(b);
      for (int g = 0; g < NUM_GROUPS; g++) begin
        random_plan(b, g, 1'b1, 0);
      end
      push_slot(b, 4, 1'b1, 1'b1);
      push_slot(b, 3, 1'b0, 1'b0);
      push_samples(b, TAIL_BEATS);
    end

    watch_to = 0;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      if (items[b].get(items[b].size() - 1).due > watch_to) begin
        watch_to = items[b].get(items[b].size() - 1).due;
      end
    end

    wait_cycles(int'(watch_from - cycle));
    no_ready_drop = 1'b1;
    ready_rule = "the input is offered at the real-time rate";
    samples_before = sample_beats_in;
    $display("s_axis_tready watched from cycle %0d to %0d", cycle, watch_to);
    while (cycle < watch_to) begin
      @(step_done);
    end
    no_ready_drop = 1'b0;

    // Every beam at 1,096 samples per 8,919 cycles
    offered = 4.0 * real'(sample_beats_in - samples_before) / real'(watch_to - watch_from);
    wanted = 4.0 * real'(NUM_BEAMS) / REAL_TIME_BEAT;
    $display("input taken at %0.4f samples per cycle, %0d beams at real time give %0.4f", offered, NUM_BEAMS, wanted);
    if (offered < 0.995 * wanted || offered > 1.005 * wanted) begin
      fail($sformatf("the input ran at %0.4f samples per cycle instead of %0.4f", offered, wanted));
    end
    finish_test(NUM_BEAMS * NUM_GROUPS * 7);
  endtask

  // --------------------------------------------------------------------------
  // Test: long cyclic prefix with offsets 0, 256 and 512
  // --------------------------------------------------------------------------

  task automatic test_longcp();
    watchdog_cycles = 80000;
    startup(1'b0);

    for (int b = 0; b < NUM_BEAMS; b++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        random_plan(b, g, 1'b1, b < 4 ? 256 * g : 512);
      end
      push_plan(b);
      for (int g = 0; g < NUM_GROUPS; g++) begin
        plan[b][g].freq = random_freq();
        plan[b][g].phase = random_phase();
      end
      push_slot(b, 4, 1'b1, 1'b1);
      push_slot(b, 1, 1'b1, 1'b0);
      push_samples(b, TAIL_BEATS);
    end
    finish_test(NUM_BEAMS * NUM_GROUPS * 5);
  endtask

  // --------------------------------------------------------------------------
  // Test: error injection
  // --------------------------------------------------------------------------

  function automatic logic [38:0] error_mask(int kind);
    logic [38:0] mask;
    int          first;
    int          second;
    mask = '0;
    first = rng.range(0, 38);
    second = (first + rng.range(1, 38)) % 39;
    case (kind)
      0: mask[rng.range(0, 31)] = 1'b1;
      1: mask[rng.range(32, 37)] = 1'b1;
      2: mask[38] = 1'b1;
      3: begin
        mask[first] = 1'b1;
        mask[second] = 1'b1;
      end
      4: begin
        while ($countones(mask) < 3) begin
          mask[rng.range(0, 38)] = 1'b1;
        end
      end
      default: begin
        while ($countones(mask) < 4) begin
          mask[rng.range(0, 38)] = 1'b1;
        end
      end
    endcase
    return mask;
  endfunction

  // Every kind of beat for a tdest value that names no beam: commands, starts and samples
  function automatic void push_missing_beam(int symbols);
    int offset;
    int freq;
    int phase;
    for (int s = 0; s < symbols; s++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        offset = rng.range(0, 512);
        freq = random_freq();
        phase = random_phase();
        push_context(MISSING_BEAM, g, 1'b1, offset, freq, phase);
      end
      push_inject(MISSING_BEAM, error_mask(rng.range(0, 5)));
      push_idle_command(MISSING_BEAM);
      push_samples(MISSING_BEAM, CP_NORMAL / 4);
      push_inject(MISSING_BEAM, error_mask(0));
      push_start(MISSING_BEAM, s % 2 == 0);
      push_samples(MISSING_BEAM, SYMBOL_BEATS - 1);
    end
  endfunction

  // Storage bit of a code word position
  function automatic int code_bit(int position);
    for (int j = 0; j < 6; j++) begin
      if (position == (1 << j)) begin
        return 32 + j;
      end
    end
    return data_bit_at[position];
  endfunction

  // Error k of a sweep over every parity and syndrome that the decoder tells apart: each single bit,
  // then a triple error for each syndrome above 38, then a double error for each syndrome
  localparam int SWEEP_ERRORS = 39 + 25 + 63;

  function automatic logic [38:0] sweep_error(int k);
    logic [38:0] mask;
    int          syndrome;
    mask = '0;
    if (k < 39) begin
      mask[k] = 1'b1;
    end else if (k < 64) begin
      mask[38] = 1'b1;
      mask[37] = 1'b1;
      mask[code_bit(k - 32)] = 1'b1;
    end else begin
      syndrome = k - 63;
      if (syndrome <= 38) begin
        mask[38] = 1'b1;
        mask[code_bit(syndrome)] = 1'b1;
      end else begin
        mask[37] = 1'b1;
        mask[code_bit(syndrome - 32)] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Sample beats, each with the next error of the sweep. The sweep is shorter than a window, and its
  // length is odd, so it meets every write queue entry in turn.
  int sweep_position [NUM_BEAMS];

  function automatic void push_swept(int beam, int beats);
    for (int i = 0; i < beats; i++) begin
      push_inject(beam, sweep_error(sweep_position[beam]));
      sweep_position[beam] = (sweep_position[beam] + 1) % SWEEP_ERRORS;
      push_samples(beam, 1);
    end
  endfunction

  task automatic test_ecc();
    bit missing;
    int sticky_symbols;

    watchdog_cycles = 150000;
    missing = NUM_BEAMS < DEST_VALUES;
    startup(1'b0);

    // Beats for the missing beam are interleaved with the others and must change nothing
    if (missing) begin
      push_missing_beam(4);
    end

    // Windows at offsets 0 and 512 hold every sample from the first start on, and the load keeps
    // every lane busy
    for (int b = 0; b < NUM_BEAMS; b++) begin
      random_plan(b, 0, 1'b1, 0);
      if (b % 2 == 1) begin
        random_plan(b, 1, 1'b1, 37 + 40 * b);
      end else begin
        set_plan(b, 1, 1'b0, 0, 0, 0);
      end
      random_plan(b, 2, 1'b1, 512);
      sweep_position[b] = 0;
    end

    for (int b = 0; b < NUM_BEAMS; b++) begin
      push_plan(b);
      for (int s = 0; s < 4; s++) begin
        if (s == 0) begin
          push_samples(b, CP_LONG / 4);
        end else begin
          push_swept(b, CP_NORMAL / 4);
        end

        // One on a start beat, the first replaced by a second before its beat
        push_inject(b, error_mask(3));
        if (s == 1) begin
          push_inject(b, error_mask(0));
        end
        push_start(b, s == 0);

        // An idle command between an injection and its beat keeps the mask
        push_swept(b, 127);
        push_inject(b, error_mask(5));
        push_idle_command(b);
        push_samples(b, 1);
        push_swept(b, SYMBOL_BEATS - 1 - 128);
      end
      push_swept(b, TAIL_BEATS);
    end

    wait_drained();
    if (corrected_beats < 20 || uncorrectable_beats < 10) begin
      fail($sformatf("too few flagged beats: %0d corrected, %0d uncorrectable", corrected_beats, uncorrectable_beats));
    end

    // Then a run of them alone, longer than a write queue and a buffer hold, must pass without a stall
    if (missing) begin
      no_ready_drop = 1'b1;
      ready_rule = $sformatf("only beats for beam %0d, which the build does not have, are offered", MISSING_BEAM);
      push_missing_beam(3);
      wait_input_sent();
      no_ready_drop = 1'b0;
      if (missing_beam_beats_in == 0 || model.dropped_beats != missing_beam_beats_in) begin
        fail($sformatf("%0d beats for beam %0d sent, %0d dropped by the model", missing_beam_beats_in, MISSING_BEAM,
                       model.dropped_beats));
      end
      $display("%0d beats for beam %0d accepted and dropped", missing_beam_beats_in, MISSING_BEAM);
    end else begin
      $display("every s_axis_tdest value names a beam of this build");
    end

    // The real beams carry on from where they were
    for (int b = 0; b < NUM_BEAMS; b++) begin
      push_samples(b, CP_NORMAL / 4);
      push_start(b, 1'b0);
      push_samples(b, SYMBOL_BEATS - 1 + TAIL_BEATS);
    end

    // The runs of the held flag follow with +sticky, since sign-off takes twelve runs at most
    sticky_symbols = 0;
    if ($test$plusargs("sticky")) begin
      wait_drained();
      ue_all_cases(sticky_symbols);
    end
    finish_test(NUM_BEAMS * 2 * 5 + sticky_symbols);
  endtask

  // --------------------------------------------------------------------------
  // Test: FFT stalls and input backpressure
  // --------------------------------------------------------------------------

  // One group at offset 0, so that a beam has one window per symbol start
  function automatic void push_single_group(int beam, int symbols);
    random_plan(beam, 0, 1'b1, 0);
    set_plan(beam, 1, 1'b0, 0, 0, 0);
    set_plan(beam, 2, 1'b0, 0, 0, 0);
    push_plan(beam);
    push_slot(beam, symbols, 1'b0, 1'b0);
    push_samples(beam, TAIL_BEATS);
  endfunction

  task automatic test_stall();
    int     offset;
    longint stalled_before;

    watchdog_cycles = 200000;
    all_ready(READY_LOW, 0);
    startup(1'b0);

    // A stalled lane's next read is the oldest sample that its beam needs, so the guard alone keeps
    // the writer from it. Beams with one written window first hold 0 to 3 of the lanes, stalled, and
    // a fresh beam, whose read index lies below 2,048, then floods another lane up to its guard.
    for (int blockers = 0; blockers < NUM_OUTPUTS; blockers++) begin
      for (int b = 0; b < blockers; b++) begin
        push_single_group(b, 1);
      end
      wait_input_sent();
      wait_cycles(200);
      push_single_group(NUM_BEAMS - NUM_OUTPUTS + blockers, 3);
      wait_cycles(6000);
      if (s_axis_tready !== 1'b0) begin
        fail($sformatf("the input was not held by the guard with %0d lanes blocked", blockers));
      end
      all_ready(READY_ALWAYS, 0);
      wait_drained();
      all_ready(READY_LOW, 0);
    end
    $display("writers held by the guard of a stalled lane with 0 to %0d other lanes blocked", NUM_OUTPUTS - 1);

    stalled_before = input_stall_edges;
    for (int b = 0; b < 4; b++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        offset = rng.range(0, 512);
        random_plan(b, g, 1'b1, offset);
      end
      push_plan(b);
      push_slot(b, 4, 1'b1, 1'b0);
      push_samples(b, TAIL_BEATS);
    end

    // Every output held, then bursts, then one output held while the rest run
    wait_cycles(5000);
    if (input_stall_edges - stalled_before < 200) begin
      fail($sformatf("the input was held on only %0d edges while every output was stalled",
                     input_stall_edges - stalled_before));
    end
    $display("input held on %0d edges with every output stalled", input_stall_edges - stalled_before);
    all_ready(READY_BURSTS, 0);
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      ready_run_max[n] = 200;
    end
    wait_cycles(8000);
    all_ready(READY_RANDOM, 50);
    ready_mode[2] = READY_LOW;
    wait_cycles(3000);
    all_ready(READY_ALWAYS, 0);
    wait_drained();

    // Round robin on the first, a middle and the last beam, each alone and offered as fast as the
    // port takes it. Group 0 is written first, so it takes the first grant whatever pair was granted
    // last. The writer then runs up to the guard, and every later window is written before its turn.
    all_ready(READY_RANDOM, 80);
    for (int k = 0; k < 3; k++) begin
      order_beam = k * (NUM_BEAMS - 1) / 2;
      order_last_group = NUM_GROUPS - 1;
      order_checked = 0;
      random_plan(order_beam, 0, 1'b1, 0);
      random_plan(order_beam, 1, 1'b1, 300);
      random_plan(order_beam, 2, 1'b1, 400);
      push_plan(order_beam);
      push_slot(order_beam, 3, 1'b0, 1'b0);
      push_samples(order_beam, TAIL_BEATS);
      wait_drained();
      if (order_checked != 3 * NUM_GROUPS) begin
        fail($sformatf("%0d group symbols of beam %0d checked for grant order, expected %0d", order_checked,
                       order_beam, 3 * NUM_GROUPS));
      end
      $display("%0d group symbols of beam %0d granted in round-robin order", order_checked, order_beam);
    end
    order_beam = -1;
    finish_test(NUM_OUTPUTS * 3 + 6 + 4 * 3 * 4 + 3 * 3 * NUM_GROUPS);
  endtask

  // --------------------------------------------------------------------------
  // Test: symbol starts before any slot start, sync restarts
  // --------------------------------------------------------------------------

  task automatic test_early();
    watchdog_cycles = 150000;
    startup(1'b1);

    // Both sets of every beam start disabled, and a written shadow set stays unused until a slot start
    for (int b = 0; b < NUM_BEAMS; b++) begin
      push_samples(b, CP_NORMAL / 4);
      push_start(b, 1'b0);
      push_samples(b, SYMBOL_BEATS - 1);
      push_samples(b, CP_NORMAL / 4);
      push_start(b, 1'b1);
      push_samples(b, SYMBOL_BEATS - 1);
      if (b < 3) begin
        for (int g = 0; g < NUM_GROUPS; g++) begin
          random_plan(b, g, 1'b1, 64 * g);
        end
        push_plan(b);
        push_samples(b, CP_NORMAL / 4);
        push_start(b, 1'b0);
        push_samples(b, SYMBOL_BEATS - 1);
      end

      // Long enough to complete a window at any offset
      push_samples(b, SYMBOL_BEATS + TAIL_BEATS);
    end
    wait_input_sent();
    wait_cycles(3000);
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      if (m_tvalid[n] !== 1'b0 || output_beats != 0) begin
        fail("an output became valid while no written set was active");
      end
    end
    $display("no output from the sets as reset left them, nor from a written shadow set");

    // The slot start makes the written set active
    for (int b = 0; b < 3; b++) begin
      push_slot(b, 2, 1'b0, 1'b0);
      push_samples(b, TAIL_BEATS);
    end
    wait_drained();

    // Out of phase restart, with a second pulse at E1 that must be ignored
    wait_phase(2);
    sync_in = 1'b1;
    @(step_done);
    @(step_done);
    sync_in = 1'b0;
    wait_cycles(20);

    // Restart in phase, with a second pulse at E3 that must be ignored
    sync_pulse(1'b1, 0);
    @(step_done);
    @(step_done);
    sync_in = 1'b1;
    @(step_done);
    sync_in = 1'b0;
    wait_cycles(20);

    // Traffic across a restart
    for (int b = 0; b < 3; b++) begin
      push_samples(b, CP_NORMAL / 4);
      push_start(b, 1'b0);
      push_samples(b, 5);
    end
    wait_cycles(30);
    sync_pulse(1'b0, 1);
    for (int b = 0; b < 3; b++) begin
      push_samples(b, SYMBOL_BEATS - 6 + TAIL_BEATS);
    end
    wait_drained();

    // Six starts 100 samples apart on every beam. No window is written before the sixth, so the
    // fifth and sixth find four live starts and are dropped. The next start, 3,300 samples after the
    // first, can only be written once all four have started, and is kept.
    for (int b = 0; b < NUM_BEAMS; b++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        random_plan(b, g, 1'b1, 256 * g + 16 * b);
      end
      push_plan(b);
      push_samples(b, CP_NORMAL / 4);
      push_start(b, 1'b1);
      for (int s = 1; s < 6; s++) begin
        push_samples(b, 24);
        push_start(b, 1'b0);
      end
      push_samples(b, (3300 - 500) / 4 - 1);
      push_start(b, 1'b0);
      push_samples(b, SYMBOL_BEATS - 1 + 2 * TAIL_BEATS);
    end
    wait_drained();
    if (model.dropped_starts != 2 * NUM_BEAMS) begin
      fail($sformatf("%0d symbol starts dropped, expected %0d", model.dropped_starts, 2 * NUM_BEAMS));
    end
    $display("%0d symbol starts dropped as fifth and sixth live ones", model.dropped_starts);
    finish_test(3 * 3 * 3 + 5 * NUM_GROUPS * NUM_BEAMS);
  endtask

  // --------------------------------------------------------------------------
  // Traffic for the reset tests
  // --------------------------------------------------------------------------

  // A fresh stream: configuration, one slot and a tail, on the given beams
  function automatic void push_fresh_traffic(int beams, int symbols, bit random_offsets);
    int offset;
    for (int b = 0; b < beams; b++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        offset = 256 * g;
        if (random_offsets) begin
          offset = rng.range(0, 512);
        end
        random_plan(b, g, g < 2, offset);
      end
      push_plan(b);
      push_slot(b, symbols, 1'b0, 1'b0);
      push_samples(b, TAIL_BEATS);
    end
  endfunction

  task automatic wait_mid_symbol();
    int waited;
    waited = 0;
    while (waited < 20000) begin
      for (int n = 0; n < NUM_OUTPUTS; n++) begin
        if (open_symbol[n] != null && open_beat[n] > 40) begin
          return;
        end
      end
      @(step_done);
      waited++;
    end
    fail("no group symbol in progress to reset");
  endtask

  // --------------------------------------------------------------------------
  // Test: each reset alone in mid-traffic, then all three
  // --------------------------------------------------------------------------

  task automatic test_resets();
    int delivered_before;

    watchdog_cycles = 120000;
    all_ready(READY_RANDOM, 80);
    ready_low_in_reset = 1'b1;
    startup(1'b0);
    push_fresh_traffic(4, 3, 1'b0);

    for (int which = 0; which < 4; which++) begin
      wait_mid_symbol();
      delivered_before = delivered;
      case (which)
        0: reset_pulse(1'b1, 1'b0, 1'b0, 60, -1);
        1: reset_pulse(1'b0, 1'b1, 1'b0, 60, -1);
        2: reset_pulse(1'b0, 1'b0, 1'b1, 60, -1);
        default: begin
          reset_pattern(0, 70, 5, 40, 9, 55);
          $display("reset rst_core_n, rst_d2_n and rst_d4_n staggered at cycle %0d", episode_fall);
        end
      endcase

      // Traffic from index 0, offered in the first cycle after the reset
      push_fresh_traffic(4, 3, 1'b0);
      wait_episode_end();
      $display("s_axis_tready rose %0d cycles after the last reset rose", cycle - episode_release);
      while (delivered < delivered_before + 2) begin
        @(step_done);
      end
    end
    if (first_accesses != episodes) begin
      fail($sformatf("only %0d of %0d resets were followed by a transfer on the first edge", first_accesses, episodes));
    end
    finish_test(20);
  endtask

  // --------------------------------------------------------------------------
  // Test: resets at the minimum length, from random states and phases
  // --------------------------------------------------------------------------

  task automatic test_resetmin();
    int trials [$];
    int pick;
    int trial;
    int kind;
    int phase;
    int beats_before;

    watchdog_cycles = 150000;
    all_ready(READY_RANDOM, 85);
    ready_low_in_reset = 1'b1;
    startup(1'b0);
    push_fresh_traffic(2, 2, 1'b1);

    for (int t = 0; t < 16; t++) begin
      trials.push_back(t);
    end

    while (trials.size() > 0) begin
      pick = rng.range(0, trials.size() - 1);
      trial = trials[pick];
      trials.delete(pick);
      kind = trial / 4;
      phase = trial % 4;

      // A random point of the traffic
      wait_cycles(rng.range(100, 3500));
      case (kind)
        0: reset_pulse(1'b1, 1'b0, 1'b0, 32, phase);
        1: reset_pulse(1'b0, 1'b1, 1'b0, 32, phase);
        2: reset_pulse(1'b0, 1'b0, 1'b1, 32, phase);
        default: reset_pulse(1'b1, 1'b1, 1'b1, 32, phase);
      endcase
      push_fresh_traffic(rng.range(1, 3), 2, 1'b1);
      wait_episode_end();

      // The first beats after each reset are compared before the next one
      beats_before = output_beats;
      while (output_beats < beats_before + 16) begin
        @(step_done);
      end
    end
    if (first_accesses != episodes) begin
      fail($sformatf("only %0d of %0d resets were followed by a transfer on the first edge", first_accesses, episodes));
    end
    finish_test(4);
  endtask

  // --------------------------------------------------------------------------
  // Test: random traffic
  // --------------------------------------------------------------------------

  task automatic test_random();
    int  beams;
    int  slots;
    int  symbols;
    int  kind;
    bit  resets;
    bit  enable;
    int  offset;
    int  freq;
    int  phase;
    int  core_rise;
    int  d2_fall;
    int  d2_rise;
    int  d4_fall;
    int  d4_rise;

    watchdog_cycles = 300000;
    junk_fields = 1'b1;
    long_packet_percent = 2;
    bubble_percent = rng.range(0, 20);
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      ready_mode[n] = rng.range(0, 3);
      if (ready_mode[n] == READY_LOW) begin
        ready_mode[n] = READY_RANDOM;
      end
      ready_percent[n] = rng.range(50, 100);
      ready_run_max[n] = rng.range(4, 400);
    end
    startup(1'b0);

    beams = rng.range(3, 6);
    resets = (seed % 2) == 1;
    for (int round = 0; round < (resets ? 2 : 1); round++) begin
      for (int b = 0; b < beams; b++) begin
        for (int g = 0; g < NUM_GROUPS; g++) begin
          enable = rng.chance(75);
          offset = random_offset();
          if (rng.chance(20)) begin
            freq = int'(rng.word());
          end else begin
            freq = random_freq();
          end
          phase = random_phase();
          set_plan(b, g, enable, offset, freq, phase);
        end
        push_plan(b);
        slots = 2;
        for (int slot = 0; slot < slots; slot++) begin
          symbols = rng.range(4, 5);
          for (int g = 0; g < NUM_GROUPS; g++) begin
            plan[b][g].enable = rng.chance(75);
            plan[b][g].offset = random_offset();
            plan[b][g].freq = random_freq();
            plan[b][g].phase = random_phase();
          end
          for (int s = 0; s < symbols; s++) begin
            push_samples(b, (rng.chance(25) ? CP_LONG : CP_NORMAL) / 4);
            if (rng.chance(15)) begin
              push_inject(b, error_mask(rng.range(0, 5)));
            end
            if (rng.chance(10)) begin
              push_idle_command(b);
            end
            push_start(b, s == 0);
            if (s == 3) begin
              push_plan(b);
            end
            for (int chunk = 0; chunk < 4; chunk++) begin
              push_samples(b, chunk == 0 ? 63 : 64);
              if (rng.chance(10)) begin
                push_inject(b, error_mask(rng.range(0, 5)));
              end
            end
          end
        end
        push_samples(b, 2 * TAIL_BEATS);
      end

      if (resets && round == 0) begin
        wait_cycles(rng.range(3000, 12000));
        kind = rng.range(0, 6);
        core_rise = -1;
        d2_fall = -1;
        d2_rise = -1;
        d4_fall = -1;
        d4_rise = -1;
        if ((kind & 1) != 0) begin
          core_rise = rng.range(32, 90);
        end
        if ((kind & 2) != 0) begin
          d2_fall = rng.range(0, 8);
          d2_rise = rng.range(40, 90);
        end
        if ((kind & 4) != 0 || kind == 0) begin
          d4_fall = rng.range(0, 8);
          d4_rise = rng.range(40, 90);
        end
        reset_pattern((kind & 1) != 0 ? 0 : -1, core_rise, d2_fall, d2_rise, d4_fall, d4_rise);
        $display("random reset pattern %0d at cycle %0d", kind, episode_fall);
      end else if (round == 0) begin
        wait_cycles(rng.range(2000, 9000));
        sync_pulse(1'b1, 0);
      end
    end
    finish_test(1);
  endtask

  // --------------------------------------------------------------------------
  // Test: sample index wrap
  // --------------------------------------------------------------------------

  task automatic test_wrap();
    int gap;

    watchdog_cycles = 150000;
    all_ready(READY_RANDOM, 90);
    startup(1'b0);

    // Beam 3 runs past index 65,535 with few symbol starts, and its fifth window straddles the
    // wrap. Beam 5 carries full symbols meanwhile.
    random_plan(3, 0, 1'b1, 700);
    set_plan(3, 1, 1'b1, 0, FREQ_50KHZ, random_phase());
    set_plan(3, 2, 1'b0, 0, 0, 0);
    push_plan(3);
    push_samples(3, CP_NORMAL / 4);
    push_start(3, 1'b1);
    push_samples(3, SYMBOL_BEATS - 1);
    for (int block = 0; block < 4; block++) begin
      gap = (block == 3) ? 3192 : 4000;
      push_samples(3, gap);
      push_start(3, 1'b0);
      push_samples(3, SYMBOL_BEATS - 1);
    end
    for (int s = 0; s < 3; s++) begin
      push_samples(3, CP_NORMAL / 4);
      push_start(3, 1'b0);
      push_samples(3, SYMBOL_BEATS - 1);
    end
    push_samples(3, 2 * TAIL_BEATS);

    random_plan(5, 0, 1'b1, 512);
    set_plan(5, 1, 1'b0, 0, 0, 0);
    random_plan(5, 2, 1'b1, 33);
    push_plan(5);
    push_slot(5, 20, 1'b1, 1'b0);
    push_samples(5, TAIL_BEATS);
    finish_test(2 * 8 + 2 * 20);
  endtask

  // --------------------------------------------------------------------------
  // Cases of the held uncorrectable flag
  // --------------------------------------------------------------------------

  localparam int CASE_EARLY         = 0;
  localparam int CASE_MIDDLE        = 1;
  localparam int CASE_LAST_ONLY     = 2;
  localparam int CASE_HELD_BEAT     = 3;
  localparam int CASE_STALLED       = 4;
  localparam int CASE_STALLED_LAST  = 5;
  localparam int CASE_CLEARED       = 6;
  localparam int CASE_CLEARED_NEXT  = 7;
  localparam int CASE_CLEAN_FLAGGED = 8;
  localparam int CASE_FLAGGED_AGAIN = 9;
  localparam int CASE_CLEARED_CUT   = 10;
  localparam int CASES              = 11;

  // How the last group symbol of an output ended, 0 before the first
  localparam int ENDED_CLEAN        = 1;
  localparam int ENDED_FLAGGED      = 2;

  int     case_count [NUM_OUTPUTS][CASES];
  int     ended_kind [NUM_OUTPUTS];
  bit     running [NUM_OUTPUTS];
  bit     running_flag [NUM_OUTPUTS];
  longint last_beat_cycle [NUM_OUTPUTS];
  int     uncorrectable_turn;

  function automatic string case_name(int which);
    case (which)
      CASE_EARLY:         return "flag from the first beat";
      CASE_MIDDLE:        return "flag from a middle beat";
      CASE_LAST_ONLY:     return "flag on the last beat alone";
      CASE_HELD_BEAT:     return "beats flagged by an earlier beat";
      CASE_STALLED:       return "flagged beats that waited";
      CASE_STALLED_LAST:  return "flagged last beats that waited";
      CASE_CLEARED:       return "clean first beat after a flag";
      CASE_CLEARED_NEXT:  return "clean first beat on the next edge";
      CASE_CLEAN_FLAGGED: return "flagged after a clean symbol";
      CASE_FLAGGED_AGAIN: return "flagged after a flagged symbol";
      CASE_CLEARED_CUT:   return "clean first beat after a cut flag";
      default:            return "unknown";
    endcase
  endfunction

  // Counts what a beat that passed its checks exercised. A first beat that finds the previous
  // group symbol still running follows a reset cut.
  function automatic void note_cases(int n, group_symbol symbol, int beat);
    bit flag;
    bit whole;
    int first;

    flag = symbol.flags[beat][1];
    whole = symbol.flags[WINDOW_BEATS - 1][1];

    // Against the group symbol before
    if (beat == 0) begin
      if (running[n]) begin
        if (running_flag[n] && !flag) begin
          case_count[n][CASE_CLEARED_CUT]++;
        end
      end else if (ended_kind[n] == ENDED_FLAGGED) begin
        if (!flag) begin
          case_count[n][CASE_CLEARED]++;
          if (cycle - last_beat_cycle[n] == 4) begin
            case_count[n][CASE_CLEARED_NEXT]++;
          end
        end
        if (whole) begin
          case_count[n][CASE_FLAGGED_AGAIN]++;
        end
      end else if (ended_kind[n] == ENDED_CLEAN && whole) begin
        case_count[n][CASE_CLEAN_FLAGGED]++;
      end
      running[n] = 1'b1;
    end

    // Within the group symbol
    if (beat > 0 && symbol.flags[beat - 1][1]) begin
      case_count[n][CASE_HELD_BEAT]++;
    end
    if (flag && beat_waited[n]) begin
      case_count[n][CASE_STALLED]++;
      if (beat == WINDOW_BEATS - 1) begin
        case_count[n][CASE_STALLED_LAST]++;
      end
    end
    running_flag[n] = flag;

    if (beat == WINDOW_BEATS - 1) begin
      first = 0;
      while (first < beat && !symbol.flags[first][1]) begin
        first++;
      end
      if (flag && first == 0) begin
        case_count[n][CASE_EARLY]++;
      end else if (flag && first < beat) begin
        case_count[n][CASE_MIDDLE]++;
      end else if (flag) begin
        case_count[n][CASE_LAST_ONLY]++;
      end
      running[n] = 1'b0;
      ended_kind[n] = flag ? ENDED_FLAGGED : ENDED_CLEAN;
      last_beat_cycle[n] = cycle;
    end
  endfunction

  function automatic void clear_cases();
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      for (int c = 0; c < CASES; c++) begin
        case_count[n][c] = 0;
      end
    end
  endfunction

  function automatic void report_cases(string phase);
    $display("%s cases on outputs 0 to 3", phase);
    for (int c = 0; c < CASES; c++) begin
      $display("case %5d %5d %5d %5d  %s", case_count[0][c], case_count[1][c], case_count[2][c],
               case_count[3][c], case_name(c));
    end
  endfunction

  // A case that the run is built for and did not reach fails the run
  function automatic void require_case(int which, logic [NUM_OUTPUTS-1:0] outputs);
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      if (outputs[n] && case_count[n][which] == 0) begin
        fail($sformatf("case '%s' not reached on output %0d", case_name(which), n));
      end
    end
  endfunction

  function automatic void require_total(int which, int minimum);
    int total;
    total = 0;
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      total += case_count[n][which];
    end
    if (total < minimum) begin
      fail($sformatf("case '%s' reached %0d times, the run needs %0d", case_name(which), total, minimum));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Uncorrectable errors at chosen beats
  // --------------------------------------------------------------------------

  // Double errors and triple errors with a syndrome above 38, in turn
  function automatic logic [38:0] uncorrectable_mask();
    uncorrectable_turn++;
    if (uncorrectable_turn % 2 == 0) begin
      return error_mask(3);
    end
    return sweep_error(39 + rng.range(0, 24));
  endfunction

  // A symbol from its start beat (position 0) through the cyclic prefix after it. Sample 0 of the
  // beat at each position in marks gets an uncorrectable error, and that at position single a
  // corrected one.
  function automatic void push_error_symbol(int beam, bit slot_start, int marks [$], int single);
    bit marked;
    for (int p = 0; p < SYMBOL_BEATS + CP_NORMAL / 4; p++) begin
      marked = 1'b0;
      foreach (marks[i]) begin
        if (marks[i] == p) begin
          marked = 1'b1;
        end
      end
      if (marked) begin
        push_inject(beam, uncorrectable_mask());
      end else if (p == single) begin
        push_inject(beam, error_mask(0));
      end
      if (p == 0) begin
        push_start(beam, slot_start);
      end else begin
        push_samples(beam, 1);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Test: uncorrectable errors in the first beat
  // --------------------------------------------------------------------------

  task automatic ue_early_cases(output int symbols);
    int middle_offset;
    int odd_offset;
    int marks [$];

    watchdog_cycles = cycle + 120000;
    all_ready(READY_ALWAYS, 0);
    ready_mode[1] = READY_RANDOM;
    ready_percent[1] = 60;
    ready_mode[3] = READY_BURSTS;
    ready_run_max[3] = 40;
    clear_cases();

    // Group 0 starts at the start beat, group 1 on a beat boundary and group 2 one sample past one,
    // so that its first beat has the error in lane 3. A corrected error sits in beat 2 of group 0.
    for (int b = 0; b < NUM_BEAMS; b++) begin
      middle_offset = 4 * rng.range(1, 100);
      odd_offset = 4 * rng.range(20, 127) + 1;
      random_plan(b, 0, 1'b1, 0);
      random_plan(b, 1, 1'b1, middle_offset);
      random_plan(b, 2, 1'b1, odd_offset);
      push_plan(b);
      push_samples(b, CP_LONG / 4);
      for (int s = 0; s < 3; s++) begin
        marks = {0, middle_offset / 4, (odd_offset + 3) / 4};
        push_error_symbol(b, s == 0, marks, 2);
      end
      push_samples(b, TAIL_BEATS);
    end

    wait_drained();
    report_cases("ue_early");
    require_case(CASE_EARLY, 4'b1111);
    require_case(CASE_HELD_BEAT, 4'b1111);
    require_case(CASE_STALLED, 4'b1010);
    symbols = NUM_BEAMS * NUM_GROUPS * 3;
  endtask

  // --------------------------------------------------------------------------
  // Test: uncorrectable errors in the last beat
  // --------------------------------------------------------------------------

  task automatic ue_late_cases(output int symbols);
    int marks [$];
    int single;

    // The FFT takes fewer beats than a lane offers, so most last beats wait
    watchdog_cycles = cycle + 150000;
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      ready_mode[n] = READY_RANDOM;
      ready_percent[n] = 40 + 5 * n;
    end
    clear_cases();

    // Group 0 ends with beat 255 of the symbol and group 1, at offset 1, one sample later, so an
    // error on the beat after the symbol is the last sample of group 1 alone. Group 2, at offset
    // 512 on even beams, takes each error in a middle beat.
    for (int b = 0; b < NUM_BEAMS; b++) begin
      random_plan(b, 0, 1'b1, 0);
      random_plan(b, 1, 1'b1, 1);
      random_plan(b, 2, b % 2 == 0, 512);
      push_plan(b);
      push_samples(b, CP_LONG / 4);
      for (int s = 0; s < 4; s++) begin
        single = -1;
        case ((s + b) % 3)
          0: marks = {SYMBOL_BEATS - 1};
          1: begin
            marks = {SYMBOL_BEATS};
            single = SYMBOL_BEATS - 1;
          end
          default: marks = {SYMBOL_BEATS - 2};
        endcase
        push_error_symbol(b, s == 0, marks, single);
      end
      push_samples(b, TAIL_BEATS);
    end

    wait_drained();
    report_cases("ue_late");
    require_case(CASE_LAST_ONLY, 4'b1111);
    require_case(CASE_MIDDLE, 4'b1111);
    require_case(CASE_STALLED_LAST, 4'b1111);
    symbols = NUM_BEAMS * 4 * 2 + NUM_BEAMS / 2 * 4;
  endtask

  // --------------------------------------------------------------------------
  // Test: successive group symbols with and without errors, and resets
  // --------------------------------------------------------------------------

  // None in two of five symbols, else one error at the start, at the end or in between
  function automatic void random_marks(ref int marks [$]);
    marks.delete();
    case (rng.range(0, 4))
      0, 1: begin
      end
      2:       marks.push_back(0);
      3:       marks.push_back(SYMBOL_BEATS - 1);
      default: marks.push_back(rng.range(1, SYMBOL_BEATS - 2));
    endcase
  endfunction

  // Waits for a group symbol whose flag is set and has many beats to go
  task automatic wait_flagged_symbol();
    int waited;
    waited = 0;
    while (waited < 20000) begin
      for (int n = 0; n < NUM_OUTPUTS; n++) begin
        if (open_symbol[n] != null && open_beat[n] > 40 && open_beat[n] < 200 &&
            open_symbol[n].flags[open_beat[n] - 1][1]) begin
          return;
        end
      end
      @(step_done);
      waited++;
    end
    fail("no flagged group symbol in progress to reset");
  endtask

  task automatic ue_successive_cases(output int symbols);
    int marks [$];

    watchdog_cycles = cycle + 250000;
    all_ready(READY_ALWAYS, 0);
    ready_mode[1] = READY_RANDOM;
    ready_percent[1] = 75;
    ready_mode[2] = READY_BURSTS;
    ready_run_max[2] = 32;
    clear_cases();

    // Every beam and group back to back, each symbol with or without an error
    for (int b = 0; b < NUM_BEAMS; b++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        random_plan(b, g, 1'b1, 4 * rng.range(0, 128));
      end
      push_plan(b);
      push_samples(b, CP_LONG / 4);
      for (int s = 0; s < 5; s++) begin
        random_marks(marks);
        push_error_symbol(b, s == 0, marks, -1);
      end
      push_samples(b, TAIL_BEATS);
    end
    wait_drained();

    // A reset of rst_core_n, then of rst_d4_n, while a flagged group symbol runs. The first
    // symbol after each is clean at its start, and the second flagged from its first beat.
    for (int which = 0; which < 2; which++) begin
      for (int b = 0; b < 4; b++) begin
        random_plan(b, 0, 1'b1, 0);
        random_plan(b, 1, 1'b1, 256);
        random_plan(b, 2, 1'b0, 0);
        push_plan(b);
        push_samples(b, CP_NORMAL / 4);
        marks = {0, 64};
        for (int s = 0; s < 3; s++) begin
          push_error_symbol(b, s == 0, marks, -1);
        end
      end
      wait_flagged_symbol();
      reset_pulse(which == 0, 1'b0, which == 1, 60, -1);
      for (int b = 0; b < 4; b++) begin
        push_plan(b);
        push_samples(b, CP_NORMAL / 4);
        marks.delete();
        push_error_symbol(b, 1'b1, marks, -1);
        marks = {0};
        push_error_symbol(b, 1'b0, marks, -1);
        push_samples(b, TAIL_BEATS);
      end
      wait_episode_end();
      wait_drained();
    end

    report_cases("ue_successive");
    require_case(CASE_CLEARED, 4'b1111);
    require_case(CASE_CLEARED_NEXT, 4'b1001);
    require_case(CASE_CLEAN_FLAGGED, 4'b1111);
    require_case(CASE_FLAGGED_AGAIN, 4'b1111);
    require_total(CASE_CLEARED_CUT, 2);
    symbols = NUM_BEAMS * NUM_GROUPS * 5 + 2 * 4 * 2 * 2;
  endtask

  // --------------------------------------------------------------------------
  // Runs of the held uncorrectable flag
  // --------------------------------------------------------------------------

  task automatic test_ue(string which);
    int symbols;
    startup(1'b0);
    case (which)
      "early": ue_early_cases(symbols);
      "late":  ue_late_cases(symbols);
      default: ue_successive_cases(symbols);
    endcase
    finish_test(symbols);
  endtask

  task automatic ue_all_cases(output int symbols);
    int early_symbols;
    int late_symbols;
    int successive_symbols;
    ue_early_cases(early_symbols);
    ue_late_cases(late_symbols);
    ue_successive_cases(successive_symbols);
    symbols = early_symbols + late_symbols + successive_symbols;
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("trace_from=%d", trace_from)) begin
      trace_from = -1;
    end
    if (!$value$plusargs("trace_to=%d", trace_to)) begin
      trace_to = -1;
    end

    // Bench state before anything moves
    cycle = 0;
    edge_phase = PHASE_UNKNOWN;
    divider_count = 0;
    d2_level = 1'b0;
    d4_level = 1'b0;
    d2_rose = 1'b0;
    d4_rose = 1'b0;
    phase_known = 1'b0;
    restart_stage = 0;
    next_edge_d4 = 1'b0;
    restarts = 0;
    sync_cycle = 0;
    pt_edges = 0;
    pt_seen = '0;
    packet_open = 1'b0;
    packet_beam = 0;
    packet_command = 1'b0;
    packet_left = 0;
    packet_first = 1'b0;
    max_packet = 4;
    long_packet_percent = 0;
    bubble_percent = 0;
    junk_fields = 1'b0;
    real_time = 1'b0;
    feed_model = 1'b0;
    driven_beam = 0;
    driven_command = 1'b0;
    beats_in = 0;
    sample_beats_in = 0;
    missing_beam_beats_in = 0;
    input_stall_edges = 0;
    ready_low_edges = 0;
    delivered = 0;
    corrected_beats = 0;
    uncorrectable_beats = 0;
    output_beats = 0;
    order_beam = -1;
    order_last_group = -1;
    order_checked = 0;
    episode = 1'b0;
    episodes = 0;
    engine_state = ENGINE_HELD;
    cut_edge = 0;
    cut_d2_edges = 0;
    cut_d4_edges = 0;
    cut_ready_low = 1'b0;
    ready_low_in_reset = 1'b0;
    d2_edges = 0;
    release_core = RELEASE_LOW;
    release_d2 = RELEASE_LOW;
    release_d4 = RELEASE_LOW;
    timed_cuts = 0;
    held_into_cut = 0;
    timed_rises = 0;
    startup_timed = 1'b0;
    first_access_due = 1'b0;
    first_accesses = 0;
    checks_on = 1'b0;
    x_check_on = 1'b0;
    hold_check_on = 1'b0;
    no_ready_drop = 1'b0;
    ready_rule = "";
    watchdog_cycles = 100000;
    for (int b = 0; b < DEST_VALUES; b++) begin
      items[b] = new();
      real_time_due[b] = 0.0;
    end
    for (int b = 0; b < NUM_BEAMS; b++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        started_count[b][g] = 0;
      end
    end
    for (int n = 0; n < NUM_OUTPUTS; n++) begin
      open_symbol[n] = null;
      open_beat[n] = 0;
      held_valid[n] = 1'b0;
      held_data[n] = '0;
      held_last[n] = 1'b0;
      held_user[n] = '0;
      m_tready[n] = 1'b1;
    end
    all_ready(READY_ALWAYS, 100);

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
    scan_rng = new(longint'(seed) + 77);
    model = new();
    match_model = model;
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "slots":    test_slots();
      "realtime": test_realtime();
      "longcp":   test_longcp();
      "ecc":      test_ecc();
      "stall":    test_stall();
      "early":    test_early();
      "resets":   test_resets();
      "resetmin": test_resetmin();
      "random":   test_random();
      "wrap":     test_wrap();
      "ue_early":      test_ue("early");
      "ue_late":       test_ue("late");
      "ue_successive": test_ue("successive");
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
