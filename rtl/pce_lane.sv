// ============================================================================
// pce_lane.sv    Window reader, derotator and output queue
// ============================================================================

module pce_lane
  import pce_pkg::*;
#(
  // Names the instance only
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic [1:0]                          core_phase,

  // Grant
  input  logic                                grant_valid,
  input  logic [BEAM_W-1:0]                   grant_beam,
  input  logic [GROUP_W-1:0]                  grant_group,
  input  logic                                grant_set,
  input  logic [INDEX_W-1:0]                  grant_start,
  input  logic [INDEX_W-1:0]                  grant_dist,
  output logic                                free,

  // Group symbols held
  output logic                                cur_valid,
  output logic [BEAM_W-1:0]                   cur_beam,
  output logic [INDEX_W-1:0]                  cur_index,
  output logic                                next_valid,
  output logic [BEAM_W-1:0]                   next_beam,
  output logic [INDEX_W-1:0]                  next_index,

  // Context read
  output logic                                ctx_req,
  output logic [5:0]                          ctx_addr,
  input  logic                                ctx_valid,
  // The grant already carries the offset, so only the frequency and phase fields are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WORD_W-1:0]                   ctx_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Buffer read
  output logic                                rd_en,
  output logic [BEAM_W-1:0]                   rd_beam,
  output logic [BUF_ADDR_W-1:0]               rd_addr,
  input  logic [NUM_BEAMS-1:0]                buf_we,
  input  logic [NUM_BEAMS-1:0][CODE_W-1:0]    buf_rdata,

  // Output queue
  output logic [OQ_DEPTH-1:0][OQ_ENTRY_W-1:0] oq_entry,
  output logic [OQ_PTR_W-1:0]                 oq_wptr,
  input  logic [OQ_PTR_W-1:0]                 oq_rptr
);

  localparam int SLOT_W       = OQ_PTR_W - 1;
  localparam int COUNT_W      = 10;
  localparam int BEAT_SAMPLES = BEAT_W / SAMPLE_W;
  localparam int STAGES       = 6;

  // --------------------------------------------------------------------------
  // Next group symbol
  // --------------------------------------------------------------------------

  logic [GROUP_W-1:0] next_group;
  logic               next_set;
  logic [INDEX_W-1:0] next_dist;
  logic               start;
  logic               prepare;
  logic               phase_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      ctx_req    <= 1'b0;
    end else if (grant_valid) begin
      next_valid <= 1'b1;
      ctx_req    <= 1'b1;
    end else begin
      if (start) begin
        next_valid <= 1'b0;
      end
      if (ctx_valid) begin
        ctx_req <= 1'b0;
      end
    end
  end

  // next_dist has no reset and takes grant_dist in reset too. It counts
  // only after the next grant.
  logic next_clk;

  pce_clock_gate u_next_gate (
    .clk     (clk),
    .enable  (rst || grant_valid),
    .test_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (rst) begin
      next_beam  <= '0;
      next_group <= '0;
      next_set   <= 1'b0;
      next_index <= '0;
    end else begin
      next_beam  <= grant_beam;
      next_group <= grant_group;
      next_set   <= grant_set;
      next_index <= grant_start;
    end
    next_dist <= grant_dist;
  end

  assign free     = !next_valid;
  assign ctx_addr = {next_set, next_beam, next_group};
  assign prepare  = ctx_req && ctx_valid;

  // --------------------------------------------------------------------------
  // NCO
  // --------------------------------------------------------------------------

  logic       taken;
  logic [9:0] angle;

  pce_nco u_nco (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .prepare       (prepare),
    .context_freq  (ctx_data[CTX_FREQ_LSB +: FREQ_W]),
    .context_phase (ctx_data[CTX_PHASE_LSB +: PHASE_W]),
    .distance      (next_dist),
    .ready         (phase_ready),
    .start         (start),
    .step          (taken),
    .angle         (angle)
  );

  // --------------------------------------------------------------------------
  // Read sequence
  // --------------------------------------------------------------------------

  logic [GROUP_W-1:0]  cur_group;
  logic [COUNT_W-1:0]  count;
  logic [OQ_PTR_W-1:0] opened;
  logic                last_taken;
  logic                room;

  // A read is taken when the write queue leaves the macro free in that cycle
  assign taken      = rd_en && !buf_we[rd_beam];
  assign last_taken = taken && count == COUNT_W'(WINDOW_LEN - 1);
  assign room       = opened - oq_rptr != OQ_PTR_W'(OQ_DEPTH);
  assign start      = next_valid && phase_ready && (!cur_valid || last_taken);

  // A beat's first read is issued only when its queue entry is free
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      cur_beam  <= '0;
      cur_group <= '0;
      cur_index <= '0;
      count     <= '0;
      rd_en     <= 1'b0;
    end else if (start) begin
      cur_valid <= 1'b1;
      cur_beam  <= next_beam;
      cur_group <= next_group;
      cur_index <= next_index;
      count     <= '0;
      rd_en     <= room;
    end else begin
      if (taken) begin
        cur_index <= cur_index + 1'b1;
        count     <= count + 1'b1;
      end
      if (last_taken) begin
        cur_valid <= 1'b0;
        rd_en     <= 1'b0;
      end else if (taken && count[1:0] == 2'd3) begin
        rd_en <= room;
      end else if (cur_valid && !rd_en) begin
        rd_en <= room;
      end
    end
  end

  assign rd_beam = cur_beam;
  assign rd_addr = cur_index[BUF_ADDR_W-1:0];

  // --------------------------------------------------------------------------
  // Beat tags
  // --------------------------------------------------------------------------

  logic                             open_beat;
  logic [SLOT_W-1:0]                open_slot;
  logic [OQ_DEPTH-1:0]              entry_last;
  logic [OQ_DEPTH-1:0]              entry_first;
  logic [OQ_DEPTH-1:0][GROUP_W-1:0] entry_group;
  logic [OQ_DEPTH-1:0][BEAM_W-1:0]  entry_beam;

  assign open_beat = taken && count[1:0] == 2'd0;
  assign open_slot = opened[SLOT_W-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      opened <= '0;
    end else if (open_beat) begin
      opened <= opened + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (open_beat) begin
      entry_last[open_slot]  <= &count[COUNT_W-1:2];
      entry_first[open_slot] <= count[COUNT_W-1:2] == '0;
      entry_group[open_slot] <= cur_group;
      entry_beam[open_slot]  <= cur_beam;
    end
  end

  // --------------------------------------------------------------------------
  // Beam select
  // --------------------------------------------------------------------------

  logic [STAGES:1]   stage_valid;
  logic [BEAM_W-1:0] read_beam;
  logic [9:0]        read_angle;
  logic [9:0]        select_angle;
  logic [CODE_W-1:0] select_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], taken};
    end
  end

  always_ff @(posedge clk) begin
    read_beam  <= rd_beam;
    read_angle <= angle;
  end

  // The macro output goes straight into this register, with nothing but the
  // beam select in front, because this is the one-cycle buffer read path.
  always_ff @(posedge clk) begin
    select_code  <= buf_rdata[read_beam];
    select_angle <= read_angle;
  end

  // --------------------------------------------------------------------------
  // Error correction and angle
  // --------------------------------------------------------------------------

  logic [SAMPLE_W-1:0] checked_sample;
  logic                corrected;
  logic                uncorrectable;
  logic signed [15:0]  sine;
  logic signed [15:0]  cosine;

  pce_ecc_decode u_ecc_decode (
    .clk           (clk),
    .code          (select_code),
    .data          (checked_sample),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  pce_sincos u_sincos (
    .clk    (clk),
    .angle  (select_angle),
    .sine   (sine),
    .cosine (cosine)
  );

  // --------------------------------------------------------------------------
  // Derotation
  // --------------------------------------------------------------------------

  logic [SAMPLE_W-1:0] derotated;
  logic [1:0]          product_flags;
  logic [1:0]          sum_flags;

  pce_cmul u_cmul (
    .clk    (clk),
    .sample (checked_sample),
    .cosine (cosine),
    .sine   (sine),
    .result (derotated)
  );

  always_ff @(posedge clk) begin
    product_flags <= {uncorrectable, corrected};
    sum_flags     <= product_flags;
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------

  logic                                                store;
  logic [1:0]                                          store_lane;
  logic [OQ_PTR_W-1:0]                                 filled;
  logic [OQ_PTR_W-1:0]                                 filled_next;
  logic [SLOT_W-1:0]                                   fill_slot;
  logic [OQ_DEPTH-1:0][1:0]                            entry_flags;
  logic [OQ_DEPTH-1:0][BEAT_SAMPLES-1:0][SAMPLE_W-1:0] entry_data;

  assign store       = stage_valid[STAGES];
  assign fill_slot   = filled[SLOT_W-1:0];
  assign filled_next = filled + OQ_PTR_W'(store && store_lane == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      store_lane <= '0;
      filled     <= '0;
    end else begin
      filled <= filled_next;
      if (store) begin
        store_lane <= store_lane + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      if (store_lane == 2'd0) begin
        entry_flags[fill_slot] <= sum_flags;
      end else begin
        entry_flags[fill_slot] <= entry_flags[fill_slot] | sum_flags;
      end
    end
  end

  // Each beat word loads once per beat, so it has a clock gate
  for (genvar s = 0; s < OQ_DEPTH; s++) begin : g_slot
    for (genvar w = 0; w < BEAT_SAMPLES; w++) begin : g_word

      logic word_clk;

      pce_clock_gate u_gate (
        .clk     (clk),
        .enable  (store && (fill_slot == SLOT_W'(s)) && (store_lane == 2'(w))),
        .test_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk) begin
        entry_data[s][w] <= derotated;
      end

    end
  end

  // Published only at the end of phase 0, reset included, so the output port
  // sees the pointer and its entries settled for three core cycles.
  always_ff @(posedge clk) begin
    if (core_phase == 2'd0) begin
      oq_wptr <= rst ? '0 : filled_next;
    end
  end

  always_comb begin
    for (int slot = 0; slot < OQ_DEPTH; slot++) begin
      oq_entry[slot] = {entry_last[slot], entry_first[slot], entry_flags[slot],
                        entry_group[slot], entry_beam[slot], entry_data[slot]};
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic [OQ_PTR_W-1:0] published;
  logic [SLOT_W-1:0]   open_distance;
  logic [SLOT_W-1:0]   fill_distance;

  assign published     = oq_wptr - oq_rptr;
  assign open_distance = open_slot - oq_rptr[SLOT_W-1:0];
  assign fill_distance = fill_slot - oq_rptr[SLOT_W-1:0];

  wptr_phase: assert property (@(posedge clk)
    $past(core_phase) === 2'd0 || oq_wptr === $past(oq_wptr));

  open_unpublished: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !open_beat || OQ_PTR_W'(open_distance) >= published);

  fill_unpublished: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !store || OQ_PTR_W'(fill_distance) >= published);

  queue_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    opened - oq_rptr <= OQ_PTR_W'(OQ_DEPTH));

  grant_when_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !grant_valid || !next_valid);

  context_when_asked: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !ctx_valid || ctx_req);

endmodule
