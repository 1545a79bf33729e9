// Malaga-SRR top

module srr
  import srr_pkg::*;
(
  // Core clock, reset and scan
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // Command input
  input  logic [WORD_BITS-1:0]    s_axis_tdata,
  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,
  input  logic                    s_axis_tlast,

  // Tile requests
  input  logic [ENGINES-1:0]          tile_req_valid,
  output logic [ENGINES-1:0]          tile_req_ready,
  input  logic [ENGINES*BIN_BITS-1:0] tile_req_bin,

  // Status stream
  output logic [WORD_BITS-1:0]    m_status_tdata,
  output logic                    m_status_tvalid,
  input  logic                    m_status_tready,
  output logic                    m_status_tlast,

  // Core links
  output logic [WORD_BITS-1:0]    m_core0_tdata,
  output logic                    m_core0_tvalid,
  input  logic                    m_core0_tready,
  output logic                    m_core0_tlast,
  output logic [WORD_BITS-1:0]    m_core1_tdata,
  output logic                    m_core1_tvalid,
  input  logic                    m_core1_tready,
  output logic                    m_core1_tlast,
  output logic [WORD_BITS-1:0]    m_core2_tdata,
  output logic                    m_core2_tvalid,
  input  logic                    m_core2_tready,
  output logic                    m_core2_tlast,
  output logic [WORD_BITS-1:0]    m_core3_tdata,
  output logic                    m_core3_tvalid,
  input  logic                    m_core3_tready,
  output logic                    m_core3_tlast,
  output logic [WORD_BITS-1:0]    m_core4_tdata,
  output logic                    m_core4_tvalid,
  input  logic                    m_core4_tready,
  output logic                    m_core4_tlast,
  output logic [WORD_BITS-1:0]    m_core5_tdata,
  output logic                    m_core5_tvalid,
  input  logic                    m_core5_tready,
  output logic                    m_core5_tlast,

  // Fabric clock and reset
  input  logic                    fabric_clk,
  input  logic                    fabric_rst_n,

  // L2 read return, south to north
  input  logic [L2_DATA_BITS-1:0] l2_in_data,
  input  logic [L2_TAG_BITS-1:0]  l2_in_tag,
  input  logic                    l2_in_valid,
  output logic [L2_DATA_BITS-1:0] l2_out_data,
  output logic [L2_TAG_BITS-1:0]  l2_out_tag,
  output logic                    l2_out_valid
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Core reset
  logic core_rst_n;
  logic ports_open;

  reset_ctrl u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .ports_open (ports_open)
  );

  // Pass control between units
  logic                     replay_close;
  logic                     replay_open;
  logic                     replay_idle;
  logic                     status_idle;
  logic                     pass_start;
  logic                     pass_restart;
  logic [4:0]               pass_grid_width;
  logic [4:0]               pass_grid_height;
  logic [VERSION_BITS-1:0]  pass_base_version;
  logic                     sweep;
  logic                     sweep_index;
  logic [7:0]               sweep_address;

  // Compaction to the dictionary
  logic                     lookup_valid;
  logic [4:0]               lookup_block;
  logic [BLOCK_BITS-1:0]    lookup_data;
  logic                     draw_valid;
  logic                     draw_ready;
  logic [DRAW_BITS-1:0]     draw_number;
  logic [15:0]              draw_rect;
  logic                     draw_done;
  logic                     draw_dropped;

  // Dictionary to bin writer
  logic                     bin_valid;
  logic                     bin_ready;
  logic [DRAW_BITS-1:0]     bin_draw;
  logic [15:0]              bin_rect;
  logic [REFVEC_BITS-1:0]   bin_refvec;
  logic                     bin_idle;
  logic                     dictionary_idle;

  // Pass figures
  logic                     pass_end;
  logic [31:0]              pass_id;
  logic [2:0]               pass_result;
  logic [2:0]               pass_overflow;
  logic [8:0]               pass_draws;
  logic [11:0]              pass_links;
  logic [10:0]              pass_versions;
  logic [15:0]              pass_hits;
  logic [VERSION_BITS-1:0]  versions_free;

  // Dictionary ports of the block store
  logic                     dict_read_valid;
  logic [VERSION_BITS-1:0]  dict_read_version;
  logic                     dict_read_grant;
  logic [BLOCK_BITS-1:0]    dict_read_data;
  logic                     dict_write_valid;
  logic [VERSION_BITS-1:0]  dict_write_version;
  logic [BLOCK_BITS-1:0]    dict_write_data;
  logic                     dict_write_grant;

  // Engine ports of the block store
  logic [ENGINES-1:0][FETCH_LANES-1:0]                   fetch_valid;
  logic [ENGINES-1:0][FETCH_LANES-1:0][VERSION_BITS-1:0] fetch_version;
  logic [ENGINES-1:0]                                    fetch_older;
  logic [ENGINES-1:0][FETCH_LANES-1:0]                   fetch_grant;
  logic [ENGINES-1:0][FETCH_LANES-1:0]                   fill_valid;
  logic [ENGINES-1:0][FETCH_LANES-1:0][BLOCK_BITS-1:0]   fill_data;

  // Engine ports of the bin writer's tables
  logic [ENGINES-1:0]                   head_read_valid;
  logic [ENGINES-1:0][BIN_BITS-1:0]     head_read_bin;
  logic [ENGINES-1:0]                   head_read_grant;
  logic [31:0]                          head_read_data;
  logic [ENGINES-1:0]                   link_read_valid;
  logic [ENGINES-1:0][LINK_BITS-1:0]    link_read_link;
  logic [ENGINES-1:0]                   link_read_grant;
  logic [ENGINES-1:0][31:0]             link_read_data;
  logic [ENGINES-1:0]                   ref_read_valid;
  logic [ENGINES-1:0][DRAW_BITS-1:0]    ref_read_draw;
  logic [ENGINES-1:0]                   ref_read_grant;
  logic [REFVEC_BITS-1:0]               ref_read_data;

  // Engine state
  logic [ENGINES-1:0]                   walk_idle;
  logic [ENGINES-1:0]                   out_idle;

  capture u_capture (
    .clk               (clk),
    .rst_n             (rst_n),
    .core_rst_n        (core_rst_n),
    .ports_open        (ports_open),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .replay_close      (replay_close),
    .replay_idle       (replay_idle),
    .status_idle       (status_idle),
    .pass_start        (pass_start),
    .pass_restart      (pass_restart),
    .pass_grid_width   (pass_grid_width),
    .pass_grid_height  (pass_grid_height),
    .pass_base_version (pass_base_version),
    .sweep             (sweep),
    .sweep_index       (sweep_index),
    .sweep_address     (sweep_address),
    .lookup_valid      (lookup_valid),
    .lookup_block      (lookup_block),
    .lookup_data       (lookup_data),
    .draw_valid        (draw_valid),
    .draw_ready        (draw_ready),
    .draw_number       (draw_number),
    .draw_rect         (draw_rect),
    .draw_done         (draw_done),
    .draw_dropped      (draw_dropped),
    .drain_idle        (bin_idle & dictionary_idle),
    .pass_end          (pass_end),
    .pass_id           (pass_id),
    .pass_result       (pass_result),
    .pass_overflow     (pass_overflow),
    .pass_draws        (pass_draws),
    .pass_links        (pass_links)
  );

  dictionary u_dictionary (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .pass_start         (pass_start),
    .pass_restart       (pass_restart),
    .pass_base_version  (pass_base_version),
    .sweep              (sweep),
    .sweep_index        (sweep_index),
    .sweep_address      (sweep_address),
    .lookup_valid       (lookup_valid),
    .lookup_block       (lookup_block),
    .lookup_data        (lookup_data),
    .draw_valid         (draw_valid),
    .draw_ready         (draw_ready),
    .draw_number        (draw_number),
    .draw_rect          (draw_rect),
    .draw_done          (draw_done),
    .draw_dropped       (draw_dropped),
    .read_valid         (dict_read_valid),
    .read_version       (dict_read_version),
    .read_grant         (dict_read_grant),
    .read_data          (dict_read_data),
    .write_valid        (dict_write_valid),
    .write_version      (dict_write_version),
    .write_data         (dict_write_data),
    .write_grant        (dict_write_grant),
    .bin_valid          (bin_valid),
    .bin_ready          (bin_ready),
    .bin_draw           (bin_draw),
    .bin_rect           (bin_rect),
    .bin_refvec         (bin_refvec),
    .idle               (dictionary_idle),
    .pass_versions      (pass_versions),
    .pass_hits          (pass_hits),
    .versions_free      (versions_free)
  );

  block_store u_block_store (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .dict_read_valid    (dict_read_valid),
    .dict_read_version  (dict_read_version),
    .dict_read_grant    (dict_read_grant),
    .dict_read_data     (dict_read_data),
    .dict_write_valid   (dict_write_valid),
    .dict_write_version (dict_write_version),
    .dict_write_data    (dict_write_data),
    .dict_write_grant   (dict_write_grant),
    .fetch_valid        (fetch_valid),
    .fetch_version      (fetch_version),
    .fetch_older        (fetch_older),
    .fetch_grant        (fetch_grant),
    .fill_valid         (fill_valid),
    .fill_data          (fill_data)
  );

  bin_writer u_bin_writer (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .pass_grid_width   (pass_grid_width),
    .pass_grid_height  (pass_grid_height),
    .sweep             (sweep),
    .sweep_address     (sweep_address),
    .bin_valid         (bin_valid),
    .bin_ready         (bin_ready),
    .bin_draw          (bin_draw),
    .bin_rect          (bin_rect),
    .bin_refvec        (bin_refvec),
    .idle              (bin_idle),
    .head_read_valid   (head_read_valid),
    .head_read_bin     (head_read_bin),
    .head_read_grant   (head_read_grant),
    .head_read_data    (head_read_data),
    .link_read_valid   (link_read_valid),
    .link_read_link    (link_read_link),
    .link_read_grant   (link_read_grant),
    .link_read_data    (link_read_data),
    .ref_read_valid    (ref_read_valid),
    .ref_read_draw     (ref_read_draw),
    .ref_read_grant    (ref_read_grant),
    .ref_read_data     (ref_read_data)
  );

  status u_status (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .ports_open      (ports_open),
    .scan_en         (scan_en),
    .pass_end        (pass_end),
    .pass_id         (pass_id),
    .pass_result     (pass_result),
    .pass_overflow   (pass_overflow),
    .pass_draws      (pass_draws),
    .pass_links      (pass_links),
    .pass_versions   (pass_versions),
    .pass_hits       (pass_hits),
    .versions_free   (versions_free),
    .replay_close    (replay_close),
    .engines_idle    (walk_idle & out_idle),
    .replay_open     (replay_open),
    .replay_idle     (replay_idle),
    .status_idle     (status_idle),
    .m_status_tdata  (m_status_tdata),
    .m_status_tvalid (m_status_tvalid),
    .m_status_tready (m_status_tready),
    .m_status_tlast  (m_status_tlast)
  );

  // Replay engines, engine 0 at the south end of the east edge
  logic [ENGINES-1:0][WORD_BITS-1:0] core_tdata;
  logic [ENGINES-1:0]                core_tvalid;
  logic [ENGINES-1:0]                core_tready;
  logic [ENGINES-1:0]                core_tlast;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    logic                 token_valid;
    logic                 token_ready;
    logic                 token_end;
    logic [DRAW_BITS-1:0] token_draw;
    logic [BLOCKS-1:0]    token_mask;
    logic [BIN_BITS-1:0]  token_bin;
    logic                 slot_free;
    logic                 next_lane;
    logic                 slot_reserve;

    replay_walk u_walk (
      .clk              (clk),
      .rst_n            (rst_n),
      .core_rst_n       (core_rst_n),
      .ports_open       (ports_open),
      .scan_en          (scan_en),
      .tile_req_valid   (tile_req_valid[engine]),
      .tile_req_ready   (tile_req_ready[engine]),
      .tile_req_bin     (tile_req_bin[engine*BIN_BITS +: BIN_BITS]),
      .replay_open      (replay_open),
      .pass_start       (pass_start),
      .pass_grid_width  (pass_grid_width),
      .pass_grid_height (pass_grid_height),
      .head_read_valid  (head_read_valid[engine]),
      .head_read_bin    (head_read_bin[engine]),
      .head_read_grant  (head_read_grant[engine]),
      .head_read_data   (head_read_data),
      .link_read_valid  (link_read_valid[engine]),
      .link_read_link   (link_read_link[engine]),
      .link_read_grant  (link_read_grant[engine]),
      .link_read_data   (link_read_data[engine]),
      .ref_read_valid   (ref_read_valid[engine]),
      .ref_read_draw    (ref_read_draw[engine]),
      .ref_read_grant   (ref_read_grant[engine]),
      .ref_read_data    (ref_read_data),
      .fetch_valid      (fetch_valid[engine]),
      .fetch_version    (fetch_version[engine]),
      .fetch_grant      (fetch_grant[engine]),
      .slot_free        (slot_free),
      .next_lane        (next_lane),
      .slot_reserve     (slot_reserve),
      .token_valid      (token_valid),
      .token_ready      (token_ready),
      .token_end        (token_end),
      .token_draw       (token_draw),
      .token_mask       (token_mask),
      .token_bin        (token_bin),
      .idle             (walk_idle[engine])
    );

    replay_out u_out (
      .clk          (clk),
      .rst_n        (rst_n),
      .core_rst_n   (core_rst_n),
      .ports_open   (ports_open),
      .scan_en      (scan_en),
      .token_valid  (token_valid),
      .token_ready  (token_ready),
      .token_end    (token_end),
      .token_draw   (token_draw),
      .token_mask   (token_mask),
      .token_bin    (token_bin),
      .slot_reserve (slot_reserve),
      .slot_free    (slot_free),
      .next_lane    (next_lane),
      .older_lane   (fetch_older[engine]),
      .fill_valid   (fill_valid[engine]),
      .fill_data    (fill_data[engine]),
      .core_tdata   (core_tdata[engine]),
      .core_tvalid  (core_tvalid[engine]),
      .core_tready  (core_tready[engine]),
      .core_tlast   (core_tlast[engine]),
      .idle         (out_idle[engine])
    );
  end

  // Core link ports
  assign m_core0_tdata  = core_tdata[0];
  assign m_core0_tvalid = core_tvalid[0];
  assign m_core0_tlast  = core_tlast[0];
  assign m_core1_tdata  = core_tdata[1];
  assign m_core1_tvalid = core_tvalid[1];
  assign m_core1_tlast  = core_tlast[1];
  assign m_core2_tdata  = core_tdata[2];
  assign m_core2_tvalid = core_tvalid[2];
  assign m_core2_tlast  = core_tlast[2];
  assign m_core3_tdata  = core_tdata[3];
  assign m_core3_tvalid = core_tvalid[3];
  assign m_core3_tlast  = core_tlast[3];
  assign m_core4_tdata  = core_tdata[4];
  assign m_core4_tvalid = core_tvalid[4];
  assign m_core4_tlast  = core_tlast[4];
  assign m_core5_tdata  = core_tdata[5];
  assign m_core5_tvalid = core_tvalid[5];
  assign m_core5_tlast  = core_tlast[5];
  assign core_tready = {m_core5_tready, m_core4_tready, m_core3_tready,
                        m_core2_tready, m_core1_tready, m_core0_tready};

  // L2 read return
  passthrough u_passthrough (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .scan_en      (scan_en),
    .l2_in_data   (l2_in_data),
    .l2_in_tag    (l2_in_tag),
    .l2_in_valid  (l2_in_valid),
    .l2_out_data  (l2_out_data),
    .l2_out_tag   (l2_out_tag),
    .l2_out_valid (l2_out_valid)
  );

endmodule
