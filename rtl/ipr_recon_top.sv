// ============================================================================
// ipr_recon_top.sv : predictor, adder and pixel buffer
// ============================================================================

module ipr_recon_top (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,
  input  logic         scan_en,

  input  logic         tk_valid,
  output logic         tk_ready,
  input  logic [1:0]   tk_plane,
  input  logic [1:0]   tk_size,
  input  logic [11:0]  tk_x,
  input  logic [11:0]  tk_y,
  input  logic [11:0]  tk_x_max,
  input  logic [11:0]  tk_y_max,
  input  logic         tk_inter,
  input  logic         tk_residual,
  input  logic [3:0]   tk_mode,
  input  logic         tk_have_above,
  input  logic         tk_have_left,
  input  logic         tk_have_right,
  input  logic [3:0]   tk_frame,
  input  logic         tk_new_frame,

  input  logic         rs_valid,
  output logic         rs_ready,
  input  logic [35:0]  rs_data,
  input  logic         rs_last,

  input  logic         ib_valid,
  output logic         ib_ready,
  input  logic [31:0]  ib_data,
  input  logic         ib_fill,
  output logic [3:0]   ib_frame,
  output logic         ib_new_frame,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [31:0]  pix_data,
  output logic [11:0]  pix_x,
  output logic [11:0]  pix_y,
  output logic [1:0]   pix_plane,
  output logic         pix_last,

  output logic         rc_beat,
  output logic         rc_hold,
  output logic         rc_block,
  output logic         rc_busy
);

  logic         pass_valid;
  logic [1:0]   pass_plane;
  logic [1:0]   pass_size;
  logic [11:0]  pass_x;
  logic [11:0]  pass_y;
  logic         pass_inter;
  logic         pass_residual;
  logic [3:0]   pass_frame;
  logic         pass_new_frame;
  logic         pass_base;

  logic         pred_valid;
  logic         pred_ready;
  logic [31:0]  pred_data;

  logic         read_req;
  logic         read_chroma;
  logic [7:0]   read_addr;
  logic         read_base;
  logic         read_grant;
  logic         read_free;
  logic [127:0] read_data;

  logic [1:0]   left_plane;
  logic [3:0]   left_quad;
  logic [31:0]  left_data;

  logic         beat_fire;
  logic [1:0]   beat_plane;
  logic [11:0]  beat_x;
  logic [11:0]  beat_y;
  logic [3:0]   beat_frame;

  logic         ao_valid;
  logic         ao_ready;
  logic         ao_new;
  logic [31:0]  ao_data;
  logic [1:0]   ao_plane;
  logic [11:0]  ao_x;
  logic [11:0]  ao_y;
  logic         ao_bottom;
  logic         ao_right;
  logic         ao_last;

  logic         intra_busy;
  logic         recon_busy;
  logic         pix_busy;

  assign rc_busy = intra_busy | recon_busy | pix_busy;

  ipr_intra u_intra (
    .clk           (clk),
    .rst           (rst),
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
    .pass_valid    (pass_valid),
    .pass_plane    (pass_plane),
    .pass_size     (pass_size),
    .pass_x        (pass_x),
    .pass_y        (pass_y),
    .pass_inter    (pass_inter),
    .pass_residual (pass_residual),
    .pass_frame    (pass_frame),
    .pass_new_frame  (pass_new_frame),
    .pass_base     (pass_base),
    .pred_valid    (pred_valid),
    .pred_ready    (pred_ready),
    .pred_data     (pred_data),
    .read_req      (read_req),
    .read_chroma   (read_chroma),
    .read_addr     (read_addr),
    .read_base     (read_base),
    .read_grant    (read_grant),
    .read_free     (read_free),
    .read_data     (read_data),
    .left_plane    (left_plane),
    .left_quad     (left_quad),
    .left_data     (left_data),
    .beat_fire     (beat_fire),
    .beat_plane    (beat_plane),
    .beat_x        (beat_x),
    .beat_y        (beat_y),
    .beat_frame    (beat_frame),
    .ao_new        (ao_new),
    .ao_data       (ao_data),
    .ao_plane      (ao_plane),
    .ao_x          (ao_x),
    .ao_y          (ao_y),
    .ao_bottom     (ao_bottom),
    .ao_right      (ao_right),
    .ao_last       (ao_last),
    .busy          (intra_busy)
  );

  ipr_recon u_recon (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pass_valid    (pass_valid),
    .pass_plane    (pass_plane),
    .pass_size     (pass_size),
    .pass_x        (pass_x),
    .pass_y        (pass_y),
    .pass_inter    (pass_inter),
    .pass_residual (pass_residual),
    .pass_frame    (pass_frame),
    .pass_new_frame  (pass_new_frame),
    .pass_base     (pass_base),
    .pred_valid    (pred_valid),
    .pred_ready    (pred_ready),
    .pred_data     (pred_data),
    .rs_valid      (rs_valid),
    .rs_ready      (rs_ready),
    .rs_data       (rs_data),
    .ib_valid      (ib_valid),
    .ib_ready      (ib_ready),
    .ib_data       (ib_data),
    .ib_fill       (ib_fill),
    .ib_frame      (ib_frame),
    .ib_new_frame  (ib_new_frame),
    .read_req      (read_req),
    .read_chroma   (read_chroma),
    .read_addr     (read_addr),
    .read_base     (read_base),
    .read_grant    (read_grant),
    .read_free     (read_free),
    .read_data     (read_data),
    .left_plane    (left_plane),
    .left_quad     (left_quad),
    .left_data     (left_data),
    .beat_fire     (beat_fire),
    .beat_plane    (beat_plane),
    .beat_x        (beat_x),
    .beat_y        (beat_y),
    .beat_frame    (beat_frame),
    .ao_valid      (ao_valid),
    .ao_ready      (ao_ready),
    .ao_new        (ao_new),
    .ao_data       (ao_data),
    .ao_plane      (ao_plane),
    .ao_x          (ao_x),
    .ao_y          (ao_y),
    .ao_bottom     (ao_bottom),
    .ao_right      (ao_right),
    .ao_last       (ao_last),
    .rc_beat       (rc_beat),
    .rc_hold       (rc_hold),
    .busy          (recon_busy)
  );

  ipr_pix_buf u_pix_buf (
    .clk        (clk),
    .rst        (rst),
    .rst_port   (rst_port),
    .in_valid   (ao_valid),
    .in_ready   (ao_ready),
    .in_data    (ao_data),
    .in_x       (ao_x),
    .in_y       (ao_y),
    .in_plane   (ao_plane),
    .in_last    (ao_last),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_data   (pix_data),
    .pix_x      (pix_x),
    .pix_y      (pix_y),
    .pix_plane  (pix_plane),
    .pix_last   (pix_last),
    .block_done (rc_block),
    .busy       (pix_busy)
  );

endmodule
