// ============================================================================
// pce_scheduler.sv    Symbol-start records, lane grants and overwrite guard
// ============================================================================

module pce_scheduler
  import pce_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,

  // Write queues
  input  logic [NUM_BEAMS-1:0][INDEX_W-1:0]           write_index,
  input  logic [NUM_BEAMS-1:0]                        rec_valid,
  input  logic [NUM_BEAMS-1:0][INDEX_W-1:0]           rec_start,
  input  logic [NUM_BEAMS-1:0][INDEX_W-1:0]           rec_dist,
  input  logic [NUM_BEAMS-1:0]                        rec_set,
  output logic [NUM_BEAMS-1:0]                        guard_hold,

  // Context
  input  logic [2*NUM_BEAMS*NUM_GROUPS-1:0]           group_enable,
  input  logic [2*NUM_BEAMS*NUM_GROUPS*OFFSET_W-1:0]  group_offset,
  output logic [NUM_BEAMS*NUM_GROUPS-1:0]             freeze,
  output logic [NUM_BEAMS*NUM_GROUPS-1:0]             freeze_set,
  input  logic [NUM_BEAMS*NUM_GROUPS-1:0]             freeze_hold,
  input  logic                                        write_set,
  input  logic [BEAM_W-1:0]                           write_beam,
  input  logic [GROUP_W-1:0]                          write_group,
  input  logic [NUM_BEAMS*NUM_GROUPS-1:0]             write_pair,
  input  logic                                        write_go,
  output logic [NUM_BEAMS*NUM_GROUPS-1:0]             write_wait,
  output logic                                        probe_wait,
  output logic [NUM_BEAMS-1:0]                        early_valid,
  output logic [NUM_BEAMS-1:0]                        early_set,
  output logic [NUM_BEAMS-1:0][GROUP_W-1:0]           early_group,
  output logic [NUM_BEAMS-1:0]                        early_release,
  input  logic [NUM_BEAMS-1:0]                        early_enable,
  input  logic [NUM_BEAMS-1:0]                        apply_done,

  // Lanes
  input  logic [NUM_LANES-1:0]                        lane_free,
  input  logic [NUM_LANES-1:0]                        lane_cur_valid,
  input  logic [NUM_LANES-1:0][BEAM_W-1:0]            lane_cur_beam,
  input  logic [NUM_LANES-1:0][INDEX_W-1:0]           lane_cur_index,
  input  logic [NUM_LANES-1:0]                        lane_next_valid,
  input  logic [NUM_LANES-1:0][BEAM_W-1:0]            lane_next_beam,
  input  logic [NUM_LANES-1:0][INDEX_W-1:0]           lane_next_index,
  output logic [NUM_LANES-1:0]                        grant_valid,
  output logic [BEAM_W-1:0]                           grant_beam,
  output logic [GROUP_W-1:0]                          grant_group,
  output logic                                        grant_set,
  output logic [INDEX_W-1:0]                          grant_start,
  output logic [INDEX_W-1:0]                          grant_dist
);

  localparam int PAIRS = NUM_BEAMS * NUM_GROUPS;
  localparam int SLOTS = 2 * NUM_LANES;

  // Distances are compared as signed 16-bit values, because the first sample
  // of a window can still lie ahead of the write index.
  function automatic logic reached(logic [INDEX_W-1:0] distance, logic [INDEX_W-1:0] limit);
    return !distance[INDEX_W-1] && (distance >= limit);
  endfunction

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  // A record keeps the slot reference rather than the distance, and the
  // distance of a grant is rebuilt from its window start.
  logic [NUM_BEAMS-1:0][NUM_RECORDS-1:0][INDEX_W-1:0]    record_start;
  logic [NUM_BEAMS-1:0][NUM_RECORDS-1:0][INDEX_W-1:0]    record_reference;
  logic [NUM_BEAMS-1:0][NUM_RECORDS-1:0]                 record_set;
  logic [NUM_BEAMS-1:0][NUM_RECORDS-1:0][NUM_GROUPS-1:0] record_open;
  logic [NUM_BEAMS-1:0][NUM_RECORDS-1:0][NUM_RECORDS-1:0] record_older;
  logic [NUM_BEAMS-1:0][NUM_RECORDS-1:0][NUM_RECORDS-1:0] record_age;

  // Trackers
  logic [PAIRS-1:0]              advance;
  logic [PAIRS-1:0]              taken;
  logic [PAIRS-1:0]              tracker_current;
  logic [PAIRS-1:0]              tracker_open;
  logic [PAIRS-1:0]              tracker_enabled;
  logic [PAIRS-1:0]              tracker_set;
  logic [PAIRS-1:0][REC_W-1:0]   tracker_record;
  logic [PAIRS-1:0][INDEX_W-1:0] tracker_first;
  logic [PAIRS-1:0]              ready;
  logic [PAIRS-1:0]              pair_overrun;
  logic [PAIRS-1:0]              tracker_idle;

  // Early windows and their probe
  logic [NUM_BEAMS-1:0][NUM_RECORDS-1:0] early_mask;
  logic [PAIRS-1:0]              probe_ready;
  logic [PAIRS-1:0]              complete_pair;
  logic                          probing;
  logic                          probe_eval;
  logic                          probed;

  // Allocation of the lowest free record
  // A record is open for each group enabled in its set when it is allocated,
  // and is free once no group is open on it, in any order. Its age against
  // the other records keeps the groups in stream order.
  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_record

    logic [NUM_RECORDS-1:0] free;
    logic [NUM_RECORDS-1:0] slot;
    logic [NUM_GROUPS-1:0]  enabled;

    for (genvar r = 0; r < NUM_RECORDS; r++) begin : g_free
      assign free[r] = record_open[b][r] == '0;
    end

    always_comb begin
      slot = '0;
      for (int r = NUM_RECORDS - 1; r >= 0; r--) begin
        if (free[r]) begin
          slot = NUM_RECORDS'(1) << r;
        end
      end
      if (!rec_valid[b]) begin
        slot = '0;
      end
    end

    // A group whose enable waits behind early windows takes the enable of
    // the last write
    for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_enabled
      assign enabled[g] = (early_valid[b] && (early_group[b] == GROUP_W'(g)) && (early_set[b] == rec_set[b])) ?
                            early_enable[b] :
                            rec_set[b] ? group_enable[(NUM_BEAMS + b) * NUM_GROUPS + g]
                                       : group_enable[b * NUM_GROUPS + g];
    end

    // Each record loads only when it is allocated, so it has a clock gate
    for (genvar r = 0; r < NUM_RECORDS; r++) begin : g_slot

      logic slot_clk;

      pce_clock_gate u_gate (
        .clk     (clk),
        .enable  (slot[r]),
        .test_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        record_start[b][r]     <= rec_start[b];
        record_reference[b][r] <= rec_start[b] - rec_dist[b];
        record_set[b][r]       <= rec_set[b];
      end

      // A new record is younger than every other
      for (genvar o = 0; o < NUM_RECORDS; o++) begin : g_age
        if (o > r) begin : g_stored
          always_ff @(posedge clk) begin
            if (rst) begin
              record_age[b][r][o] <= 1'b0;
            end else if (slot[o]) begin
              record_age[b][r][o] <= 1'b1;
            end else if (slot[r]) begin
              record_age[b][r][o] <= 1'b0;
            end
          end
          assign record_older[b][r][o] = record_age[b][r][o];
        end else if (o < r) begin : g_mirror
          assign record_older[b][r][o] = !record_age[b][o][r];
        end else begin : g_self
          assign record_older[b][r][o] = 1'b0;
        end
      end

    end

    // A group closes its record when it takes or skips it
    for (genvar r = 0; r < NUM_RECORDS; r++) begin : g_open
      for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group

        localparam int P = b * NUM_GROUPS + g;

        always_ff @(posedge clk) begin
          if (rst) begin
            record_open[b][r][g] <= 1'b0;
          end else if (slot[r]) begin
            record_open[b][r][g] <= enabled[g];
          end else if (advance[P] && (tracker_record[P] == REC_W'(r))) begin
            record_open[b][r][g] <= 1'b0;
          end
        end

      end
    end

  end

  // --------------------------------------------------------------------------
  // Window trackers
  // --------------------------------------------------------------------------

  // A tracker follows the oldest record open for its group, one cycle behind.
  // It decides the group symbol once the window is complete: a disabled group
  // skips the record, and an enabled one is frozen until granted, so the
  // grant carries the enable and offset of that cycle. The context macro
  // keeps the frequency word and phase of the same cycle for it, and holds a
  // tracker back from freezing while its last group symbol still holds a
  // copy.
  // Only the oldest window is decided, so a context write to the group waits
  // (write_wait) while a window of that set may be complete behind it: the
  // tracker has frozen, is held back or is loading, and another record of
  // the group is bound to the set. A tracker that was on an incomplete
  // window in the cycle before lets it go, since a newer window of the same
  // set starts at least a beat later, and its own window, if complete now,
  // freezes before the write reaches the macro.
  // Windows on the other set can be complete behind an incomplete one, and
  // the write cannot wait for that one, whose samples come after it. The
  // tracker then probes the records on the write's set, oldest first, while
  // the write holds the beam's samples. Records found complete are kept as
  // early windows of the beam: the context holds the copy current at the
  // probe, and the enable and offset of the written word stay as they are
  // until the tracker has decided every early window. The context then
  // loads them from the macro (early_release, apply_done).
  for (genvar p = 0; p < PAIRS; p++) begin : g_tracker

    localparam int B = p / NUM_GROUPS;
    localparam int G = p % NUM_GROUPS;

    localparam int ENABLE_0 = B * NUM_GROUPS + G;
    localparam int ENABLE_1 = (NUM_BEAMS + B) * NUM_GROUPS + G;

    logic [NUM_RECORDS-1:0] listed;
    logic [NUM_RECORDS-1:0] on_write_set;
    logic [NUM_RECORDS-1:0] candidate;
    logic [NUM_RECORDS-1:0] oldest;
    logic [REC_W-1:0]       record;
    logic                   open;
    logic                   set;
    logic                   enabled;
    logic [OFFSET_W-1:0]    offset;
    logic [INDEX_W-1:0]     first;
    logic [INDEX_W-1:0]     distance;
    logic                   complete;
    logic                   ready_next;
    logic                   skip;
    logic [NUM_RECORDS-1:0] bound;
    logic                   probe_load;
    logic                   hold;

    // Open records, and those on the write's set
    for (genvar r = 0; r < NUM_RECORDS; r++) begin : g_candidate
      assign listed[r]       = record_open[B][r][G];
      assign on_write_set[r] = listed[r] && (record_set[B][r] == write_set);
      assign candidate[r]    = probe_load ? (on_write_set[r] && !early_mask[B][r]) : listed[r];
    end

    // Oldest candidate
    for (genvar r = 0; r < NUM_RECORDS; r++) begin : g_oldest
      assign oldest[r] = candidate[r] && ((candidate & record_older[B][r] & ~(NUM_RECORDS'(1) << r)) == (candidate & ~(NUM_RECORDS'(1) << r)));
    end

    always_comb begin
      record = '0;
      for (int r = 0; r < NUM_RECORDS; r++) begin
        record |= oldest[r] ? REC_W'(r) : '0;
      end
    end

    assign open    = candidate != '0;
    assign set     = record_set[B][record];
    assign enabled = set ? group_enable[ENABLE_1] : group_enable[ENABLE_0];
    assign offset  = set ? group_offset[ENABLE_1 * OFFSET_W +: OFFSET_W] : group_offset[ENABLE_0 * OFFSET_W +: OFFSET_W];
    assign first   = record_start[B][record] + INDEX_W'(offset);

    // A probe loads a record on the write's set, which must not be decided
    // out of order
    assign probe_load = probing && !probe_eval && write_pair[p];
    assign hold       = freeze_hold[p] || (probing && write_pair[p]);

    // Window state
    assign distance   = write_index[B] - tracker_first[p];
    assign complete   = tracker_current[p] && tracker_open[p] && reached(distance, INDEX_W'(WINDOW_LEN));
    assign complete_pair[p] = complete;
    assign ready_next = complete && tracker_enabled[p] && !taken[p] && (ready[p] || !hold);
    assign skip       = complete && !tracker_enabled[p] && !hold;
    assign advance[p] = skip || taken[p];
    assign freeze[p]  = ready_next && !ready[p];
    assign freeze_set[p] = tracker_set[p];

    always_ff @(posedge clk) begin
      if (rst) begin
        tracker_current[p] <= 1'b0;
        tracker_open[p]    <= 1'b0;
        tracker_enabled[p] <= 1'b0;
      end else if (!ready_next) begin
        tracker_current[p] <= !advance[p];
        tracker_open[p]    <= open;
        tracker_enabled[p] <= enabled;
      end
    end

    // The window loads while the tracker is not ready and at its grant. At
    // a freeze it loads the same record, start and offset as in the cycle
    // before, since no register that they come from changes at that edge.
    logic window_clk;

    pce_clock_gate u_window_gate (
      .clk     (clk),
      .enable  (!ready[p] || taken[p]),
      .test_en (scan_en),
      .gclk    (window_clk)
    );

    always_ff @(posedge window_clk) begin
      tracker_set[p]    <= set;
      tracker_record[p] <= record;
      tracker_first[p]  <= first;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        ready[p]        <= 1'b0;
        pair_overrun[p] <= 1'b0;
        tracker_idle[p] <= 1'b0;
      end else begin
        ready[p]        <= ready_next;
        pair_overrun[p] <= tracker_open[p] && tracker_enabled[p] && reached(distance, INDEX_W'(GUARD_LIMIT));
        tracker_idle[p] <= tracker_current[p] && !complete && !ready[p] && !hold;
      end
    end

    // Records of the group bound to the write's set, less the frozen one
    for (genvar r = 0; r < NUM_RECORDS; r++) begin : g_bound
      assign bound[r] = on_write_set[r] && !(ready[p] && oldest[r]);
    end

    assign write_wait[p] = (bound != '0) && !(tracker_idle[p] && !hold);

    // An incomplete oldest window on the other set, with a record on the
    // write's set open behind it
    assign probe_ready[p] = write_pair[p] && tracker_idle[p] && !hold && tracker_open[p] &&
                            (tracker_set[p] != write_set) && (on_write_set != '0);

  end

  // Probe sequence
  // The tracker loads a record in one cycle and shows whether its window is
  // complete in the next. The beam's samples are held from the cycle after
  // the write first waits, so the index seen by the probe is the one at
  // which the write goes. Only a beam without early windows is probed, and
  // any other write goes as it is.
  // A sample written before the hold can still complete the tracked window
  // itself, in the write's first cycle or in the probe's, and the window
  // can be frozen or skipped then. The probe then keeps nothing and may run
  // again later, and the write waits as for any window of its set behind a
  // complete one.
  logic             probe_need;
  logic             probe_hit;
  logic             probe_done;
  logic             probe_first;
  logic             probe_stale;
  logic [REC_W-1:0] probe_record;

  always_comb begin
    probe_record = '0;
    for (int p = 0; p < PAIRS; p++) begin
      probe_record |= write_pair[p] ? tracker_record[p] : '0;
    end
  end

  assign probe_need = (probe_ready != '0) && !probing && !probed && !early_valid[write_beam];
  assign probe_hit  = probing && probe_eval && !probe_stale && ((write_pair & complete_pair) != '0);
  assign probe_done = probing && probe_eval && !probe_hit;
  assign probe_wait = probe_need || probing;

  always_ff @(posedge clk) begin
    if (rst) begin
      probing     <= 1'b0;
      probe_eval  <= 1'b0;
      probe_first <= 1'b0;
      probe_stale <= 1'b0;
      probed      <= 1'b0;
    end else begin
      probing     <= probe_need || (probing && !probe_done);
      probe_eval  <= probing && !probe_eval;
      probe_first <= probe_need;
      probe_stale <= probe_first && ((write_pair & (complete_pair | ~tracker_current)) != '0);
      probed      <= (probed || (probe_done && !probe_stale)) && (write_pair != '0) && !write_go;
    end
  end

  // Early windows per beam
  // The probe keeps the record that its tracker holds. A record leaves the
  // set when its tracker skips or grants it, and the beam releases the
  // written word once none is left.
  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_early

    logic             take;
    logic             pass;
    logic [REC_W-1:0] pass_record;

    assign take = probe_hit && (write_beam == BEAM_W'(b));

    always_comb begin
      pass        = 1'b0;
      pass_record = '0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (early_group[b] == GROUP_W'(g)) begin
          pass        = advance[b * NUM_GROUPS + g];
          pass_record = tracker_record[b * NUM_GROUPS + g];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        early_valid[b] <= 1'b0;
      end else if (take) begin
        early_valid[b] <= 1'b1;
      end else if (apply_done[b]) begin
        early_valid[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        early_set[b]   <= write_set;
        early_group[b] <= write_group;
      end
    end

    for (genvar r = 0; r < NUM_RECORDS; r++) begin : g_mask
      always_ff @(posedge clk) begin
        if (rst) begin
          early_mask[b][r] <= 1'b0;
        end else if (take && (probe_record == REC_W'(r))) begin
          early_mask[b][r] <= 1'b1;
        end else if (pass && (pass_record == REC_W'(r))) begin
          early_mask[b][r] <= 1'b0;
        end
      end
    end

    assign early_release[b] = early_valid[b] && (early_mask[b] == '0);

  end

  // --------------------------------------------------------------------------
  // Lane grant
  // --------------------------------------------------------------------------

  // Grant pipeline: choice, then window and record, then the lane outputs
  logic [PAIRS-1:0]     choice;
  logic [NUM_LANES-1:0] choice_lane;
  logic [PAIRS-1:0]     rotate_mask;
  logic [NUM_BEAMS-1:0] busy;
  logic [NUM_LANES-1:0] available;

  logic [NUM_LANES-1:0] pick_lane;
  logic [BEAM_W-1:0]    pick_beam;
  logic [GROUP_W-1:0]   pick_group;
  logic                 pick_set;
  logic [INDEX_W-1:0]   pick_first;
  logic [REC_W-1:0]     pick_record;

  assign taken = choice;

  // Requests of beams that no lane holds
  logic [PAIRS-1:0] request;
  logic [PAIRS-1:0] masked_request;
  logic [PAIRS-1:0] before_masked;
  logic [PAIRS-1:0] before_all;
  logic [PAIRS-1:0] first_masked;
  logic [PAIRS-1:0] first_all;
  logic             use_masked;
  logic             any_request;
  logic             any_lane;
  logic [PAIRS-1:0] choice_next;
  logic [NUM_LANES-1:0] lowest_lane;

  for (genvar p = 0; p < PAIRS; p++) begin : g_request
    assign request[p] = ready[p] && !busy[p / NUM_GROUPS];
  end

  assign masked_request = request & rotate_mask;

  // Round robin from the pair after the last grant
  // before_*[i] is set when a request lies below pair i, so it also gives the
  // rotate mask of the pair that wins.
  assign before_masked[0] = 1'b0;
  assign before_all[0]    = 1'b0;

  for (genvar p = 1; p < PAIRS; p++) begin : g_before
    assign before_masked[p] = |masked_request[p-1:0];
    assign before_all[p]    = |request[p-1:0];
  end

  assign first_masked = masked_request & ~before_masked;
  assign first_all    = request & ~before_all;
  assign use_masked   = masked_request != '0;
  assign any_request  = request != '0;
  assign any_lane     = available != '0;
  assign choice_next  = !any_lane ? '0 : use_masked ? first_masked : first_all;

  // Lowest free lane, idle lanes first
  // A lane that is still reading would otherwise take the next grant, hold
  // its beam and leave an idle lane with nothing that it may take.
  logic [NUM_LANES-1:0] idle;
  logic [NUM_LANES-1:0] idle_available;
  logic [NUM_LANES-1:0] lane_pool;

  assign idle_available = available & idle;
  assign lane_pool      = idle_available != '0 ? idle_available : available;

  always_comb begin
    lowest_lane = '0;
    for (int l = NUM_LANES - 1; l >= 0; l--) begin
      if (lane_pool[l]) begin
        lowest_lane = NUM_LANES'(1) << l;
      end
    end
  end

  always_ff @(posedge clk) begin
    idle <= ~lane_cur_valid;
  end

  // Beams and lanes in use, including grants still in the pipeline
  logic [NUM_BEAMS-1:0] held;
  logic [NUM_BEAMS-1:0] choice_next_beam;
  logic [NUM_BEAMS-1:0] choice_beam;
  logic [NUM_BEAMS-1:0] pick_beam_onehot;
  logic [NUM_BEAMS-1:0] grant_beam_onehot;

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_busy

    logic [NUM_LANES-1:0] lane_holds;

    for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
      assign lane_holds[l] = (lane_cur_valid[l] && (lane_cur_beam[l] == BEAM_W'(b))) ||
                             (lane_next_valid[l] && (lane_next_beam[l] == BEAM_W'(b)));
    end

    assign held[b]              = lane_holds != '0;
    assign choice_next_beam[b]  = choice_next[b * NUM_GROUPS +: NUM_GROUPS] != '0;
    assign choice_beam[b]       = choice[b * NUM_GROUPS +: NUM_GROUPS] != '0;
    assign pick_beam_onehot[b]  = (pick_lane != '0) && (pick_beam == BEAM_W'(b));
    assign grant_beam_onehot[b] = (grant_valid != '0) && (grant_beam == BEAM_W'(b));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      choice      <= '0;
      choice_lane <= '0;
      rotate_mask <= '0;
      busy        <= '0;
      available   <= '0;
    end else begin
      choice      <= choice_next;
      choice_lane <= any_request ? lowest_lane : '0;
      if (any_request && any_lane) begin
        rotate_mask <= use_masked ? before_masked : before_all;
      end
      busy        <= held | choice_next_beam | choice_beam | pick_beam_onehot | grant_beam_onehot;
      available   <= lane_free & ~(any_request ? lowest_lane : '0) & ~choice_lane & ~pick_lane & ~grant_valid;
    end
  end

  // Chosen window
  logic [BEAM_W-1:0]  choice_beam_index;
  logic [GROUP_W-1:0] choice_group_index;
  logic               choice_set;
  logic [INDEX_W-1:0] choice_first;
  logic [REC_W-1:0]   choice_record;

  always_comb begin
    choice_beam_index  = '0;
    choice_group_index = '0;
    choice_set         = 1'b0;
    choice_first       = '0;
    choice_record      = '0;
    for (int p = 0; p < PAIRS; p++) begin
      choice_beam_index  |= choice[p] ? BEAM_W'(p / NUM_GROUPS) : '0;
      choice_group_index |= choice[p] ? GROUP_W'(p % NUM_GROUPS) : '0;
      choice_set         |= choice[p] && tracker_set[p];
      choice_first       |= choice[p] ? tracker_first[p] : '0;
      choice_record      |= choice[p] ? tracker_record[p] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_lane <= '0;
    end else begin
      pick_lane <= choice_lane;
    end
  end

  // Window fields count only with pick_lane and grant_valid, so they load in
  // every cycle.
  always_ff @(posedge clk) begin
    pick_beam   <= choice_beam_index;
    pick_group  <= choice_group_index;
    pick_set    <= choice_set;
    pick_first  <= choice_first;
    pick_record <= choice_record;
  end

  // Lane outputs
  // The record cannot be reused before this read, because its slot is freed
  // at the edge that loads pick_record and refilled one edge later at the
  // earliest.
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= '0;
    end else begin
      grant_valid <= pick_lane;
    end
  end

  always_ff @(posedge clk) begin
    grant_beam  <= pick_beam;
    grant_group <= pick_group;
    grant_set   <= pick_set;
    grant_start <= pick_first;
    grant_dist  <= pick_first - record_reference[pick_beam][pick_record];
  end

  // --------------------------------------------------------------------------
  // Overwrite guard
  // --------------------------------------------------------------------------

  // Each tracker holds the oldest window of its group. A newer record can
  // have a window that starts earlier than that of an older one, so the
  // second-oldest open record of each beam is a term too, by its start. The
  // oldest record never waits for that term, because its windows end at most
  // 2,046 samples past its start, and the second start lies at least a beat
  // later. The other indexes still needed are both group symbols of each
  // lane and the two grants in flight.
  localparam int TERMS = SLOTS + 2;

  logic [NUM_BEAMS-1:0] record_overrun;

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_record_term

    logic [NUM_RECORDS-1:0] live;
    logic [NUM_RECORDS-1:0] second;
    logic [INDEX_W-1:0]     start;
    logic [INDEX_W-1:0]     distance;

    for (genvar r = 0; r < NUM_RECORDS; r++) begin : g_second

      logic [NUM_RECORDS-1:0] ahead;

      assign live[r] = record_open[b][r] != '0;

      for (genvar o = 0; o < NUM_RECORDS; o++) begin : g_ahead
        assign ahead[o] = live[o] && record_older[b][o][r];
      end

      assign second[r] = live[r] && (ahead != '0) && ((ahead & (ahead - 1'b1)) == '0);

    end

    always_comb begin
      start = '0;
      for (int r = 0; r < NUM_RECORDS; r++) begin
        start |= second[r] ? record_start[b][r] : '0;
      end
    end

    assign distance = write_index[b] - start;

    always_ff @(posedge clk) begin
      if (rst) begin
        record_overrun[b] <= 1'b0;
      end else begin
        record_overrun[b] <= (second != '0) && reached(distance, INDEX_W'(GUARD_LIMIT));
      end
    end

  end

  logic [TERMS-1:0]              term_valid;
  logic [TERMS-1:0][BEAM_W-1:0]  term_beam;
  logic [TERMS-1:0][INDEX_W-1:0] term_index;
  logic [TERMS-1:0]              term_overrun;
  logic [TERMS-1:0][BEAM_W-1:0]  term_overrun_beam;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane_term
    assign term_valid[2*l]     = lane_cur_valid[l];
    assign term_beam[2*l]      = lane_cur_beam[l];
    assign term_index[2*l]     = lane_cur_index[l];
    assign term_valid[2*l + 1] = lane_next_valid[l];
    assign term_beam[2*l + 1]  = lane_next_beam[l];
    assign term_index[2*l + 1] = lane_next_index[l];
  end

  assign term_valid[SLOTS]     = pick_lane != '0;
  assign term_beam[SLOTS]      = pick_beam;
  assign term_index[SLOTS]     = pick_first;
  assign term_valid[SLOTS + 1] = grant_valid != '0;
  assign term_beam[SLOTS + 1]  = grant_beam;
  assign term_index[SLOTS + 1] = grant_start;

  for (genvar t = 0; t < TERMS; t++) begin : g_term

    logic [INDEX_W-1:0] distance;

    assign distance = write_index[term_beam[t]] - term_index[t];

    always_ff @(posedge clk) begin
      if (rst) begin
        term_overrun[t] <= 1'b0;
      end else begin
        term_overrun[t] <= term_valid[t] && reached(distance, INDEX_W'(GUARD_LIMIT));
      end
    end

    always_ff @(posedge clk) begin
      term_overrun_beam[t] <= term_beam[t];
    end

  end

  // Hold per beam
  // The flags above are one cycle old and the hold another, so a write can
  // pass the limit by two samples. GUARD_LIMIT leaves four.
  logic [NUM_BEAMS-1:0] overrun;

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_overrun

    logic [TERMS-1:0] term_hit;

    for (genvar t = 0; t < TERMS; t++) begin : g_term
      assign term_hit[t] = term_overrun[t] && (term_overrun_beam[t] == BEAM_W'(b));
    end

    assign overrun[b] = (pair_overrun[b * NUM_GROUPS +: NUM_GROUPS] != '0) || record_overrun[b] || (term_hit != '0);

  end

  always_ff @(posedge clk) begin
    if (rst) begin
      guard_hold <= '0;
    end else begin
      guard_hold <= overrun;
    end
  end

  // --------------------------------------------------------------------------
  // Lane contract checks
  // --------------------------------------------------------------------------

  // One grant at a time
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (grant_valid & (grant_valid - 1'b1)) == '0);

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane_check

    // A granted lane holds the beam from the next cycle
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !$past(grant_valid[l]) ||
        (lane_next_valid[l] && (lane_next_beam[l] == $past(grant_beam))) ||
        (lane_cur_valid[l] && (lane_cur_beam[l] == $past(grant_beam))));

    // A lane with a next group symbol is not free
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !lane_next_valid[l] || !lane_free[l]);

  end

  // No beam on two lane slots
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot_check
    for (genvar j = i + 1; j < SLOTS; j++) begin : g_pair
      assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(term_valid[i] && term_valid[j] && (term_beam[i] == term_beam[j])));
    end
  end

endmodule
