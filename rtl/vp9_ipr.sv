// ============================================================================
// vp9_ipr.sv : VP9 intra prediction and reconstruction top
// ============================================================================

module vp9_ipr #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic         coef_cmd,
  input  logic [127:0] coef_data,

  input  logic         inter_valid,
  output logic         inter_ready,
  input  logic         inter_first,
  input  logic [3:0]   inter_frame,
  input  logic [31:0]  inter_data,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [31:0]  pix_data,
  output logic [11:0]  pix_x,
  output logic [11:0]  pix_y,
  output logic [1:0]   pix_plane,
  output logic         pix_last,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Internal links
  // --------------------------------------------------------------------------

  logic         rst_port;
  logic         rst;
  logic         cfg_rst_port;
  logic         cfg_rst;

  logic         xf_valid;
  logic         xf_ready;
  logic [127:0] xf_data;
  logic         xf_first;
  logic         xf_last;
  logic [1:0]   xf_size;
  logic         xf_row_adst;
  logic         xf_col_adst;
  logic         xf_lossless;

  logic         rs_valid;
  logic         rs_ready;
  logic [35:0]  rs_data;
  logic         rs_last;

  logic         tk_valid;
  logic         tk_ready;
  logic [1:0]   tk_plane;
  logic [1:0]   tk_size;
  logic [11:0]  tk_x;
  logic [11:0]  tk_y;
  logic [11:0]  tk_x_max;
  logic [11:0]  tk_y_max;
  logic         tk_inter;
  logic         tk_residual;
  logic [3:0]   tk_mode;
  logic         tk_have_above;
  logic         tk_have_left;
  logic         tk_have_right;
  logic [3:0]   tk_frame;

  logic         ib_valid;
  logic         ib_ready;
  logic [31:0]  ib_data;
  logic         ib_fill;
  logic [3:0]   ib_frame;
  logic         tk_new_frame;
  logic         ib_new_frame;
  logic         frame_close;
  logic [3:0]   frame_close_number;
  logic         frame_issue;
  logic         frames_drained;
  logic [15:0]  close_owed;

  logic         rc_beat;
  logic         rc_hold;
  logic         rc_block;
  logic         rc_busy;

  logic         cmd_valid;
  logic         cmd_ready;
  logic [40:0]  cmd_data;

  logic         tag_push;
  logic         tag_room;
  logic [1:0]   tag_size;
  logic         tag_row_adst;
  logic         tag_col_adst;
  logic         tag_lossless;
  logic         tags_pending;
  logic         drop_silent;
  logic         frame_lossless;

  logic         err_beat_count;
  logic         err_inter_frame;
  logic         buf_busy;
  logic         ctrl_enable;
  logic         ctrl_error_clear;

  logic [68:0]  status_core;
  logic [68:0]  status_cfg;
  logic         core_reset_cfg;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  ipr_reset_sync u_rst_core (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_port (rst_port),
    .rst      (rst)
  );

  ipr_reset_sync u_rst_cfg (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .rst_port (cfg_rst_port),
    .rst      (cfg_rst)
  );

  // --------------------------------------------------------------------------
  // Coefficient stream and sequencer
  // --------------------------------------------------------------------------

  ipr_coef_buf u_coef_buf (
    .clk            (clk),
    .rst            (rst),
    .rst_port       (rst_port),
    .scan_en        (scan_en),
    .enable         (ctrl_enable),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_cmd       (coef_cmd),
    .coef_data      (coef_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .tag_push       (tag_push),
    .tag_room       (tag_room),
    .tag_size       (tag_size),
    .tag_row_adst   (tag_row_adst),
    .tag_col_adst   (tag_col_adst),
    .tag_lossless   (tag_lossless),
    .tags_pending   (tags_pending),
    .drop_silent    (drop_silent),
    .frame_lossless (frame_lossless),
    .rc_beat        (rc_beat),
    .rc_hold        (rc_hold),
    .xf_valid       (xf_valid),
    .xf_ready       (xf_ready),
    .xf_data        (xf_data),
    .xf_first       (xf_first),
    .xf_last        (xf_last),
    .xf_size        (xf_size),
    .xf_row_adst    (xf_row_adst),
    .xf_col_adst    (xf_col_adst),
    .xf_lossless    (xf_lossless),
    .err_beat_count (err_beat_count),
    .busy           (buf_busy)
  );

  ipr_seq u_seq (
    .clk            (clk),
    .rst            (rst),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .tag_push       (tag_push),
    .tag_room       (tag_room),
    .tag_size       (tag_size),
    .tag_row_adst   (tag_row_adst),
    .tag_col_adst   (tag_col_adst),
    .tag_lossless   (tag_lossless),
    .tags_pending   (tags_pending),
    .drop_silent    (drop_silent),
    .frame_lossless (frame_lossless),
    .tk_valid       (tk_valid),
    .tk_ready       (tk_ready),
    .tk_plane       (tk_plane),
    .tk_size        (tk_size),
    .tk_x           (tk_x),
    .tk_y           (tk_y),
    .tk_x_max       (tk_x_max),
    .tk_y_max       (tk_y_max),
    .tk_inter       (tk_inter),
    .tk_residual    (tk_residual),
    .tk_mode        (tk_mode),
    .tk_have_above  (tk_have_above),
    .tk_have_left   (tk_have_left),
    .tk_have_right  (tk_have_right),
    .tk_frame       (tk_frame),
    .tk_new_frame   (tk_new_frame),
    .frame_close    (frame_close),
    .frame_close_number (frame_close_number),
    .frame_issue    (frame_issue),
    .frames_drained (frames_drained),
    .close_owed     (close_owed),
    .err_beat_count (err_beat_count),
    .err_inter_frame (err_inter_frame),
    .error_clear    (ctrl_error_clear),
    .buf_busy       (buf_busy),
    .rc_block       (rc_block),
    .rc_busy        (rc_busy),
    .status         (status_core)
  );

  // --------------------------------------------------------------------------
  // Inter stream
  // --------------------------------------------------------------------------

  ipr_inter_buf u_inter_buf (
    .clk             (clk),
    .rst             (rst),
    .rst_port        (rst_port),
    .scan_en         (scan_en),
    .enable          (ctrl_enable),
    .inter_valid     (inter_valid),
    .inter_ready     (inter_ready),
    .inter_first     (inter_first),
    .inter_frame     (inter_frame),
    .inter_data      (inter_data),
    .ib_valid        (ib_valid),
    .ib_ready        (ib_ready),
    .ib_data         (ib_data),
    .ib_fill         (ib_fill),
    .ib_frame        (ib_frame),
    .ib_new_frame    (ib_new_frame),
    .frame_close     (frame_close),
    .frame_close_number (frame_close_number),
    .frame_issue     (frame_issue),
    .frames_drained  (frames_drained),
    .close_owed      (close_owed),
    .err_inter_frame (err_inter_frame)
  );

  // --------------------------------------------------------------------------
  // Control port and status crossing
  // --------------------------------------------------------------------------

  ipr_cfg u_cfg (
    .cfg_clk          (cfg_clk),
    .cfg_rst          (cfg_rst),
    .cfg_rst_port     (cfg_rst_port),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .rst_n            (rst_n),
    .core_reset       (core_reset_cfg),
    .status           (status_cfg),
    .clk              (clk),
    .ctrl_enable      (ctrl_enable),
    .ctrl_error_clear (ctrl_error_clear)
  );

  ipr_status_xfer u_status_xfer (
    .clk        (clk),
    .rst        (rst),
    .word_in    (status_core),
    .cfg_clk    (cfg_clk),
    .cfg_rst    (cfg_rst),
    .core_reset (core_reset_cfg),
    .word_out   (status_cfg)
  );

  // --------------------------------------------------------------------------
  // Transform engine
  // --------------------------------------------------------------------------

  ipr_xform #(
    .LANES (LANES)
  ) u_xform (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .xf_valid    (xf_valid),
    .xf_ready    (xf_ready),
    .xf_data     (xf_data),
    .xf_first    (xf_first),
    .xf_last     (xf_last),
    .xf_size     (xf_size),
    .xf_row_adst (xf_row_adst),
    .xf_col_adst (xf_col_adst),
    .xf_lossless (xf_lossless),
    .rs_valid    (rs_valid),
    .rs_ready    (rs_ready),
    .rs_data     (rs_data),
    .rs_last     (rs_last)
  );

  // --------------------------------------------------------------------------
  // Predictor, adder and pixel output
  // --------------------------------------------------------------------------

  ipr_recon_top u_recon (
    .clk           (clk),
    .rst           (rst),
    .rst_port      (rst_port),
    .scan_en       (scan_en),
    .tk_valid      (tk_valid),
    .tk_ready      (tk_ready),
    .tk_plane      (tk_plane),
    .tk_size       (tk_size),
    .tk_x          (tk_x),
    .tk_y          (tk_y),
    .tk_x_max      (tk_x_max),
    .tk_y_max      (tk_y_max),
    .tk_inter      (tk_inter),
    .tk_residual   (tk_residual),
    .tk_mode       (tk_mode),
    .tk_have_above (tk_have_above),
    .tk_have_left  (tk_have_left),
    .tk_have_right (tk_have_right),
    .tk_frame      (tk_frame),
    .tk_new_frame  (tk_new_frame),
    .rs_valid      (rs_valid),
    .rs_ready      (rs_ready),
    .rs_data       (rs_data),
    .rs_last       (rs_last),
    .ib_valid      (ib_valid),
    .ib_ready      (ib_ready),
    .ib_data       (ib_data),
    .ib_fill       (ib_fill),
    .ib_frame      (ib_frame),
    .ib_new_frame  (ib_new_frame),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_x         (pix_x),
    .pix_y         (pix_y),
    .pix_plane     (pix_plane),
    .pix_last      (pix_last),
    .rc_beat       (rc_beat),
    .rc_hold       (rc_hold),
    .rc_block      (rc_block),
    .rc_busy       (rc_busy)
  );

endmodule
