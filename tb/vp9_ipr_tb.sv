// ============================================================================
// vp9_ipr_tb.sv : self-checking top-level testbench
// ============================================================================

module vp9_ipr_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int DEPTH         = 1 << 20;
  localparam int FRAME_DEPTH   = 4096;
  localparam int NONE          = 'hFFFFF;
  localparam int HISTORY       = 128;
  localparam int STATUS_WINDOW = 40;
  localparam int SAMPLE_AGE    = 10;
  localparam int STALL_LIMIT   = 5000;
  localparam int PIXEL_LIMIT   = 1000;
  localparam int TRACE_DEPTH   = 1 << 18;

  // A 4x4 block counts for the latency bound when pix_ready is high from
  // this many edges before its first coefficient beat until its last pixel
  // beat (interface document, section 3.4).
  localparam int READY_LEAD    = 0;

  // Frames that motion compensation may send a first inter beat ahead of
  // the frame being output (interface document, section 4.2)
  localparam int INTER_LEAD    = 7;

  // inter_surplus: beats held back ahead of each inter frame, and the
  // edges waited before the first of them and after each
  localparam int SURPLUS_HELD  = 4;
  localparam int SURPLUS_WAIT  = 64;
  localparam int SURPLUS_GAP   = 8;

  // holds.hex: entries per case, and the edges from the acceptance of a
  // releasing coefficient beat to the first edge that samples the held beat
  localparam int HOLD_DEPTH    = 256;
  localparam int HOLD_EDGES    = 4;

  localparam logic [15:0] ADDR_CTRL        = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0004;
  localparam logic [15:0] ADDR_ERROR       = 16'h0008;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h000C;
  localparam logic [15:0] ADDR_BLOCK_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_ID          = 16'h0014;
  localparam logic [31:0] ID_VALUE         = 32'h5650_3949;

  localparam logic [3:0] ERR_NONE        = 4'b0000;
  localparam logic [3:0] ERR_BEAT_COUNT  = 4'b0001;
  localparam logic [3:0] ERR_COMMAND     = 4'b0010;
  localparam logic [3:0] ERR_FRAME_SIZE  = 4'b0100;
  localparam logic [3:0] ERR_INTER_FRAME = 4'b1000;

  localparam int MODE_DC   = 0;
  localparam int MODE_V    = 1;
  localparam int MODE_H    = 2;
  localparam int MODE_D45  = 3;
  localparam int MODE_D135 = 4;
  localparam int MODE_D117 = 5;
  localparam int MODE_D153 = 6;
  localparam int MODE_D207 = 7;
  localparam int MODE_D63  = 8;
  localparam int MODE_TM   = 9;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         coef_valid;
  logic         coef_ready;
  logic         coef_cmd;
  logic [127:0] coef_data;
  logic         inter_valid;
  logic         inter_ready;
  logic         inter_first;
  logic [3:0]   inter_frame;
  logic [31:0]  inter_data;
  logic         pix_valid;
  logic         pix_ready;
  logic [31:0]  pix_data;
  logic [11:0]  pix_x;
  logic [11:0]  pix_y;
  logic [1:0]   pix_plane;
  logic         pix_last;
  logic         cfg_req;
  logic         cfg_we;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  vp9_ipr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready),
    .coef_cmd    (coef_cmd),
    .coef_data   (coef_data),
    .inter_valid (inter_valid),
    .inter_ready (inter_ready),
    .inter_first (inter_first),
    .inter_frame (inter_frame),
    .inter_data  (inter_data),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_x       (pix_x),
    .pix_y       (pix_y),
    .pix_plane   (pix_plane),
    .pix_last    (pix_last),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Run
  string test_name;
  string case_name;
  int    seed;
  int    failures;
  int    cycle;
  int    cfg_cycle;
  int    last_progress;

  // Case data, each file with its word count in word 0
  logic [131:0] coef_mem  [0:DEPTH];
  logic [39:0]  inter_mem [0:DEPTH];
  logic [63:0]  pix_mem   [0:DEPTH];
  logic [63:0]  frame_mem [0:FRAME_DEPTH];
  logic [63:0]  meta_mem  [0:15];
  int           coef_total;
  int           inter_total;
  int           pix_total;
  int           frame_total;
  logic [3:0]   meta_error;
  string        case_files [5] = '{"coef.hex", "inter.hex", "pix.hex", "frames.hex", "meta.hex"};

  // Inter holds of the optional holds.hex
  logic [43:0]  hold_mem  [0:HOLD_DEPTH];
  int           hold_total;
  int           hold_next;

  // Transfer edges of each beat, for the figures
  int coef_edge [0:DEPTH-1];
  int pix_edge  [0:DEPTH-1];

  // Conditions of the 4x4 latency bound: for each edge the last edge up to
  // it with pix_ready low or the inter stream empty, and for each accepted
  // coefficient beat whether the next beat was offered at the next edge
  int   hazard_last   [0:DEPTH-1];
  logic coef_followed [0:DEPTH-1];
  logic coef_accepted_last;
  int   coef_accepted_index;

  // Core reset edges
  int core_low_edges;
  int core_high_edges;
  int core_last_low;
  int core_resets;
  int core_reset_cfg_cycle;
  logic core_first_seen;

  // Configuration reset edges and access protocol
  int          cfg_low_edges;
  int          cfg_high_edges;
  int          cfg_last_low;
  logic        cfg_req_at_s4;
  logic        cfg_prev_req;
  logic        cfg_prev_ack;
  logic        cfg_prev_we;
  logic [31:0] cfg_prev_rdata;
  logic        cfg_protocol_on;
  int          cfg_taken_cycle;

  // Coefficient source
  int           coef_next;
  int           coef_stop;
  int           coef_gap_pct;
  logic [31:0]  coef_rng;
  logic         coef_offer_injected;
  logic         coef_after_cmd;
  int           coef_transfers;
  int           inject_requests;
  int           inject_done;
  int           inject_at;
  logic [128:0] inject_beat;
  int           coef_idle_pins;

  // coef_ready of one pass, compared cycle by cycle with a second pass
  logic         ready_trace [0:TRACE_DEPTH-1];
  int           trace_mode;
  int           trace_start;
  int           trace_length;

  // Inter-sample source
  int          inter_next;
  int          inter_stop;
  int          inter_gap_pct;
  logic [31:0] inter_rng;
  int          inter_transfers;
  logic        inter_stale;
  logic        inter_left;
  int          lead_frame;
  int          lead_stop;

  // Frame numbers continue from case to case: each case's numbers are
  // moved by number_offset, and number_last is the last frame start sent
  logic [3:0]  number_offset;
  logic [3:0]  number_last;
  logic        number_sent;

  // Pixel sink
  int          pix_next;
  int          pix_stall_pct;
  int          pix_phase;
  logic [31:0] pix_rng;
  logic        pix_held;
  int          pix_hold_edges;
  logic [58:0] pix_held_beat;
  logic        enable_off;
  logic        hold_last;
  int          pix_wait;
  int          pix_wait_longest;

  // Pixel beats checked for position only, from unchecked_from up to
  // unchecked_to
  int          unchecked_from;
  int          unchecked_to;
  int          unchecked_beats;

  // Frame alignment and the counters that the registers must match
  logic realign_pending;
  int   resumed_frame;
  int   frames_seen;
  int   blocks_seen;
  int   frames_history [0:HISTORY-1];
  int   blocks_history [0:HISTORY-1];
  int   last_blocks_read;
  int   last_frames_read;
  int   counters_reset;
  int   frames_at_block [0:DEPTH/4];
  int   block_total;

  // Transform blocks of the current case
  int           tb_count;
  int           tb_first_pix  [0:DEPTH/4];
  int           tb_first_coef [0:DEPTH/4];
  int           tb_beats      [0:DEPTH/4];
  logic         tb_inter      [0:DEPTH/4];
  int           tb_mode       [0:DEPTH/4];
  int           block_at_pix  [0:DEPTH];
  logic [63:0]  figure_mem    [0:4096];

  // Figures
  int     fig_block32;
  int     fig_intra4;
  int     fig_latency4;
  int     fig_recon;
  int     fig_intra32;
  int     fig_intra32_free;
  longint fig_busy_beats;
  longint fig_busy_cycles;
  int     fig_block32_pairs;
  int     fig_intra4_pairs;
  int     fig_intra32_pairs;
  int     fig_intra32_free_pairs;
  int     fig_latency_blocks;
  int     fig_latency_after32;
  int     latency_misses;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  task automatic fail(input string message);
    failures = failures + 1;
    $display("[%0d] %s: %s", cycle, test_name, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The clk period comes from +period_ns. cfg_clk starts at 3.7 ns so that
  // its edges drift against clk instead of keeping one phase.
  initial begin : core_clock
    real period_ns;
    int  period_ps;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk = 1'b0;
    forever begin
      #((period_ps / 2) * 1ps);
      clk = 1'b1;
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  initial begin : config_clock
    cfg_clk = 1'b0;
    #3700ps;
    forever begin
      cfg_clk = 1'b1;
      #5ns;
      cfg_clk = 1'b0;
      #5ns;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] s;
    s = state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // R1 is the first clk edge with rst_n sampled low and S1 the first with it
  // sampled high again. The counters hold the state before the current edge.
  function automatic int core_low_now();
    return rst_n ? 0 : core_low_edges + 1;
  endfunction

  function automatic int core_high_now();
    return rst_n ? core_high_edges + 1 : 0;
  endfunction

  function automatic logic core_settled();
    return rst_n && core_high_edges >= 4;
  endfunction

  always @(posedge clk) begin : core_reset_monitor
    int   low;
    int   high;
    int   last_low;
    logic quiet;
    low      = core_low_now();
    high     = core_high_now();
    last_low = rst_n ? core_last_low : low;

    // No stream transfers from R4 up to S3
    quiet = (!rst_n && low >= 4) || (rst_n && high <= 3 && last_low >= 4);
    if (quiet && (coef_ready || inter_ready || pix_valid)) begin
      fail($sformatf("core reset: coef_ready %0b inter_ready %0b pix_valid %0b at edge %s%0d",
                     coef_ready, inter_ready, pix_valid, rst_n ? "S" : "R", rst_n ? high : low));
    end

    // The first coefficient transfer after a reset, S4 at the earliest
    if (rst_n && core_last_low >= 4 && !core_first_seen && coef_valid && coef_ready && high < 16) begin
      $display("[%0d] first coefficient transfer after the core reset at edge S%0d", cycle, high);
    end
    if (!rst_n) begin
      core_first_seen <= 1'b0;
    end else if (coef_valid && coef_ready) begin
      core_first_seen <= 1'b1;
    end

    // Logic and counters in reset from R4
    if (low == 4) begin
      core_resets          <= core_resets + 1;
      core_reset_cfg_cycle <= cfg_cycle;
      realign_pending      <= 1'b1;
      frames_seen          <= 0;
      blocks_seen          <= 0;
    end
    core_low_edges  <= low;
    core_high_edges <= (high < 1000000) ? high : 1000000;
    core_last_low   <= last_low;
  end

  // ==========================================================================
  // Configuration reset and access protocol
  // ==========================================================================

  always @(posedge cfg_clk) begin : cfg_monitor
    int   low;
    int   high;
    int   last_low;
    logic quiet;
    low      = cfg_rst_n ? 0 : cfg_low_edges + 1;
    high     = cfg_rst_n ? cfg_high_edges + 1 : 0;
    last_low = cfg_rst_n ? cfg_last_low : low;

    // cfg_ack low from R3, and the first request is taken at S4
    quiet = (!cfg_rst_n && low >= 4) || (cfg_rst_n && high <= 4 && last_low >= 4);
    if (quiet && cfg_ack) begin
      fail($sformatf("configuration reset: cfg_ack high at edge %s%0d",
                     cfg_rst_n ? "S" : "R", cfg_rst_n ? high : low));
    end
    if (cfg_req_at_s4 && !cfg_ack) begin
      fail("configuration reset: request high at S4 not acknowledged after S4");
    end
    cfg_req_at_s4 <= cfg_rst_n && high == 4 && last_low >= 4 && cfg_req;

    // Four-phase handshake outside the reset windows
    if (cfg_protocol_on && cfg_rst_n && high >= 6) begin
      if (cfg_prev_req && !cfg_prev_ack && !cfg_ack) begin
        fail("control port: request taken but cfg_ack not raised after that edge");
      end
      if (!cfg_prev_req && cfg_prev_ack && cfg_ack) begin
        fail("control port: cfg_ack still high one edge after cfg_req fell");
      end
      if (!cfg_prev_ack && cfg_ack && !cfg_prev_req) begin
        fail("control port: cfg_ack raised without a request");
      end
      if (cfg_prev_ack && cfg_ack && !cfg_prev_we && cfg_rdata != cfg_prev_rdata) begin
        fail("control port: cfg_rdata changed while cfg_ack was high");
      end
    end
    cfg_prev_req   <= cfg_req;
    cfg_prev_ack   <= cfg_ack;
    cfg_prev_we    <= cfg_we;
    cfg_prev_rdata <= cfg_rdata;
    cfg_low_edges  <= low;
    cfg_high_edges <= (high < 1000000) ? high : 1000000;
    cfg_last_low   <= last_low;
  end

  // ==========================================================================
  // Frame alignment
  // ==========================================================================

  function automatic int frame_coef(input int f);
    return int'(frame_mem[f + 1][19:0]);
  endfunction

  function automatic int frame_inter(input int f);
    return int'(frame_mem[f + 1][39:20]);
  endfunction

  function automatic int frame_pix(input int f);
    return int'(frame_mem[f + 1][59:40]);
  endfunction

  function automatic int frame_of_coef(input int index);
    for (int f = 0; f < frame_total; f++) begin
      if (frame_coef(f) == index) begin
        return f;
      end
    end
    return -1;
  endfunction

  function automatic logic frame_size_ok(input logic [127:0] command);
    int width;
    int height;
    width  = int'(command[19:4]);
    height = int'(command[35:20]);
    return width >= 1 && width <= 4096 && height >= 1 && height <= 4096;
  endfunction

  // After a core reset or a new case the expected pixel stream restarts at
  // the first frame whose frame start the block accepts.
  task automatic frame_start_accepted(input int index);
    int f;
    int g;
    frames_seen <= frames_seen + 1;
    if (realign_pending) begin
      if (index < 0) begin
        fail("an injected frame start was accepted as the first frame");
      end
      f = frame_of_coef(index);
      if (f < 0) begin
        fail($sformatf("frame start at coefficient beat %0d is not listed in frames.hex", index));
      end
      g = f;
      while (g < frame_total && frame_pix(g) == NONE) begin
        g = g + 1;
      end
      pix_next        <= (g < frame_total) ? frame_pix(g) : pix_total;
      realign_pending <= 1'b0;
      resumed_frame   <= f;
    end
  endtask

  // ==========================================================================
  // Coefficient source
  // ==========================================================================

  always @(posedge clk) begin : coef_source
    int          n;
    logic [31:0] r;
    logic        injected_now;
    n = coef_next;
    r = xorshift(coef_rng);
    coef_rng <= r;

    // One cycle of coef_ready low after every command beat
    if (coef_after_cmd && coef_ready) begin
      fail("coef_ready high in the cycle after a command beat");
    end
    coef_after_cmd <= coef_valid && coef_ready && coef_cmd;

    injected_now = 1'b0;
    if (coef_valid && coef_ready) begin
      last_progress  <= cycle;
      coef_transfers <= coef_transfers + 1;
      if (coef_offer_injected) begin
        inject_done  <= inject_done + 1;
        injected_now = 1'b1;
      end else begin
        coef_edge[n] <= cycle;
        n = n + 1;
      end
      if (coef_cmd && coef_data[3:0] == 4'd1) begin
        number_last <= coef_data[39:36];
        number_sent <= 1'b1;
      end
      if (coef_cmd && coef_data[3:0] == 4'd1 && frame_size_ok(coef_data)) begin
        frame_start_accepted(injected_now ? -1 : n - 1);
      end
    end

    // Valid is held with its beat until the transfer
    if (!(coef_valid && !coef_ready)) begin
      if (inject_requests != inject_done && !injected_now && n == inject_at) begin
        coef_valid          <= 1'b1;
        coef_cmd            <= inject_beat[128];
        coef_data           <= inject_beat[127:0];
        coef_offer_injected <= 1'b1;
      end else if (n < coef_stop && n < coef_total && (r % 100) >= coef_gap_pct) begin
        coef_valid          <= 1'b1;
        coef_cmd            <= coef_mem[n + 1][128];
        coef_data           <= coef_mem[n + 1][127:0];
        if (coef_mem[n + 1][128] && coef_mem[n + 1][3:0] == 4'd1) begin
          coef_data[39:36]  <= coef_mem[n + 1][39:36] + number_offset;
        end
        coef_offer_injected <= 1'b0;
      end else begin
        coef_valid          <= 1'b0;
        coef_offer_injected <= 1'b0;
        if (coef_idle_pins == 1) begin
          coef_cmd  <= 1'b0;
          coef_data <= '0;
        end else if (coef_idle_pins == 2) begin
          coef_cmd  <= 1'b1;
          coef_data <= {4{r}};
        end
      end
    end
    coef_next <= n;
  end

  // With the same valid pattern, coef_ready must not depend on coef_cmd or
  // coef_data in the cycles where coef_valid is low
  always @(posedge clk) begin : ready_trace_check
    int index;
    index = cycle - trace_start;
    if (trace_mode == 1 && index < TRACE_DEPTH) begin
      ready_trace[index] <= coef_ready;
      trace_length       <= index + 1;
    end
    if (trace_mode == 2 && index < trace_length && ready_trace[index] != coef_ready) begin
      fail($sformatf("coef_ready %0b at cycle %0d of case %s with other data on idle cycles, %0b before",
                     coef_ready, index, case_name, ready_trace[index]));
    end
  end

  // ==========================================================================
  // Inter-sample source
  // ==========================================================================

  // The first inter beat of frame g (g >= 8) and every beat after it wait
  // until a pixel beat of frame g-7 or later has been taken. If frames g-7
  // to g-1 send no pixels, the wait ends once every pixel beat ahead of
  // frame g is out and frame g's frame start has been taken, a lead of 0
  // frames. It cannot last longer, since frame g's own pixels need its
  // inter beats.
  function automatic logic lead_released(input int g);
    for (int k = g - INTER_LEAD; k < g; k++) begin
      if (frame_pix(k) != NONE) return pix_next > frame_pix(k);
    end
    if (coef_next <= frame_coef(g)) return 1'b0;
    for (int k = g; k < frame_total; k++) begin
      if (frame_pix(k) != NONE) return pix_next >= frame_pix(k);
    end
    return pix_next >= pix_total;
  endfunction

  // A held beat waits for its own release on top of the lead rule: the
  // acceptance of a coefficient beat, or the departure of a pixel beat.
  function automatic int hold_inter(input int h);
    return int'(hold_mem[h + 1][19:0]);
  endfunction

  function automatic int hold_release(input int h);
    return int'(hold_mem[h + 1][39:20]);
  endfunction

  function automatic logic hold_released(input int h);
    if (hold_mem[h + 1][40]) return pix_next > hold_release(h);
    return coef_next > hold_release(h) && cycle + 1 >= coef_edge[hold_release(h)] + HOLD_EDGES;
  endfunction

  always @(posedge clk) begin : inter_source
    int          n;
    int          g;
    int          h;
    int          stop;
    logic [31:0] r;
    n = inter_next;
    r = xorshift(inter_rng);
    inter_rng <= r;
    // A beat left from the last case goes first and moves no index
    if (inter_valid && inter_ready) begin
      last_progress   <= cycle;
      inter_transfers <= inter_transfers + 1;
      if (inter_stale) begin
        inter_stale <= 1'b0;
      end else begin
        n = n + 1;
      end
    end

    // Lead pacing
    g = lead_frame;
    while (g < frame_total && (frame_inter(g) == NONE || frame_inter(g) < n || lead_released(g))) begin
      g = g + 1;
    end
    stop = (g < frame_total) ? frame_inter(g) : inter_total;

    // Holds
    h = hold_next;
    while (h < hold_total && (hold_inter(h) < n || hold_released(h))) begin
      h = h + 1;
    end
    if (h < hold_total && hold_inter(h) < stop) begin
      stop = hold_inter(h);
    end

    if (!(inter_valid && !inter_ready)) begin
      if (n < inter_stop && n < stop && n < inter_total && (r % 100) >= inter_gap_pct) begin
        inter_valid <= 1'b1;
        inter_first <= inter_mem[n + 1][36];
        inter_frame <= inter_mem[n + 1][35:32] + number_offset;
        inter_data  <= inter_mem[n + 1][31:0];
      end else begin
        inter_valid <= 1'b0;
      end
    end
    inter_next <= n;
    lead_frame <= g;
    lead_stop  <= stop;
    hold_next  <= h;
  end

  // ==========================================================================
  // Pixel sink and checker
  // ==========================================================================

  always @(posedge clk) begin : pixel_sink
    logic [58:0] beat;
    logic [63:0] expected;
    logic [31:0] r;
    logic        unchecked;
    logic        due;
    beat = {pix_last, pix_plane, pix_y, pix_x, pix_data};

    // Every beat in order against the model, once the first reset acted
    if (pix_valid && pix_ready && core_resets > 0) begin
      last_progress <= cycle;
      if (realign_pending) begin
        fail($sformatf("pixel beat (%0d,%0d) plane %0d before the first accepted frame start",
                       pix_x, pix_y, pix_plane));
      end else if (pix_next >= pix_total) begin
        fail($sformatf("surplus pixel beat (%0d,%0d) plane %0d after all %0d expected beats of case %s",
                       pix_x, pix_y, pix_plane, pix_total, case_name));
      end else begin
        expected  = pix_mem[pix_next + 1];
        unchecked = pix_next >= unchecked_from && pix_next < unchecked_to;
        if (beat[58:32] != expected[58:32] || (!unchecked && beat[31:0] != expected[31:0])) begin
          fail($sformatf("pixel beat %0d of case %s: got data %08h x %0d y %0d plane %0d last %0b, expected data %08h x %0d y %0d plane %0d last %0b",
                         pix_next, case_name, pix_data, pix_x, pix_y, pix_plane, pix_last,
                         expected[31:0], expected[43:32], expected[55:44], expected[57:56], expected[58]));
        end
        pix_edge[pix_next] <= cycle;
        pix_next <= pix_next + 1;
        if (unchecked) begin
          unchecked_beats <= unchecked_beats + 1;
        end
      end
      if (pix_last) begin
        blocks_seen <= blocks_seen + 1;
      end
    end

    // Valid, once high, is held with its beat until the transfer
    if (pix_held && core_settled() && (!pix_valid || beat != pix_held_beat)) begin
      fail("pix_valid or the pixel beat changed before the transfer");
    end
    pix_held      <= pix_valid && !pix_ready && core_settled();
    pix_held_beat <= beat;

    if (enable_off && (coef_ready || inter_ready)) begin
      fail($sformatf("coef_ready %0b inter_ready %0b while CTRL.ENABLE is 0", coef_ready, inter_ready));
    end

    // The func constraints hold scan_en at 0 by case analysis.
    if (scan_en !== 1'b0) begin
      fail($sformatf("scan_en %b in functional mode", scan_en));
    end

    // Back-pressure in phases of 256 cycles, each with its own stall rate
    r = xorshift(pix_rng);
    pix_rng <= r;
    if (core_resets == 0) begin
      pix_ready <= 1'b0;
    end else if (pix_stall_pct == 0) begin
      pix_ready <= 1'b1;
    end else begin
      if ((cycle % 256) == 0) begin
        pix_phase <= (r[25:24] == 2'd0) ? 90 : (r[25:24] == 2'd1) ? 0 : pix_stall_pct;
      end
      pix_ready <= (r % 100) >= pix_phase;
    end
    if (hold_last && !realign_pending && pix_next + int'(pix_valid && pix_ready) >= pix_total - 1) begin
      pix_ready <= 1'b0;
    end

    // Stall of a set number of edges
    if (pix_hold_edges > 0) begin
      pix_ready      <= 1'b0;
      pix_hold_edges <= pix_hold_edges - 1;
    end

    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (coefficient %0d/%0d, inter %0d/%0d, pixel %0d/%0d)",
                     STALL_LIMIT, coef_next, coef_total, inter_next, inter_total, pix_next, pix_total));
    end

    // Pixel stall. Beats are due while the sources hold nothing back, and
    // an input transfer restarts the count because the block may be
    // dropping beats after a reset or a rejected frame.
    due = core_settled() && !realign_pending && !enable_off && pix_next < pix_total
          && (coef_stop >= coef_total || coef_next < coef_stop)
          && (inter_stop >= inter_total || inter_next < inter_stop);
    if (pix_valid || !due || (coef_valid && coef_ready) || (inter_valid && inter_ready)) begin
      pix_wait <= 0;
    end else begin
      if (pix_wait >= PIXEL_LIMIT) begin
        fail($sformatf("pix_valid low for %0d cycles without an input transfer, pixel beat %0d of case %s due (coefficient %0d/%0d, inter %0d/%0d)",
                       PIXEL_LIMIT, pix_next, case_name, coef_next, coef_total, inter_next, inter_total));
      end
      pix_wait <= pix_wait + 1;
      if (pix_wait + 1 > pix_wait_longest) begin
        pix_wait_longest <= pix_wait + 1;
      end
    end
  end

  // ==========================================================================
  // Conditions of the 4x4 latency bound
  // ==========================================================================

  always @(posedge clk) begin : latency_conditions
    logic hazard;
    int   earlier;
    hazard  = !pix_ready || (!inter_valid && inter_next < inter_total && inter_next < lead_stop);
    earlier = (cycle > 0) ? hazard_last[cycle - 1] : -1000;
    if (cycle < DEPTH) begin
      hazard_last[cycle] <= hazard ? cycle : earlier;
    end
    if (coef_accepted_last) begin
      coef_followed[coef_accepted_index] <= coef_valid && !coef_offer_injected
                                            && coef_next == coef_accepted_index + 1;
    end
    coef_accepted_last  <= coef_valid && coef_ready && !coef_offer_injected;
    coef_accepted_index <= coef_next;
  end

  // ==========================================================================
  // Counter history for status reads
  // ==========================================================================

  always @(posedge cfg_clk) begin
    frames_history[cfg_cycle % HISTORY] <= frames_seen;
    blocks_history[cfg_cycle % HISTORY] <= blocks_seen;
  end

  // A status word taken at a cfg_clk edge must equal the bench's count at
  // some edge of the window before it, and never a count from before a
  // core reset.
  function automatic logic status_in_window(input int value, input int taken, input logic blocks);
    int low;
    int high;
    int start;
    int v;
    low   = 32'h7FFF_FFFF;
    high  = 0;
    start = taken - SAMPLE_AGE;
    if (start <= core_reset_cfg_cycle) begin
      start = core_reset_cfg_cycle + 1;
      low   = 0;
    end
    for (int c = start; c <= taken; c++) begin
      v = blocks ? blocks_history[c % HISTORY] : frames_history[c % HISTORY];
      if (v < low) low = v;
      if (v > high) high = v;
    end
    return value >= low && value <= high;
  endfunction

  // ==========================================================================
  // Control port access
  // ==========================================================================

  // The requester drives and samples on the falling edge of cfg_clk, so it
  // never races the block or the monitors, which act on the rising edge.
  task automatic cfg_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge cfg_clk);
    cfg_we    = we;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cfg_req   = 1'b1;
    do begin
      @(negedge cfg_clk);
    end while (!cfg_ack);
    cfg_taken_cycle = cfg_cycle - 1;
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    last_progress = cycle;
    do begin
      @(negedge cfg_clk);
    end while (cfg_ack);
  endtask

  task automatic cfg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic cfg_read(input logic [15:0] addr, output logic [31:0] rdata);
    cfg_access(1'b0, addr, 32'h0, rdata);
  endtask

  task automatic cfg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    cfg_read(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %04h read %08h, expected %08h", what, addr, value, expected));
    end
  endtask

  task automatic cfg_wait(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  // Counters read under traffic: each from one recent sample, none going
  // backwards, and FRAME_COUNT, read later, covering the frame of the
  // last block that BLOCK_COUNT counted
  task automatic read_counters(input string what);
    logic [31:0] frames;
    logic [31:0] blocks;
    int          blocks_taken;
    cfg_read(ADDR_BLOCK_COUNT, blocks);
    blocks_taken = cfg_taken_cycle;
    cfg_read(ADDR_FRAME_COUNT, frames);
    if (!status_in_window(int'(blocks), blocks_taken, 1'b1)) begin
      fail($sformatf("%s: BLOCK_COUNT %0d is no count of the last %0d cfg_clk cycles (now %0d)",
                     what, blocks, SAMPLE_AGE, blocks_seen));
    end
    if (!status_in_window(int'(frames), cfg_taken_cycle, 1'b0)) begin
      fail($sformatf("%s: FRAME_COUNT %0d is no count of the last %0d cfg_clk cycles (now %0d)",
                     what, frames, SAMPLE_AGE, frames_seen));
    end
    if (core_resets == counters_reset && (int'(blocks) < last_blocks_read || int'(frames) < last_frames_read)) begin
      fail($sformatf("%s: counters went backwards (BLOCK_COUNT %0d after %0d, FRAME_COUNT %0d after %0d)",
                     what, blocks, last_blocks_read, frames, last_frames_read));
    end
    if (core_resets == 1 && blocks > 0 && int'(frames) < frames_before_block(int'(blocks))) begin
      fail($sformatf("%s: FRAME_COUNT %0d read after BLOCK_COUNT %0d, whose last block lies in frame %0d",
                     what, frames, blocks, frames_before_block(int'(blocks))));
    end
    last_blocks_read = int'(blocks);
    last_frames_read = int'(frames);
    counters_reset   = core_resets;
  endtask

  // Frames started by the time each block of the case has left, for the
  // check of FRAME_COUNT against BLOCK_COUNT
  function automatic int frames_before_block(input int blocks);
    return (blocks <= block_total) ? frames_at_block[blocks] : frame_total;
  endfunction

  task automatic count_frames_by_block();
    int f;
    int started;
    int done;
    f       = 0;
    started = 0;
    done    = 0;
    frames_at_block[0] = 0;
    for (int p = 0; p < pix_total; p++) begin
      while (f < frame_total && (frame_pix(f) == NONE || frame_pix(f) <= p)) begin
        if (frame_pix(f) != NONE) started = f + 1;
        f++;
      end
      if (pix_mem[p + 1][58]) begin
        done++;
        frames_at_block[done] = started;
      end
    end
    block_total = done;
  endtask

  // ==========================================================================
  // Case loading and streaming
  // ==========================================================================

  function automatic logic file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // The first beat may be an injected one, offered ahead of beat 0, and
  // frames, when above 0, keeps only the first frames of the case
  task automatic load_case(input string name, input logic inject_first, input logic [128:0] first_beat,
                           input int frames);
    string      dir;
    logic [3:0] first_number;
    logic [3:0] next_number;
    dir = {"tests/cases/", name, "/"};
    foreach (case_files[i]) begin
      if (!file_exists({dir, case_files[i]})) begin
        fail($sformatf("case %s has no %s", name, case_files[i]));
      end
    end
    @(negedge clk);
    $readmemh({dir, "coef.hex"}, coef_mem);
    $readmemh({dir, "inter.hex"}, inter_mem);
    $readmemh({dir, "pix.hex"}, pix_mem);
    $readmemh({dir, "frames.hex"}, frame_mem);
    $readmemh({dir, "meta.hex"}, meta_mem);
    coef_total  = int'(coef_mem[0]);
    inter_total = int'(inter_mem[0]);
    pix_total   = int'(pix_mem[0]);
    frame_total = int'(frame_mem[0]);
    meta_error  = meta_mem[1][3:0];
    if (coef_total > DEPTH || inter_total > DEPTH || pix_total > DEPTH || frame_total > FRAME_DEPTH) begin
      fail($sformatf("case %s is larger than the bench's memories", name));
    end
    if (frame_total == 0) begin
      fail($sformatf("case %s lists no frame", name));
    end
    count_frames_by_block();
    case_name       = name;
    inter_stale     = inter_valid;
    coef_next       = 0;
    inter_next      = 0;
    pix_next        = 0;
    coef_stop       = coef_total;
    inter_stop      = inter_total;
    lead_frame      = INTER_LEAD + 1;
    lead_stop       = inter_total;
    realign_pending = 1'b1;
    load_holds(dir);

    // The case's first frame follows the last frame start sent, an
    // injected one included
    first_number = coef_mem[frame_coef(0) + 1][39:36];
    next_number  = number_sent ? number_last + 4'd1 : first_number;
    if (inject_first && first_beat[128] && first_beat[3:0] == 4'd1) begin
      first_beat[39:36] = next_number;
      next_number       = next_number + 4'd1;
    end
    number_offset = next_number - first_number;

    if (inject_first) begin
      inject_at       = 0;
      inject_beat     = first_beat;
      inject_requests = inject_requests + 1;
    end
    $display("[%0d] case %s: %0d coefficient beats, %0d inter beats, %0d pixel beats, %0d frames",
             cycle, name, coef_total, inter_total, pix_total, frame_total);
    truncate_case(frames);
  endtask

  // Each hold names a first inter beat, in ascending order, and a beat
  // of the case that releases it
  task automatic load_holds(input string dir);
    hold_total = 0;
    hold_next  = 0;
    if (!file_exists({dir, "holds.hex"})) begin
      return;
    end
    $readmemh({dir, "holds.hex"}, hold_mem);
    hold_total = int'(hold_mem[0]);
    if (hold_total > HOLD_DEPTH) begin
      fail($sformatf("case %s lists %0d holds, more than the bench's %0d", case_name, hold_total, HOLD_DEPTH));
    end
    for (int h = 0; h < hold_total; h++) begin
      if (hold_inter(h) >= inter_total || !inter_mem[hold_inter(h) + 1][36]
          || (h > 0 && hold_inter(h) <= hold_inter(h - 1))
          || hold_release(h) >= (hold_mem[h + 1][40] ? pix_total : coef_total)) begin
        fail($sformatf("case %s: hold %0d of inter beat %0d on %s beat %0d names no first beat in order or no beat of the case",
                       case_name, h, hold_inter(h), hold_mem[h + 1][40] ? "pixel" : "coefficient", hold_release(h)));
      end
    end
  endtask

  // Ends the case after its first frames, before the sources start
  task automatic truncate_case(input int frames);
    int g;
    if (frames <= 0 || frames >= frame_total) begin
      return;
    end
    g = frames;
    while (g < frame_total && frame_inter(g) == NONE) g++;
    if (g < frame_total) inter_total = frame_inter(g);
    g = frames;
    while (g < frame_total && frame_pix(g) == NONE) g++;
    if (g < frame_total) pix_total = frame_pix(g);
    coef_total  = frame_coef(frames);
    frame_total = frames;
    coef_stop   = coef_total;
    inter_stop  = inter_total;
    count_frames_by_block();
    $display("[%0d] case %s ends after frame %0d: %0d coefficient beats, %0d inter beats, %0d pixel beats",
             cycle, case_name, frames - 1, coef_total, inter_total, pix_total);
  endtask

  task automatic wait_drained(input logic inter_must_drain);
    int limit;
    while (!(pix_next == pix_total && !realign_pending && coef_next == coef_total
             && inject_requests == inject_done)) begin
      @(posedge clk);
    end
    limit = cycle + 2000;
    while (inter_next != inter_total && cycle < limit) begin
      @(posedge clk);
    end
    inter_left = inter_next != inter_total;
    if (inter_left) begin
      if (inter_must_drain) begin
        fail($sformatf("case %s: %0d inter beats never taken", case_name, inter_total - inter_next));
      end
      $display("[%0d] case %s: %0d inter beats left untaken", cycle, case_name, inter_total - inter_next);
    end
    repeat (32) @(posedge clk);
  endtask

  // Register check at the end of a case, once the status samples caught up
  task automatic check_registers(input logic [3:0] error_expected, input string what);
    cfg_wait(STATUS_WINDOW);
    cfg_expect(ADDR_ERROR, {28'h0, error_expected}, {what, ", ERROR"});
    cfg_expect(ADDR_STATUS, {29'h0, error_expected != ERR_NONE, 2'b00}, {what, ", STATUS"});
    cfg_expect(ADDR_FRAME_COUNT, frames_seen, {what, ", FRAME_COUNT"});
    cfg_expect(ADDR_BLOCK_COUNT, blocks_seen, {what, ", BLOCK_COUNT"});
  endtask

  task automatic clear_errors();
    cfg_write(ADDR_CTRL, 32'h3);
    cfg_wait(STATUS_WINDOW);
    cfg_expect(ADDR_ERROR, 32'h0, "ERROR with ERROR_CLEAR set");
    cfg_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic set_traffic(input int coef_gap, input int inter_gap, input int pix_stall);
    @(negedge clk);
    coef_gap_pct  = coef_gap;
    inter_gap_pct = inter_gap;
    pix_stall_pct = pix_stall;
    pix_phase     = pix_stall;
  endtask

  // One case from start to end. Cases streamed with pix_ready high are
  // mapped to transform blocks for the 4x4 latency and the figures.
  task automatic play_case(input string name, input logic measure, input logic figures);
    load_case(name, 1'b0, '0, 0);
    wait_drained(1'b1);
    if (measure) begin
      map_blocks();
      measure_latency(0, pix_total, {"case ", name});
      check_latency_misses();
    end
    if (figures) begin
      measure_figures();
      measure_intra32();
    end
    check_registers(meta_error, {"case ", name});
    if (meta_error != ERR_NONE) begin
      clear_errors();
    end
  endtask

  // The last pixel beat is held with pix_ready low once everything before it
  // has left, so only the output register holds work, and STATUS.BUSY must
  // read 1 until the beat is taken
  task automatic play_held_case(input string name, input int frames);
    logic [31:0] value;
    @(negedge clk);
    hold_last = 1'b1;
    load_case(name, 1'b0, '0, frames);
    while (!(pix_valid && pix_next == pix_total - 1 && !realign_pending && coef_next == coef_total)) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    cfg_wait(STATUS_WINDOW);
    cfg_read(ADDR_STATUS, value);
    if (value[1:0] != 2'b10 || !pix_valid || pix_next != pix_total - 1) begin
      fail($sformatf("case %s: STATUS %08h with the last pixel beat held, expected BUSY 1", name, value));
    end
    @(negedge clk);
    hold_last = 1'b0;
    wait_drained(1'b1);
    map_blocks();
    measure_latency(0, pix_total, {"case ", name, " with gaps and stalls"});
    check_registers(meta_error, {"case ", name, " with the last beat held"});
  endtask

  // One case twice with the same coefficient gaps, first with the idle
  // pins at zero and then with a command and random data on them
  task automatic play_idle_pair(input string name, input int frames);
    for (int pass = 1; pass <= 2; pass++) begin
      load_case(name, 1'b0, '0, frames);
      coef_rng       = 32'h2468_ACE1;
      coef_idle_pins = pass;
      trace_start    = cycle;
      trace_mode     = pass;
      wait_drained(1'b1);
      @(negedge clk);
      trace_mode     = 0;
      coef_idle_pins = 0;
      map_blocks();
      measure_latency(0, pix_total, {"case ", name, " with coefficient gaps"});
      check_registers(meta_error, {"case ", name, pass == 2 ? " with data on idle cycles" : " before"});
    end
  endtask

  task automatic wait_beat(input int beat);
    while (pix_next < beat) @(posedge clk);
  endtask

  // Intra 4x4 chains after pixel stalls and inter gaps (interface document,
  // section 3.4). Frame 0 has pix_ready low for 7 edges early in its chain,
  // then stalls of 2 to 12 edges every 30 to 60 cycles from pixel beat 700
  // on. In frame 1 the inter stream stops for 40 cycles at beat 200 of the
  // inter 32x32 block ahead of the intra chain and again two beats before
  // its end.
  task automatic play_stall_chain();
    logic [31:0] r;
    int          second;
    load_case("stall_chain", 1'b0, '0, 0);
    inter_stop = 200;
    second     = frame_pix(1);
    map_blocks();

    wait_beat(100);
    @(negedge clk);
    pix_hold_edges = 7;

    wait_beat(700);
    r = 32'h5EED_0007;
    while (pix_next < second - 32) begin
      r = xorshift(r);
      repeat (30 + r % 31) @(posedge clk);
      @(negedge clk);
      pix_hold_edges = 2 + (r >> 8) % 11;
      while (pix_hold_edges > 0) @(posedge clk);
    end

    while (inter_next < 200) @(posedge clk);
    repeat (40) @(posedge clk);
    @(negedge clk);
    inter_stop = inter_total - 2;
    while (inter_next < inter_total - 2) @(posedge clk);
    repeat (40) @(posedge clk);
    @(negedge clk);
    inter_stop = inter_total;

    wait_drained(1'b1);
    measure_latency(0, 700, "case stall_chain, 7-edge pixel stall");
    measure_latency(700, second, "case stall_chain, pixel stalls of 2 to 12 edges");
    measure_latency(second, pix_total, "case stall_chain, inter gaps ahead of the intra chain");
    check_registers(meta_error, "case stall_chain");
  endtask

  // ==========================================================================
  // Error injection
  // ==========================================================================

  // An injected beat goes in front of command beat at, where a command is
  // due, so it is dropped and leaves the pixel stream as it is.
  task automatic inject(input int at, input logic [128:0] beat);
    @(negedge clk);
    if (at < 0 || !coef_mem[at + 1][128]) begin
      fail($sformatf("injection point %0d is no command beat", at));
    end
    if (at <= coef_next) begin
      fail($sformatf("injection point %0d already passed", at));
    end
    inject_at       = at;
    inject_beat     = beat;
    inject_requests = inject_requests + 1;
    while (inject_requests != inject_done) begin
      @(posedge clk);
    end
  endtask

  // The command beat with the opcode after skip others, from beat from
  function automatic int next_command(input int from, input int skip, input logic [3:0] opcode);
    int seen;
    seen = 0;
    for (int b = from; b < coef_total; b++) begin
      if (coef_mem[b + 1][128] && coef_mem[b + 1][3:0] == opcode) begin
        if (seen == skip) return b;
        seen++;
      end
    end
    return -1;
  endfunction

  // First pixel beat of the prediction block of the block command at beat at
  function automatic int pix_of_command(input int at);
    int   blocks;
    int   starts;
    int   plane;
    int   prev_plane;
    logic block_start;
    blocks = 0;
    for (int b = 0; b < at; b++) begin
      if (coef_mem[b + 1][128] && coef_mem[b + 1][3:0] == 4'd3) blocks++;
    end
    starts      = 0;
    prev_plane  = -1;
    block_start = 1'b1;
    for (int p = 0; p < pix_total; p++) begin
      if (block_start) begin
        plane = int'(pix_mem[p + 1][57:56]);
        if (prev_plane < 0 || (plane == 0 && prev_plane != 0)) begin
          if (starts == blocks) return p;
          starts++;
        end
        prev_plane = plane;
      end
      block_start = pix_mem[p + 1][58];
    end
    return pix_total;
  endfunction

  // Inject in front of a block command and wait until the block after it
  // has begun to leave, so the injected beat has been decoded. The source
  // stops after that block until release_source, to keep beats for later
  // injections.
  task automatic inject_before_block(input int skip, input logic [128:0] beat);
    int at;
    int p;
    at = next_command(coef_next + 8, skip, 4'd3);
    if (at < 0) begin
      fail($sformatf("case %s has no block command left for an injection", case_name));
    end
    @(negedge clk);
    coef_stop = at + 1 + coef_beats_after(at);
    inject(at, beat);
    p = pix_of_command(at);
    while (pix_next <= p && pix_next < pix_total) begin
      @(posedge clk);
    end
  endtask

  task automatic release_source();
    @(negedge clk);
    coef_stop = coef_total;
  endtask

  function automatic logic [128:0] surplus_beat();
    return {1'b0, 128'h0123_4567_89AB_CDEF_0011_2233_4455_6677};
  endfunction

  function automatic logic [128:0] opcode_beat(input logic [3:0] opcode);
    return {1'b1, 124'h0, opcode};
  endfunction

  function automatic logic [128:0] frame_beat(input int width, input int height);
    logic [127:0] command;
    command        = '0;
    command[3:0]   = 4'd1;
    command[19:4]  = width[15:0];
    command[35:20] = height[15:0];
    return {1'b1, command};
  endfunction

  // ==========================================================================
  // Transform blocks and figures
  // ==========================================================================

  // Transform blocks are found in the expected pixel stream and matched to
  // block commands. A prediction block sends its luma, U and V transform
  // blocks in that order, and its coefficient beats follow its command.
  // The mapping gives the first coefficient beat of every transform block.
  task automatic map_blocks();
    logic [127:0] command;
    int   p;
    int   first;
    int   beats;
    int   plane;
    int   prev_plane;
    int   cmd;
    int   residual;
    logic started;
    logic skip;
    p          = 0;
    cmd        = -1;
    residual   = 0;
    prev_plane = -1;
    started    = 1'b0;
    skip       = 1'b1;
    tb_count   = 0;
    while (p < pix_total) begin
      first = p;
      while (p < pix_total && !pix_mem[p + 1][58]) p++;
      if (p >= pix_total) begin
        fail($sformatf("case %s ends inside a transform block", case_name));
      end
      p++;
      beats = p - first;
      plane = int'(pix_mem[first + 1][57:56]);
      if (beats != 4 && beats != 16 && beats != 64 && beats != 256) begin
        fail($sformatf("transform block at pixel beat %0d has %0d beats", first, beats));
      end

      // A new prediction block starts at luma after chroma
      if (prev_plane < 0 || (plane == 0 && prev_plane != 0)) begin
        if (started && !skip && residual != cmd + 1 + coef_beats_after(cmd)) begin
          fail($sformatf("block command at beat %0d: its transform blocks leave coefficient beats unused", cmd));
        end
        cmd = skip ? cmd + 1 : residual;
        while (cmd < coef_total && !(coef_mem[cmd + 1][128] && coef_mem[cmd + 1][3:0] == 4'd3)) begin
          if (!coef_mem[cmd + 1][128] && started) begin
            fail($sformatf("coefficient beat %0d belongs to no transform block", cmd));
          end
          cmd++;
        end
        if (cmd >= coef_total) begin
          fail($sformatf("transform block at pixel beat %0d has no block command", first));
        end
        command  = coef_mem[cmd + 1][127:0];
        skip     = command[9];
        residual = cmd + 1;
        started  = 1'b1;
      end

      tb_first_pix[tb_count]  = first;
      tb_first_coef[tb_count] = skip ? -1 : residual;
      tb_beats[tb_count]      = beats;
      tb_inter[tb_count]      = command[8];
      tb_mode[tb_count]       = (plane == 0) ? int'(command[15:12]) : int'(command[35:32]);
      block_at_pix[first]     = tb_count;
      if (!skip) begin
        for (int b = residual; b < residual + beats / 2; b++) begin
          if (b >= coef_total || coef_mem[b + 1][128]) begin
            fail($sformatf("block command at beat %0d has too few coefficient beats", cmd));
          end
        end
        residual = residual + beats / 2;
      end
      tb_count++;
      prev_plane = plane;
    end
    if (started && !skip && residual != cmd + 1 + coef_beats_after(cmd)) begin
      fail($sformatf("block command at beat %0d: its transform blocks leave coefficient beats unused", cmd));
    end
  endtask

  function automatic int coef_beats_after(input int command_index);
    int n;
    n = 0;
    while (command_index + 1 + n < coef_total && !coef_mem[command_index + 2 + n][128]) n++;
    return n;
  endfunction

  function automatic int tb_last_edge(input int t);
    return pix_edge[tb_first_pix[t] + tb_beats[t] - 1];
  endfunction

  // Every 4x4 block with coefficients whose first pixel beat lies in
  // [from, to) and whose conditions hold leaves within 16 edges of its
  // first coefficient beat. The others are counted and left out.
  task automatic measure_latency(input int from, input int to, input string what);
    int latency;
    int first;
    int start;
    int last;
    int counted;
    int left_out;
    int worst;
    int over;
    counted  = 0;
    left_out = 0;
    worst    = 0;
    over     = 0;
    for (int t = 0; t < tb_count; t++) begin
      if (tb_beats[t] == 4 && tb_first_coef[t] >= 0 && tb_first_pix[t] >= from && tb_first_pix[t] < to) begin
        first   = tb_first_coef[t];
        start   = coef_edge[first];
        last    = tb_last_edge(t);
        latency = last - start;
        if (coef_followed[first] && coef_edge[first + 1] != start + 1) begin
          fail($sformatf("4x4 block at pixel beat %0d of case %s: second coefficient beat offered at edge %0d and not taken",
                         tb_first_pix[t], case_name, start + 1));
        end
        if (!coef_followed[first] || hazard_last[last] >= start - READY_LEAD) begin
          left_out++;
        end else begin
          counted++;
          if (latency > worst) worst = latency;
          if (latency > 16) begin
            over++;
            if (over <= 8) begin
              $display("[%0d] %s: 4x4 block at pixel beat %0d, first coefficient beat at edge %0d, last pixel beat %0d edges later",
                       cycle, what, tb_first_pix[t], start, latency);
            end
          end
        end
      end
    end
    fig_latency_blocks = fig_latency_blocks + counted;
    if (worst > fig_latency4) fig_latency4 = worst;
    $display("[%0d] %s: 4x4 latency over %0d blocks whose conditions hold, worst %0d edges, %0d blocks left out",
             cycle, what, counted, worst, left_out);
    if (over > 0) begin
      latency_misses = latency_misses + over;
      $display("[%0d] %s: %0d of %0d 4x4 blocks over 16 edges", cycle, what, over, counted);
    end
  endtask

  // A run ends with a failure if any 4x4 block missed the bound
  task automatic check_latency_misses();
    if (latency_misses > 0) begin
      fail($sformatf("4x4 latency: %0d blocks over 16 edges, worst %0d", latency_misses, fig_latency4));
    end
  endtask

  // Transform block t depends on block previous when the mode of t reads
  // edge pixels that lie in previous. Both are of one size.
  function automatic logic depends_on(input int previous, input int t);
    int   size;
    int   dx;
    int   dy;
    int   mode;
    logic left;
    logic above;
    logic above_right;
    logic above_left;
    if (pix_mem[tb_first_pix[previous] + 1][57:56] != pix_mem[tb_first_pix[t] + 1][57:56]) return 1'b0;
    size = (tb_beats[t] == 4) ? 4 : (tb_beats[t] == 16) ? 8 : (tb_beats[t] == 64) ? 16 : 32;
    dx   = int'(pix_mem[tb_first_pix[previous] + 1][43:32]) - int'(pix_mem[tb_first_pix[t] + 1][43:32]);
    dy   = int'(pix_mem[tb_first_pix[previous] + 1][55:44]) - int'(pix_mem[tb_first_pix[t] + 1][55:44]);
    mode = (tb_mode[t] > MODE_TM) ? MODE_DC : tb_mode[t];
    left        = mode inside {MODE_DC, MODE_H, MODE_D135, MODE_D117, MODE_D153, MODE_D207, MODE_TM};
    above       = mode inside {MODE_DC, MODE_V, MODE_D45, MODE_D135, MODE_D117, MODE_D153, MODE_D63, MODE_TM};
    above_right = mode inside {MODE_D45, MODE_D63};
    above_left  = mode inside {MODE_D135, MODE_D117, MODE_D153, MODE_TM};
    return (dx == -size && dy == 0 && left) || (dx == 0 && dy == -size && above)
           || (dx == size && dy == -size && above_right) || (dx == -size && dy == -size && above_left);
  endfunction

  // Every interval between the last beats of consecutive intra 32x32
  // transform blocks of the case, each listed with its target
  task automatic measure_intra32();
    int interval;
    int target;
    logic dependent;
    for (int t = 1; t < tb_count; t++) begin
      if (tb_beats[t] == 256 && tb_beats[t - 1] == 256 && !tb_inter[t] && !tb_inter[t - 1]) begin
        interval  = tb_last_edge(t) - tb_last_edge(t - 1);
        dependent = depends_on(t - 1, t);
        target    = dependent ? 260 : 256;
        if (dependent) begin
          fig_intra32_pairs++;
          if (interval > fig_intra32) fig_intra32 = interval;
        end else begin
          fig_intra32_free_pairs++;
          if (interval > fig_intra32_free) fig_intra32_free = interval;
        end
        $display("[%0d] intra 32x32 block at pixel beat %0d, plane %0d (%0d,%0d), mode %0d, %0s: %0d cycles after the one before, target %0d%s",
                 cycle, tb_first_pix[t], pix_mem[tb_first_pix[t] + 1][57:56], pix_mem[tb_first_pix[t] + 1][43:32],
                 pix_mem[tb_first_pix[t] + 1][55:44], tb_mode[t], dependent ? "dependent" : "independent",
                 interval, target, (interval > target) ? ", missed" : "");
      end
    end
  endtask

  // Runs of the figures, from figures.hex, checked against the mapping
  task automatic measure_figures();
    logic [63:0] entry;
    int   count;
    int   code;
    int   run;
    int   t;
    int   size;
    int   prev_t;
    int   prev_code;
    int   prev_run;
    int   run_index;
    int   run_start;
    int   run_beats;
    int   interval;
    if (!file_exists({"tests/cases/", case_name, "/figures.hex"})) begin
      fail($sformatf("case %s has no figures.hex", case_name));
    end
    $readmemh({"tests/cases/", case_name, "/figures.hex"}, figure_mem);
    count     = int'(figure_mem[0]);
    prev_t    = -1;
    prev_code = -1;
    prev_run  = -1;
    run_index = 0;
    run_start = 0;
    run_beats = 0;
    for (int i = 0; i <= count; i++) begin
      if (i < count) begin
        entry = figure_mem[i + 1];
        code  = int'(entry[3:0]);
        run   = int'(entry[11:4]);
        size  = 4 << entry[13:12];
        t     = block_at_pix[int'(entry[55:36])];
        if (t < 0 || t >= tb_count || tb_first_pix[t] != int'(entry[55:36])) begin
          fail($sformatf("figures.hex entry %0d: pixel beat %0d starts no transform block", i, entry[55:36]));
        end
        if (tb_beats[t] != size * size / 4 || int'(pix_mem[tb_first_pix[t] + 1][57:56]) != int'(entry[15:14])) begin
          fail($sformatf("figures.hex entry %0d: size or plane differs from the pixel stream", i));
        end
        if (tb_first_coef[t] != int'(entry[35:16])) begin
          fail($sformatf("figures.hex entry %0d: first coefficient beat %0d, the streams give %0d",
                         i, entry[35:16], tb_first_coef[t]));
        end
      end else begin
        code = -1;
        run  = -1;
        t    = -1;
      end

      // Close the mix run that ends here
      if (prev_code == 5 && (code != 5 || run != prev_run)) begin
        fig_busy_beats  = fig_busy_beats + run_beats;
        fig_busy_cycles = fig_busy_cycles + (tb_last_edge(prev_t) - run_start + 1);
      end
      if (i == count) break;

      if (code != prev_code || run != prev_run) begin
        run_index = 0;
        run_start = pix_edge[tb_first_pix[t]];
        run_beats = 0;
      end else begin
        interval = tb_last_edge(t) - tb_last_edge(prev_t);
        case (code)
          1: begin
            if (!tb_inter[t] || !tb_inter[prev_t]) fail("figures.hex: a block32 entry is not inter");
            if (run_index >= 2) begin
              fig_block32_pairs++;
              if (interval > fig_block32) fig_block32 = interval;
            end
          end
          2: begin
            if (tb_inter[t] || tb_inter[prev_t]) fail("figures.hex: an intra4 entry is inter");
            fig_intra4_pairs++;
            if (interval > fig_intra4) fig_intra4 = interval;
            if (pix_edge[tb_first_pix[t]] - tb_last_edge(prev_t) - 1 > fig_recon) begin
              fig_recon = pix_edge[tb_first_pix[t]] - tb_last_edge(prev_t) - 1;
            end
          end
          4: begin
            if (tb_inter[t] || tb_inter[prev_t]) fail("figures.hex: an intra32 entry is inter");
            if (!depends_on(prev_t, t)) fail("figures.hex: an intra32 pair whose second block does not depend on the first");
          end
          default: ;
        endcase
      end
      if (code == 3) begin
        if (tb_first_coef[t] < 0 || tb_beats[t] != 4) fail("figures.hex: a latency4 entry is no 4x4 block with coefficients");
        fig_latency_after32++;
      end
      run_beats = run_beats + tb_beats[t];
      run_index++;
      prev_t    = t;
      prev_code = code;
      prev_run  = run;
    end
  endtask

  // A figure that could not be measured fails the run
  task automatic print_figures();
    if (fig_latency_after32 == 0) fail("figure latency4_cycles: no 4x4 block right after a 32x32 block");
    if (fig_block32_pairs == 0) fail("figure block32_cycles: no back-to-back inter 32x32 blocks");
    if (fig_intra4_pairs == 0) fail("figures intra4_interval_cycles and recon_loop_cycles: no dependent 4x4 intra blocks");
    if (fig_intra32_pairs == 0) fail("figure intra32_chain_cycles: no dependent intra 32x32 blocks");
    if (fig_intra32_free_pairs == 0) fail("figure intra32_cycles: no intra 32x32 block after another that it does not depend on");
    if (fig_busy_cycles == 0) fail("figure adder_busy_pct: no run of 32x32 and 16x16 blocks");
    $display("FIGURE block32_cycles %0d", fig_block32);
    $display("FIGURE intra32_cycles %0d", fig_intra32_free);
    $display("FIGURE intra4_interval_cycles %0d", fig_intra4);
    $display("FIGURE recon_loop_cycles %0d", fig_recon);
    $display("FIGURE intra32_chain_cycles %0d", fig_intra32);
    $display("FIGURE adder_busy_pct %0d", int'((fig_busy_beats * 100) / fig_busy_cycles));
  endtask

  // The worst 4x4 latency of the run is printed before any miss fails it
  task automatic print_latency_figure();
    if (fig_latency_blocks == 0) begin
      fail("figure latency4_cycles: no 4x4 block with coefficient beats whose conditions hold");
    end
    $display("FIGURE latency4_cycles %0d", fig_latency4);
    check_latency_misses();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Core reset held for about 16 cfg_clk cycles, with STATUS read while it
  // is held. Held-back beats are released once the logic is in reset, so
  // the sources offer them during the reset and the first can transfer at S4.
  task automatic core_reset_pulse(input string what);
    logic [31:0] value;
    int          resets;
    resets = core_resets;
    @(negedge clk);
    rst_n = 1'b0;
    while (core_resets == resets) @(posedge clk);
    @(negedge clk);
    coef_stop  = coef_total;
    inter_stop = inter_total;
    cfg_wait(4);
    cfg_read(ADDR_STATUS, value);
    if (!value[0]) begin
      fail($sformatf("%s: STATUS.CORE_RESET is 0 while rst_n is low", what));
    end
    repeat (40) @(posedge clk);
    if (core_resets != resets + 1) begin
      fail($sformatf("%s: the core reset did not reach edge R4", what));
    end
    core_reset_release();
    $display("[%0d] %s: rst_n released with coefficient beat %0d and inter beat %0d next",
             cycle, what, coef_next, inter_next);
  endtask

  task automatic expect_resume(input int frame, input string what);
    while (realign_pending) begin
      @(posedge clk);
    end
    if (resumed_frame != frame) begin
      fail($sformatf("%s: expected output to resume at frame %0d, the first frame start accepted is frame %0d",
                     what, frame, resumed_frame));
    end
    $display("[%0d] %s: resumed at frame %0d", cycle, what, frame);
  endtask

  // After a core reset no status word returns a count from before it
  task automatic check_after_core_reset(input string what);
    logic [31:0] value;
    read_counters(what);
    cfg_read(ADDR_STATUS, value);
    if (value[0]) begin
      fail($sformatf("%s: STATUS.CORE_RESET still 1 after the core reset", what));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Errors from the cases' own frames, then injected beats that leave the
  // pixel stream as it is: a rejected frame start ahead of a good one, a
  // surplus coefficient beat and unknown opcodes
  task automatic run_errors();
    set_traffic(0, 0, 0);
    play_error_case("frame_reject");
    play_error_case("beat_count");
    play_error_case("commands");
    play_error_case("inter_lost");
    play_error_case("inter_stale");
    play_inter_surplus();
    play_error_case("inter_unused");
    play_error_case("inter_idle");
    play_error_case("inter_ahead");
    play_error_case("inter_alias");

    load_case("resets", 1'b1, frame_beat(4097, 64), 1);
    @(negedge clk);
    coef_stop = next_command(0, 0, 4'd3) + 1 + coef_beats_after(next_command(0, 0, 4'd3));
    while (pix_next == 0 || realign_pending) @(posedge clk);
    check_error_bits(ERR_FRAME_SIZE, "frame width 4,097 ahead of a good frame");
    clear_errors();
    inject_before_block(2, surplus_beat());
    check_error_bits(ERR_BEAT_COUNT, "surplus coefficient beat");
    clear_errors();
    inject_before_block(1, opcode_beat(4'd0));
    check_error_bits(ERR_COMMAND, "opcode 0");
    clear_errors();
    inject_before_block(1, opcode_beat(4'd15));
    check_error_bits(ERR_COMMAND, "opcode 15");
    release_source();
    wait_drained(1'b1);
    check_registers(ERR_COMMAND, "case resets with injected beats");
  endtask

  // A case that leaves inter beats untaken is followed by a core reset,
  // after which the block drops them up to the next case's first beat
  task automatic play_error_case(input string name);
    load_case(name, 1'b0, '0, 0);
    wait_drained(1'b0);
    check_registers(meta_error, {"case ", name});
    if (inter_left) begin
      @(negedge clk);
      inter_total = inter_next + 1;
      core_reset_pulse({"reset after case ", name});
    end else if (meta_error != ERR_NONE) begin
      clear_errors();
    end
  endtask

  // The last surplus beats ahead of each inter frame are held back until
  // that frame's first pixel beat is due, and then sent one at a time with
  // gaps. Each arrives alone while the block waits for an inter beat of a
  // frame 10 or 16 numbers on, and must be dropped all the same (interface
  // document, section 4.2).
  task automatic play_inter_surplus();
    load_case("inter_surplus", 1'b0, '0, 0);
    for (int g = 1; g < frame_total; g++) begin
      if (frame_inter(g) == NONE) continue;
      inter_stop = frame_inter(g) - SURPLUS_HELD;
      while (pix_next < frame_pix(g)) @(posedge clk);
      repeat (SURPLUS_WAIT) @(posedge clk);
      while (inter_stop < frame_inter(g)) begin
        @(negedge clk);
        inter_stop = inter_stop + 1;
        while (inter_next < inter_stop) @(posedge clk);
        repeat (SURPLUS_GAP) @(posedge clk);
      end
      @(negedge clk);
    end
    inter_stop = inter_total;
    wait_drained(1'b1);
    check_registers(meta_error, "case inter_surplus");
  endtask

  task automatic check_error_bits(input logic [3:0] expected, input string what);
    cfg_wait(STATUS_WINDOW);
    cfg_expect(ADDR_ERROR, {28'h0, expected}, what);
  endtask

  // Core reset with the coefficient stream a frame ahead, with the inter
  // stream a frame ahead, and in mid-block, then on a second pass with the
  // inter stream a beat into the next frame. Each stream is held back at
  // the chosen beat until the logic is in reset, and released so that its
  // next beat can transfer at S4.
  task automatic run_reset_core();
    int a;
    int b;
    int m;
    int r;
    int t;
    int at;
    set_traffic(0, 0, 0);
    load_case("resets", 1'b0, '0, 0);

    // Frame A+1 started, its first inter beat not sent: resume at A+2
    a = 0;
    while (a + 2 < frame_total && frame_inter(a + 1) == NONE) a++;
    // Frame B+1 without inter beats and its frame start not sent, the
    // first inter beat of a later frame offered: resume at B+1
    b = a + 2;
    while (b + 2 < frame_total && !(frame_inter(b + 1) == NONE && next_inter_frame(b + 2) < frame_total)) b++;
    // Mid-block in frame M: resume at M+1
    m = b + 2;
    if (m + 1 >= frame_total || frame_inter(a + 1) == NONE || frame_inter(b + 1) != NONE) begin
      fail("case resets lacks the frames for both skews and a reset in mid-block");
    end

    @(negedge clk);
    coef_stop  = frame_coef(a + 1) + 1;
    inter_stop = frame_inter(a + 1);
    while (coef_next < coef_stop || inter_next < inter_stop) @(posedge clk);
    repeat (20) @(posedge clk);
    core_reset_pulse("reset with the coefficient stream a frame ahead");
    @(negedge clk);
    coef_stop  = frame_coef(b + 1);
    inter_stop = frame_inter(next_inter_frame(b + 2));
    expect_resume(a + 2, "reset with the coefficient stream a frame ahead");
    check_after_core_reset("after the reset with the coefficient stream a frame ahead");

    while (coef_next < coef_stop || inter_next < inter_stop) @(posedge clk);
    repeat (20) @(posedge clk);
    core_reset_pulse("reset with the inter stream a frame ahead");
    @(negedge clk);
    inter_stop = frame_inter(next_inter_frame(m + 1));
    expect_resume(b + 1, "reset with the inter stream a frame ahead");
    check_after_core_reset("after the reset with the inter stream a frame ahead");

    at = frame_coef(m) + (frame_coef(m + 1) - frame_coef(m)) / 2;
    while (at < frame_coef(m + 1) && (coef_mem[at + 1][128] || coef_mem[at][128])) at++;
    while (coef_next < at) @(posedge clk);
    core_reset_pulse("reset in mid-block");
    expect_resume(m + 1, "reset in mid-block");
    check_after_core_reset("after the reset in mid-block");

    wait_drained(1'b1);
    check_registers(ERR_NONE, "after the core resets");

    // Frame R+1's first inter beat taken, its frame start not sent: resume
    // at R+1 with INTER_FRAME set. From R+1's first inter block to its end
    // the pixels rest on the substitute prediction of 128, so those beats
    // are checked for position only.
    load_case("resets", 1'b0, '0, 0);
    r = 0;
    while (r + 2 < frame_total && (frame_inter(r + 1) == NONE || frame_inter(r + 2) == NONE)) r++;
    if (r + 2 >= frame_total) begin
      fail("case resets lacks two frames in a row with inter beats");
    end
    map_blocks();
    t = 0;
    while (t < tb_count && !(tb_inter[t] && tb_first_pix[t] >= frame_pix(r + 1))) t++;

    @(negedge clk);
    coef_stop  = frame_coef(r + 1);
    inter_stop = frame_inter(r + 1) + 1;
    while (coef_next < coef_stop || inter_next < inter_stop || pix_next < frame_pix(r + 1)) @(posedge clk);
    repeat (20) @(posedge clk);
    unchecked_from = tb_first_pix[t];
    unchecked_to   = frame_pix(r + 2);
    core_reset_pulse("reset with the inter stream a beat into the next frame");
    expect_resume(r + 1, "reset with the inter stream a beat into the next frame");
    check_after_core_reset("after the reset with the inter stream a beat into the next frame");

    wait_drained(1'b1);
    unchecked_to = 0;
    check_registers(ERR_INTER_FRAME, "after the reset with the inter stream a beat into the next frame");
    clear_errors();
  endtask

  // First frame from f on that has inter beats
  function automatic int next_inter_frame(input int f);
    int g;
    g = f;
    while (g < frame_total && frame_inter(g) == NONE) g++;
    return g;
  endfunction

  // Configuration reset in mid-traffic while the core decodes on
  task automatic run_reset_cfg();
    logic [31:0] value;
    int          transfers;
    set_traffic(0, 0, 0);
    load_case("workload", 1'b0, '0, 1);
    while (blocks_seen < block_total / 4) @(posedge clk);

    // ENABLE low, and a configuration reset with a read held across it
    // brings ENABLE back high
    cfg_write(ADDR_CTRL, 32'h0);
    enable_off = 1'b1;
    repeat (300) @(posedge clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    @(negedge clk);
    enable_off = 1'b0;
    fork
      begin
        cfg_read(ADDR_ID, value);
      end
      begin
        cfg_wait(6);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    if (value != ID_VALUE) begin
      fail($sformatf("ID read taken at S4 of the configuration reset returned %08h", value));
    end
    cfg_expect(ADDR_CTRL, 32'h1, "CTRL after the configuration reset");

    // Configuration reset with traffic flowing, and a status read at S4
    while (blocks_seen < block_total / 2) @(posedge clk);
    transfers = coef_transfers + inter_transfers;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    fork
      begin
        cfg_wait(5);
        cfg_read(ADDR_FRAME_COUNT, value);
      end
      begin
        cfg_wait(10);
        if (coef_transfers + inter_transfers == transfers) begin
          fail("no coefficient or inter transfer while cfg_rst_n was low");
        end
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    if (value != 32'h0) begin
      fail($sformatf("FRAME_COUNT read taken at S4 of the configuration reset returned %0d, expected 0", value));
    end
    cfg_expect(ADDR_CTRL, 32'h1, "CTRL after the second configuration reset");
    read_counters("after the configuration reset");

    wait_drained(1'b1);
    check_registers(ERR_NONE, "after the configuration resets");
    status_across_both_resets();
  endtask

  // Registers, ENABLE, ERROR_CLEAR and counters under traffic
  task automatic run_control();
    int          guard;
    logic [31:0] value;
    cfg_expect(ADDR_ID, ID_VALUE, "ID");
    cfg_expect(ADDR_CTRL, 32'h1, "CTRL reset value");
    cfg_wait(STATUS_WINDOW);
    cfg_expect(ADDR_STATUS, 32'h0, "STATUS when idle");
    cfg_expect(ADDR_ERROR, 32'h0, "ERROR after reset");
    cfg_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after reset");
    cfg_expect(ADDR_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after reset");
    cfg_expect(16'h0018, 32'h0, "unused address 0x0018");
    cfg_expect(16'hFFFC, 32'h0, "unused address 0xFFFC");
    cfg_write(ADDR_ID, 32'h0);
    cfg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    cfg_write(ADDR_ERROR, 32'hFFFF_FFFF);
    cfg_write(ADDR_FRAME_COUNT, 32'h1234);
    cfg_write(ADDR_BLOCK_COUNT, 32'h5678);
    cfg_write(16'h0018, 32'hFFFF_FFFF);
    cfg_wait(STATUS_WINDOW);
    cfg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    cfg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    cfg_expect(ADDR_ERROR, 32'h0, "ERROR after a write");
    cfg_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");
    cfg_expect(ADDR_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after a write");
    cfg_expect(16'h0018, 32'h0, "unused address after a write");
    cfg_write(ADDR_CTRL, 32'h2);
    cfg_expect(ADDR_CTRL, 32'h2, "CTRL written 2");
    cfg_write(ADDR_CTRL, 32'h3);
    cfg_expect(ADDR_CTRL, 32'h3, "CTRL written 3");
    cfg_write(ADDR_CTRL, 32'h1);
    cfg_expect(ADDR_CTRL, 32'h1, "CTRL written 1");

    // Counters under traffic, with back-pressure on the pixel port
    set_traffic(0, 0, 20);
    load_case("workload", 1'b0, '0, 2);
    guard = 0;
    while (blocks_seen < block_total / 4 && guard < 1000) begin
      read_counters("counters under traffic");
      guard++;
    end

    // ENABLE low stops both input streams
    cfg_write(ADDR_CTRL, 32'h0);
    enable_off = 1'b1;
    repeat (20) read_counters("counters with ENABLE low");
    @(negedge clk);
    enable_off = 1'b0;
    cfg_write(ADDR_CTRL, 32'h1);

    // ERROR_CLEAR: an error, the clear, an error while it is held, a new one
    inject_before_block(0, surplus_beat());
    check_error_bits(ERR_BEAT_COUNT, "ERROR after a surplus beat");
    cfg_read(ADDR_STATUS, value);
    if (!value[2]) begin
      fail($sformatf("STATUS %08h with ERROR set has STATUS.ERROR at 0", value));
    end
    cfg_write(ADDR_CTRL, 32'h3);
    check_error_bits(ERR_NONE, "ERROR with ERROR_CLEAR set");
    inject_before_block(0, opcode_beat(4'd12));
    check_error_bits(ERR_NONE, "ERROR held at zero while ERROR_CLEAR is 1");
    cfg_write(ADDR_CTRL, 32'h1);
    check_error_bits(ERR_NONE, "ERROR after ERROR_CLEAR returns to 0");
    inject_before_block(0, opcode_beat(4'd7));
    release_source();

    while (pix_next < pix_total) begin
      read_counters("counters under traffic");
    end
    wait_drained(1'b1);
    check_registers(ERR_COMMAND, "control");
    reset_with_enable_low();
  endtask

  // CTRL.ENABLE written 0, then core resets of 4 and 40 cycles with both
  // streams idle. coef_ready and inter_ready stay low until ENABLE is
  // written 1 (interface document, sections 3.4 and 4.2).
  task automatic reset_with_enable_low();
    int lengths [2] = '{4, 40};
    cfg_write(ADDR_CTRL, 32'h0);
    @(negedge clk);
    enable_off = 1'b1;
    foreach (lengths[i]) begin
      repeat (50) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (lengths[i]) @(posedge clk);
      core_reset_release();
      repeat (40) @(posedge clk);
    end
    cfg_expect(ADDR_CTRL, 32'h0, "CTRL after core resets with ENABLE written 0");
    check_after_core_reset("after core resets with ENABLE written 0");
    @(negedge clk);
    enable_off = 1'b0;
    cfg_write(ADDR_CTRL, 32'h1);
    repeat (10) @(posedge clk);
    if (!coef_ready || !inter_ready) begin
      fail($sformatf("coef_ready %0b inter_ready %0b with ENABLE written 1 after the core resets",
                     coef_ready, inter_ready));
    end
  endtask

  // STATUS read at S4 of a configuration reset of 1 or 4 cfg_clk edges that
  // starts 10 cfg_clk cycles into a core reset, and of one that starts
  // with it. rst_n is held low for 60 cfg_clk cycles, so CORE_RESET must
  // read 1 (interface document, sections 6.1, 6.2 and 8).
  task automatic status_across_both_resets();
    logic [31:0] value;
    int          lengths [3] = '{1, 4, 4};
    int          delays  [3] = '{10, 10, 0};
    foreach (lengths[i]) begin
      @(negedge cfg_clk);
      rst_n = 1'b0;
      if (delays[i] > 0) begin
        cfg_wait(delays[i]);
        @(negedge cfg_clk);
      end
      cfg_rst_n = 1'b0;
      fork
        begin
          cfg_wait(2);
          cfg_read(ADDR_STATUS, value);
        end
        begin
          cfg_wait(lengths[i]);
          @(negedge cfg_clk);
          cfg_rst_n = 1'b1;
        end
      join
      if (value !== 32'h1) begin
        fail($sformatf("STATUS read at S4 of a configuration reset of %0d cfg_clk edges, %0d cfg_clk cycles into a core reset, returned %08h, expected CORE_RESET 1",
                       lengths[i], delays[i], value));
      end
      while (cfg_cycle - core_reset_cfg_cycle < 56) @(posedge cfg_clk);
      core_reset_release();
      cfg_wait(4);
      check_after_core_reset($sformatf("after the configuration reset of %0d edges in a core reset", lengths[i]));
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));

    failures             = 0;
    cycle                = 0;
    cfg_cycle            = 0;
    last_progress        = 0;
    case_name            = "";
    coef_total           = 0;
    inter_total          = 0;
    pix_total            = 0;
    frame_total          = 0;
    meta_error           = '0;
    core_low_edges       = 0;
    core_high_edges      = 0;
    core_last_low        = 0;
    core_resets          = 0;
    core_reset_cfg_cycle = 0;
    core_first_seen      = 1'b1;
    cfg_low_edges        = 0;
    cfg_high_edges       = 0;
    cfg_last_low         = 0;
    cfg_req_at_s4        = 1'b0;
    cfg_prev_req         = 1'b0;
    cfg_prev_ack         = 1'b0;
    cfg_prev_we          = 1'b0;
    cfg_prev_rdata       = '0;
    cfg_protocol_on      = 1'b0;
    cfg_taken_cycle      = 0;
    coef_next            = 0;
    coef_stop            = 0;
    coef_gap_pct         = 0;
    coef_rng             = 32'h1234_5678 ^ seed;
    coef_offer_injected  = 1'b0;
    coef_after_cmd       = 1'b0;
    coef_transfers       = 0;
    inject_requests      = 0;
    inject_done          = 0;
    inject_at            = -1;
    inject_beat          = '0;
    coef_idle_pins       = 0;
    trace_mode           = 0;
    trace_start          = 0;
    trace_length         = 0;
    hold_last            = 1'b0;
    inter_next           = 0;
    inter_stop           = 0;
    inter_gap_pct        = 0;
    inter_rng            = 32'h9ABC_DEF1 ^ (seed * 7);
    inter_transfers      = 0;
    inter_stale          = 1'b0;
    inter_left           = 1'b0;
    lead_frame           = 0;
    lead_stop            = 0;
    hold_total           = 0;
    hold_next            = 0;
    number_offset        = '0;
    number_last          = '0;
    number_sent          = 1'b0;
    pix_next             = 0;
    pix_stall_pct        = 0;
    pix_phase            = 0;
    pix_rng              = 32'h0F1E_2D3C ^ (seed * 13);
    pix_held             = 1'b0;
    pix_held_beat        = '0;
    enable_off           = 1'b0;
    pix_wait             = 0;
    pix_wait_longest     = 0;
    unchecked_from       = 0;
    unchecked_to         = 0;
    unchecked_beats      = 0;
    realign_pending      = 1'b1;
    resumed_frame        = -1;
    frames_seen          = 0;
    blocks_seen          = 0;
    last_blocks_read     = 0;
    last_frames_read     = 0;
    counters_reset       = 0;
    fig_block32          = 0;
    fig_intra4           = 0;
    fig_latency4         = 0;
    fig_recon            = 0;
    fig_intra32          = 0;
    fig_busy_beats       = 0;
    fig_busy_cycles      = 0;
    fig_block32_pairs    = 0;
    fig_intra4_pairs     = 0;
    fig_intra32_pairs    = 0;
    fig_latency_blocks   = 0;
    fig_latency_after32  = 0;
    latency_misses       = 0;
    fig_intra32_free     = 0;
    fig_intra32_free_pairs = 0;
    pix_hold_edges       = 0;
    coef_accepted_last   = 1'b0;
    coef_accepted_index  = 0;
    for (int i = 0; i < HISTORY; i++) begin
      frames_history[i] = 0;
      blocks_history[i] = 0;
    end

    rst_n       = 1'b0;
    cfg_rst_n   = 1'b0;
    coef_valid  = 1'b0;
    coef_cmd    = 1'b0;
    coef_data   = '0;
    inter_valid = 1'b0;
    inter_first = 1'b0;
    inter_frame = '0;
    inter_data  = '0;
    pix_ready   = 1'b0;
    cfg_req     = 1'b0;
    cfg_we      = 1'b0;
    cfg_addr    = '0;
    cfg_wdata   = '0;
    scan_en     = 1'b0;
    scan_in     = '0;

    // Both resets together, each released on its own clock
    repeat (8) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    core_reset_release();
    cfg_wait(6);
    cfg_protocol_on = 1'b1;

    $display("[%0d] run %s, seed %0d", cycle, test_name, seed);
    case (test_name)
      "workload": begin
        set_traffic(0, 0, 0);
        play_case("workload", 1'b1, 1'b1);
        print_figures();
        $display("FIGURE workload_end_ns %0d", int'($realtime));
        play_stall_chain();
        print_latency_figure();
      end
      "latency": begin
        set_traffic(0, 0, 0);
        play_case("back_to_back", 1'b1, 1'b0);
        print_latency_figure();
      end
      "transforms": begin
        set_traffic(0, 0, 0);
        play_case("transforms", 1'b1, 1'b0);
        play_case("lossless", 1'b1, 1'b0);
      end
      "intra": begin
        set_traffic(0, 0, 0);
        play_case("intra_modes", 1'b1, 1'b0);
        play_case("intra_modes_32", 1'b1, 1'b0);
      end
      "split": begin
        set_traffic(0, 0, 0);
        play_case("split_4x4", 1'b1, 1'b0);
        play_case("above_right", 1'b1, 1'b0);
      end
      "tiles": begin
        set_traffic(0, 0, 0);
        play_case("tiles", 1'b1, 1'b0);
        play_case("frame_sizes", 1'b1, 1'b0);
      end
      "edges": begin
        set_traffic(0, 0, 0);
        play_case("width4096", 1'b1, 1'b0);
        play_case("height2160", 1'b1, 1'b0);
      end
      "stalls": begin
        set_traffic(30, 30, 30);
        play_held_case("back_to_back", 1);
        set_traffic(30, 0, 0);
        play_idle_pair("back_to_back", 1);
        set_traffic(30, 30, 30);
        play_case("inter_unused", 1'b0, 1'b0);
        play_error_case("inter_idle");
        play_error_case("inter_ahead");
        play_error_case("inter_alias");
        print_latency_figure();
      end
      "errors":     run_errors();
      "reset_core": run_reset_core();
      "reset_cfg":  run_reset_cfg();
      "control":    run_control();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    $display("[%0d] run %s: %0d coefficient, %0d inter and %0d pixel transfers checked", cycle, test_name,
             coef_transfers, inter_transfers, pix_next);
    $display("[%0d] run %s: longest pixel stall %0d cycles, %0d beats checked without data",
             cycle, test_name, pix_wait_longest, unchecked_beats);
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Limit on simulated time
  initial begin : time_limit
    int limit_us;
    limit_us = 250;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1us);
    fail($sformatf("time limit of %0d us reached", limit_us));
  end

endmodule
