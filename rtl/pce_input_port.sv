// ============================================================================
// pce_input_port.sv    Input stream unpacking and configuration decode
// ============================================================================

module pce_input_port
  import pce_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       port_en,

  // Input stream
  input  logic [BEAT_W-1:0]          s_axis_tdata,
  input  logic                       s_axis_tvalid,
  output logic                       s_axis_tready,
  input  logic                       s_axis_tlast,
  input  logic [BEAM_W-1:0]          s_axis_tdest,
  input  logic [2:0]                 s_axis_tuser,

  // Write queues
  output logic [NUM_BEAMS-1:0]       wq_push,
  output logic [BEAT_W-1:0]          wq_data,
  output logic                       wq_sym_start,
  output logic                       wq_slot_start,
  output logic                       wq_set,
  output logic [CODE_W-1:0]          wq_mask,
  input  logic [NUM_BEAMS-1:0]       wq_space,
  input  logic                       cfg_busy,

  // Context writes
  output logic                       cfg_valid,
  output logic                       cfg_set,
  output logic [BEAM_W-1:0]          cfg_beam,
  output logic [GROUP_W-1:0]         cfg_group,
  output logic                       cfg_enable,
  output logic [57:0]                cfg_word
);

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic [1:0][BEAT_W-1:0] skid_data;
  logic [1:0]             skid_last;
  logic [1:0][BEAM_W-1:0] skid_dest;
  logic [1:0][2:0]        skid_user;
  logic                   skid_write_slot;
  logic                   skid_read_slot;
  logic [1:0]             skid_count;
  logic                   ready;
  logic                   accept;
  logic                   pop;

  assign s_axis_tready = ready;
  assign accept        = s_axis_tvalid && ready;

  for (genvar s = 0; s < 2; s++) begin : g_skid

    logic skid_clk;

    pce_clock_gate u_gate (
      .clk     (clk),
      .enable  (accept && (skid_write_slot == 1'(s))),
      .test_en (scan_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data[s] <= s_axis_tdata;
      skid_last[s] <= s_axis_tlast;
      skid_dest[s] <= s_axis_tdest;
      skid_user[s] <= s_axis_tuser;
    end

  end

  // Ready looks one beat ahead, so it is a plain register
  logic [1:0] skid_count_next;

  assign skid_count_next = skid_count + 2'(accept) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write_slot <= 1'b0;
      skid_read_slot  <= 1'b0;
      skid_count      <= '0;
      ready           <= 1'b0;
    end else begin
      skid_write_slot <= skid_write_slot ^ accept;
      skid_read_slot  <= skid_read_slot ^ pop;
      skid_count      <= skid_count_next;
      ready           <= port_en && (skid_count_next < 2'd2);
    end
  end

  // --------------------------------------------------------------------------
  // Head beat
  // --------------------------------------------------------------------------

  logic              head_valid;
  logic [BEAT_W-1:0] head_data;
  logic              head_last;
  logic [BEAM_W-1:0] head_dest;
  logic [2:0]        head_user;

  assign head_valid = skid_count != '0;
  assign head_data  = skid_data[skid_read_slot];
  assign head_last  = skid_last[skid_read_slot];
  assign head_dest  = skid_dest[skid_read_slot];
  assign head_user  = skid_user[skid_read_slot];

  // Packet beam and kind, from the first beat
  logic              first_beat;
  logic [BEAM_W-1:0] packet_beam;
  logic              packet_config;
  logic [BEAM_W-1:0] beam;
  logic              is_config;

  assign beam      = first_beat ? head_dest : packet_beam;
  assign is_config = first_beat ? head_user[0] : packet_config;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_beat <= 1'b1;
    end else if (pop) begin
      first_beat <= head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && first_beat) begin
      packet_beam   <= head_dest;
      packet_config <= head_user[0];
    end
  end

  // Commands
  logic [1:0]         command;
  logic [GROUP_W-1:0] command_group;
  logic               sample_pop;
  logic               config_pop;
  logic               context_write;
  logic               inject;
  logic               slot_start;

  // Packets for a beam that this build does not have are taken and dropped
  logic beam_exists;

  assign beam_exists   = {1'b0, beam} < (BEAM_W + 1)'(NUM_BEAMS);
  assign command       = head_data[1:0];
  assign command_group = head_data[5:4];
  assign slot_start    = head_user[2];

  // A sample beat waits at the head until its own queue has room. Nothing
  // is taken while the context keeps the command of the beat register
  // waiting.
  logic held;

  assign held          = cfg_valid && cfg_busy;
  assign sample_pop    = head_valid && !held && !is_config && (!beam_exists || wq_space[beam]);
  assign config_pop    = head_valid && !held && is_config;
  assign pop           = sample_pop || config_pop;
  assign context_write = config_pop && beam_exists && (command == CMD_CONTEXT) && (command_group != 2'd3);
  assign inject        = config_pop && beam_exists && (command == CMD_INJECT);

  // --------------------------------------------------------------------------
  // Set pointers and pending error masks
  // --------------------------------------------------------------------------

  logic [NUM_BEAMS-1:0]             set_pointer;
  logic [NUM_BEAMS-1:0][CODE_W-1:0] pending_mask;
  logic                             active_set;

  // The swap comes first, so a slot-start beat is tagged with the new set
  assign active_set = set_pointer[beam] ^ slot_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_pointer <= '0;
    end else if (sample_pop && beam_exists) begin
      set_pointer[beam] <= active_set;
    end
  end

  // A sample beat of the beam clears its mask and an inject command loads
  // it. The two never come in one cycle.
  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_mask

    logic mask_clk;

    pce_clock_gate u_gate (
      .clk     (clk),
      .enable  (rst || ((sample_pop || inject) && beam_exists && (beam == BEAM_W'(b)))),
      .test_en (scan_en),
      .gclk    (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (rst || !inject) begin
        pending_mask[b] <= '0;
      end else begin
        pending_mask[b] <= head_data[64 +: CODE_W];
      end
    end

  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  logic [BEAT_W-1:0] beat_data;
  logic [BEAM_W-1:0] beat_beam;
  logic              beat_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= context_write || held;
    end
  end

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_push
    always_ff @(posedge clk) begin
      if (rst) begin
        wq_push[b] <= 1'b0;
      end else begin
        wq_push[b] <= sample_pop && (beam == BEAM_W'(b));
      end
    end
  end

  // The beat register follows the head in every cycle but those that hold
  // a command, because it counts only with wq_push or cfg_valid, which mark
  // the cycle after a pop.
  logic beat_clk;

  pce_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (!held),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data     <= head_data;
    beat_beam     <= beam;
    beat_set      <= is_config ? !set_pointer[beam] : active_set;
    wq_sym_start  <= head_user[1] || head_user[2];
    wq_slot_start <= slot_start;
    wq_mask       <= pending_mask[beam];
  end

  // Samples and context words share the beat register
  assign wq_data    = beat_data;
  assign wq_set     = beat_set;
  assign cfg_set    = beat_set;
  assign cfg_beam   = beat_beam;
  assign cfg_group  = beat_data[5:4];
  assign cfg_enable = beat_data[8];
  assign cfg_word   = beat_data[121:64];

endmodule
