// ============================================================================
// hunan_pce.sv    Top level of the post-compensation engine
// ============================================================================

module hunan_pce
  import pce_pkg::*;
(
  // Clocks, sync and resets
  input  logic         clk_core,
  input  logic         scan_clk,
  input  logic         sync_in,
  input  logic         rst_core_n,
  input  logic         rst_d2_n,
  input  logic         rst_d4_n,

  // Scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Input stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [2:0]   s_axis_tdest,
  input  logic [2:0]   s_axis_tuser,

  // FFT output 0
  output logic [127:0] m0_axis_tdata,
  output logic         m0_axis_tvalid,
  input  logic         m0_axis_tready,
  output logic         m0_axis_tlast,
  output logic [7:0]   m0_axis_tuser,

  // FFT output 1
  output logic [127:0] m1_axis_tdata,
  output logic         m1_axis_tvalid,
  input  logic         m1_axis_tready,
  output logic         m1_axis_tlast,
  output logic [7:0]   m1_axis_tuser,

  // FFT output 2
  output logic [127:0] m2_axis_tdata,
  output logic         m2_axis_tvalid,
  input  logic         m2_axis_tready,
  output logic         m2_axis_tlast,
  output logic [7:0]   m2_axis_tuser,

  // FFT output 3
  output logic [127:0] m3_axis_tdata,
  output logic         m3_axis_tvalid,
  input  logic         m3_axis_tready,
  output logic         m3_axis_tlast,
  output logic [7:0]   m3_axis_tuser,

  // Pass-through bus
  input  logic [511:0] pt_in,
  output logic [511:0] pt_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic       core_clk;
  logic       d2_clk;
  logic       d4_clk;
  logic [1:0] core_phase;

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

  logic core_rst;
  logic d2_rst;
  logic d4_rst;
  logic d2_port_en;
  logic d4_port_en;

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

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Input port
  // --------------------------------------------------------------------------

  logic [NUM_BEAMS-1:0]  wq_push;
  logic [BEAT_W-1:0]     wq_data;
  logic                  wq_sym_start;
  logic                  wq_slot_start;
  logic                  wq_set;
  logic [CODE_W-1:0]     wq_mask;
  logic [NUM_BEAMS-1:0]  wq_space;

  logic                  cfg_valid;
  logic                  write_busy;
  logic                  cfg_set;
  logic [BEAM_W-1:0]     cfg_beam;
  logic [GROUP_W-1:0]    cfg_group;
  logic                  cfg_enable;
  logic [57:0]           cfg_word;

  pce_input_port u_input_port (
    .clk           (d2_clk),
    .rst           (d2_rst),
    .scan_en       (scan_en),
    .port_en       (d2_port_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tuser  (s_axis_tuser),
    .wq_push       (wq_push),
    .wq_data       (wq_data),
    .wq_sym_start  (wq_sym_start),
    .wq_slot_start (wq_slot_start),
    .wq_set        (wq_set),
    .wq_mask       (wq_mask),
    .wq_space      (wq_space),
    .cfg_busy      (write_busy),
    .cfg_valid     (cfg_valid),
    .cfg_set       (cfg_set),
    .cfg_beam      (cfg_beam),
    .cfg_group     (cfg_group),
    .cfg_enable    (cfg_enable),
    .cfg_word      (cfg_word)
  );

  // --------------------------------------------------------------------------
  // Write queues, buffer ports and buffers
  // --------------------------------------------------------------------------

  logic [NUM_BEAMS-1:0]                  buf_we;
  logic [NUM_BEAMS-1:0][BUF_ADDR_W-1:0]  buf_waddr;
  logic [NUM_BEAMS-1:0][CODE_W-1:0]      buf_wdata;
  logic [NUM_BEAMS-1:0][CODE_W-1:0]      buf_rdata;
  logic [NUM_BEAMS-1:0]                  guard_hold;
  logic [NUM_BEAMS-1:0]                  write_hold;
  logic [NUM_BEAMS-1:0][INDEX_W-1:0]     write_index;
  logic [NUM_BEAMS-1:0]                  rec_valid;
  logic [NUM_BEAMS-1:0][INDEX_W-1:0]     rec_start;
  logic [NUM_BEAMS-1:0][INDEX_W-1:0]     rec_dist;
  logic [NUM_BEAMS-1:0]                  rec_set;

  logic [NUM_LANES-1:0]                  lane_rd_en;
  logic [NUM_LANES-1:0][BEAM_W-1:0]      lane_rd_beam;
  logic [NUM_LANES-1:0][BUF_ADDR_W-1:0]  lane_rd_addr;

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_beam

    pce_write_queue #(.BEAM(b)) u_write_queue (
      .d2_clk          (d2_clk),
      .d2_rst          (d2_rst),
      .scan_en         (scan_en),
      .push            (wq_push[b]),
      .push_data       (wq_data),
      .push_sym_start  (wq_sym_start),
      .push_slot_start (wq_slot_start),
      .push_set        (wq_set),
      .push_mask       (wq_mask),
      .space           (wq_space[b]),
      .core_clk        (core_clk),
      .core_rst        (core_rst),
      .core_phase      (core_phase),
      .hold            (guard_hold[b] || write_hold[b]),
      .buf_we          (buf_we[b]),
      .buf_waddr       (buf_waddr[b]),
      .buf_wdata       (buf_wdata[b]),
      .write_index     (write_index[b]),
      .rec_valid       (rec_valid[b]),
      .rec_start       (rec_start[b]),
      .rec_dist        (rec_dist[b]),
      .rec_set         (rec_set[b])
    );

    logic                  port_ce;
    logic                  port_we;
    logic [BUF_ADDR_W-1:0] port_addr;

    pce_buffer_port #(.BEAM(b)) u_buffer_port (
      .wr_en     (buf_we[b]),
      .wr_addr   (buf_waddr[b]),
      .rd_en     (lane_rd_en),
      .rd_beam   (lane_rd_beam),
      .rd_addr   (lane_rd_addr),
      .ram_ce    (port_ce),
      .ram_we    (port_we),
      .ram_addr  (port_addr)
    );

    pce_buffer_ram u_buffer_ram (
      .clk   (core_clk),
      .ce    (port_ce),
      .we    (port_we),
      .addr  (port_addr),
      .wdata (buf_wdata[b]),
      .rdata (buf_rdata[b])
    );

  end

  // --------------------------------------------------------------------------
  // Context
  // --------------------------------------------------------------------------

  logic [NUM_LANES-1:0]                  ctx_req;
  logic [NUM_LANES-1:0][5:0]             ctx_addr;
  logic [NUM_LANES-1:0]                  ctx_valid;
  logic [WORD_W-1:0]                     ctx_data;
  logic [2*NUM_BEAMS*NUM_GROUPS-1:0]          group_enable;
  logic [2*NUM_BEAMS*NUM_GROUPS*OFFSET_W-1:0] group_offset;
  logic [NUM_BEAMS*NUM_GROUPS-1:0]            freeze;
  logic [NUM_BEAMS*NUM_GROUPS-1:0]            freeze_set;
  logic [NUM_BEAMS*NUM_GROUPS-1:0]            freeze_hold;
  logic                                       write_set;
  logic [BEAM_W-1:0]                          write_beam;
  logic [GROUP_W-1:0]                         write_group;
  logic [NUM_BEAMS*NUM_GROUPS-1:0]            write_pair;
  logic                                       write_go;
  logic [NUM_BEAMS*NUM_GROUPS-1:0]            write_wait;
  logic                                       probe_wait;
  logic [NUM_BEAMS-1:0]                       early_valid;
  logic [NUM_BEAMS-1:0]                       early_set;
  logic [NUM_BEAMS-1:0][GROUP_W-1:0]          early_group;
  logic [NUM_BEAMS-1:0]                       early_release;
  logic [NUM_BEAMS-1:0]                       early_enable;
  logic [NUM_BEAMS-1:0]                       apply_done;

  pce_context u_context (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .core_phase    (core_phase),
    .cfg_valid     (cfg_valid),
    .cfg_set       (cfg_set),
    .cfg_beam      (cfg_beam),
    .cfg_group     (cfg_group),
    .cfg_enable    (cfg_enable),
    .cfg_word      (cfg_word),
    .rd_req        (ctx_req),
    .rd_addr       (ctx_addr),
    .rd_valid      (ctx_valid),
    .rd_data       (ctx_data),
    .freeze        (freeze),
    .freeze_set    (freeze_set),
    .freeze_hold   (freeze_hold),
    .write_set     (write_set),
    .write_beam    (write_beam),
    .write_group   (write_group),
    .write_pair    (write_pair),
    .write_go      (write_go),
    .write_wait    (write_wait),
    .probe_wait    (probe_wait),
    .early_valid   (early_valid),
    .early_set     (early_set),
    .early_group   (early_group),
    .early_release (early_release),
    .early_enable  (early_enable),
    .apply_done    (apply_done),
    .write_busy    (write_busy),
    .write_hold    (write_hold),
    .group_enable  (group_enable),
    .group_offset  (group_offset)
  );

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------

  logic [NUM_LANES-1:0]                  lane_free;
  logic [NUM_LANES-1:0]                  lane_cur_valid;
  logic [NUM_LANES-1:0][BEAM_W-1:0]      lane_cur_beam;
  logic [NUM_LANES-1:0][INDEX_W-1:0]     lane_cur_index;
  logic [NUM_LANES-1:0]                  lane_next_valid;
  logic [NUM_LANES-1:0][BEAM_W-1:0]      lane_next_beam;
  logic [NUM_LANES-1:0][INDEX_W-1:0]     lane_next_index;

  logic [NUM_LANES-1:0]                  grant_valid;
  logic [BEAM_W-1:0]                     grant_beam;
  logic [GROUP_W-1:0]                    grant_group;
  logic                                  grant_set;
  logic [INDEX_W-1:0]                    grant_start;
  logic [INDEX_W-1:0]                    grant_dist;

  pce_scheduler u_scheduler (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .write_index     (write_index),
    .rec_valid       (rec_valid),
    .rec_start       (rec_start),
    .rec_dist        (rec_dist),
    .rec_set         (rec_set),
    .group_enable    (group_enable),
    .group_offset    (group_offset),
    .freeze          (freeze),
    .freeze_set      (freeze_set),
    .freeze_hold     (freeze_hold),
    .write_set       (write_set),
    .write_beam      (write_beam),
    .write_group     (write_group),
    .write_pair      (write_pair),
    .write_go        (write_go),
    .write_wait      (write_wait),
    .probe_wait      (probe_wait),
    .early_valid     (early_valid),
    .early_set       (early_set),
    .early_group     (early_group),
    .early_release   (early_release),
    .early_enable    (early_enable),
    .apply_done      (apply_done),
    .guard_hold      (guard_hold),
    .lane_free       (lane_free),
    .lane_cur_valid  (lane_cur_valid),
    .lane_cur_beam   (lane_cur_beam),
    .lane_cur_index  (lane_cur_index),
    .lane_next_valid (lane_next_valid),
    .lane_next_beam  (lane_next_beam),
    .lane_next_index (lane_next_index),
    .grant_valid     (grant_valid),
    .grant_beam      (grant_beam),
    .grant_group     (grant_group),
    .grant_set       (grant_set),
    .grant_start     (grant_start),
    .grant_dist      (grant_dist)
  );

  // --------------------------------------------------------------------------
  // Lanes and output ports
  // --------------------------------------------------------------------------

  logic [NUM_LANES-1:0][OQ_DEPTH-1:0][OQ_ENTRY_W-1:0] oq_entry;
  logic [NUM_LANES-1:0][OQ_PTR_W-1:0]                 oq_wptr;
  logic [NUM_LANES-1:0][OQ_PTR_W-1:0]                 oq_rptr;

  logic [NUM_LANES-1:0][BEAT_W-1:0] m_tdata;
  logic [NUM_LANES-1:0]             m_tvalid;
  logic [NUM_LANES-1:0]             m_tready;
  logic [NUM_LANES-1:0]             m_tlast;
  logic [NUM_LANES-1:0][TAG_W-1:0]  m_tuser;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane

    pce_lane #(.LANE(l)) u_lane (
      .clk         (core_clk),
      .rst         (core_rst),
      .scan_en     (scan_en),
      .core_phase  (core_phase),
      .grant_valid (grant_valid[l]),
      .grant_beam  (grant_beam),
      .grant_group (grant_group),
      .grant_set   (grant_set),
      .grant_start (grant_start),
      .grant_dist  (grant_dist),
      .free        (lane_free[l]),
      .cur_valid   (lane_cur_valid[l]),
      .cur_beam    (lane_cur_beam[l]),
      .cur_index   (lane_cur_index[l]),
      .next_valid  (lane_next_valid[l]),
      .next_beam   (lane_next_beam[l]),
      .next_index  (lane_next_index[l]),
      .ctx_req     (ctx_req[l]),
      .ctx_addr    (ctx_addr[l]),
      .ctx_valid   (ctx_valid[l]),
      .ctx_data    (ctx_data),
      .rd_en       (lane_rd_en[l]),
      .rd_beam     (lane_rd_beam[l]),
      .rd_addr     (lane_rd_addr[l]),
      .buf_we      (buf_we),
      .buf_rdata   (buf_rdata),
      .oq_entry    (oq_entry[l]),
      .oq_wptr     (oq_wptr[l]),
      .oq_rptr     (oq_rptr[l])
    );

    pce_output_port u_output_port (
      .clk      (d4_clk),
      .rst      (d4_rst),
      .scan_en  (scan_en),
      .port_en  (d4_port_en),
      .oq_entry (oq_entry[l]),
      .oq_wptr  (oq_wptr[l]),
      .oq_rptr  (oq_rptr[l]),
      .tdata    (m_tdata[l]),
      .tvalid   (m_tvalid[l]),
      .tready   (m_tready[l]),
      .tlast    (m_tlast[l]),
      .tuser    (m_tuser[l])
    );

  end

  assign m0_axis_tdata  = m_tdata[0];
  assign m0_axis_tvalid = m_tvalid[0];
  assign m0_axis_tlast  = m_tlast[0];
  assign m0_axis_tuser  = m_tuser[0];
  assign m_tready[0]    = m0_axis_tready;

  assign m1_axis_tdata  = m_tdata[1];
  assign m1_axis_tvalid = m_tvalid[1];
  assign m1_axis_tlast  = m_tlast[1];
  assign m1_axis_tuser  = m_tuser[1];
  assign m_tready[1]    = m1_axis_tready;

  assign m2_axis_tdata  = m_tdata[2];
  assign m2_axis_tvalid = m_tvalid[2];
  assign m2_axis_tlast  = m_tlast[2];
  assign m2_axis_tuser  = m_tuser[2];
  assign m_tready[2]    = m2_axis_tready;

  assign m3_axis_tdata  = m_tdata[3];
  assign m3_axis_tvalid = m_tvalid[3];
  assign m3_axis_tlast  = m_tlast[3];
  assign m3_axis_tuser  = m_tuser[3];
  assign m_tready[3]    = m3_axis_tready;

  // --------------------------------------------------------------------------
  // Pass-through bus
  // --------------------------------------------------------------------------

  pce_passthrough u_passthrough (
    .clk    (d2_clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

endmodule
