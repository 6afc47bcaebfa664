// ============================================================================
// ipr_coef_buf.sv : coefficient stream buffer and 4x4 admission
// ============================================================================

module ipr_coef_buf (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,
  input  logic         scan_en,
  input  logic         enable,

  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic         coef_cmd,
  input  logic [127:0] coef_data,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [40:0]  cmd_data,

  input  logic         tag_push,
  output logic         tag_room,
  input  logic [1:0]   tag_size,
  input  logic         tag_row_adst,
  input  logic         tag_col_adst,
  input  logic         tag_lossless,
  input  logic         tags_pending,
  input  logic         drop_silent,
  input  logic         frame_lossless,
  input  logic         rc_beat,
  input  logic         rc_hold,

  output logic         xf_valid,
  input  logic         xf_ready,
  output logic [127:0] xf_data,
  output logic         xf_first,
  output logic         xf_last,
  output logic [1:0]   xf_size,
  output logic         xf_row_adst,
  output logic         xf_col_adst,
  output logic         xf_lossless,

  output logic         err_beat_count,
  output logic         busy
);

  localparam int TAGS = 4;

  // --------------------------------------------------------------------------
  // Skid entries
  // --------------------------------------------------------------------------

  // The pin entry P takes the pins whenever coef_ready is high, and moves to
  // the skid entry S when it still holds a beat. S is the older entry.
  logic         ready_q;
  logic         p_valid;
  logic         p_cmd;
  logic [127:0] p_data;
  logic         s_valid;
  logic         s_cmd;
  logic [127:0] s_data;
  logic         p_clk;
  logic         s_clk;
  logic         s_load;

  logic         head_valid;
  logic         head_cmd;

  assign head_valid = s_valid | p_valid;
  assign head_cmd   = s_valid ? s_cmd : p_cmd;

  // --------------------------------------------------------------------------
  // Tag queue from the sequencer
  // --------------------------------------------------------------------------

  // A packed vector, so that synthesis keeps one flip-flop a bit under
  // this name instead of widening the array as a memory.
  logic [TAGS-1:0][1:0] t_size;
  logic        t_row  [TAGS];
  logic        t_col  [TAGS];
  logic        t_wht  [TAGS];
  logic [2:0]  t_count;
  logic [6:0]  beat;
  logic        tag_add;

  function automatic logic [6:0] last_beat(input logic [1:0] size);
    case (size)
      2'd0:    last_beat = 7'd1;
      2'd1:    last_beat = 7'd7;
      2'd2:    last_beat = 7'd31;
      default: last_beat = 7'd127;
    endcase
  endfunction

  // Tokens of skip blocks come with tag_push too, but only the walk of a
  // block with coefficients queues tags.
  assign tag_add = tag_push & tags_pending;

  logic t0_valid;
  logic t0_last;

  assign t0_valid = (t_count != 3'd0);
  assign t0_last  = (beat == last_beat(t_size[0]));

  // --------------------------------------------------------------------------
  // Head routing
  // --------------------------------------------------------------------------

  // A command at the head with tags left supplies the missing beats as
  // zeros. xf_data and cmd_data come from the head selects further down.
  logic xf_fire;
  logic drop;
  logic cmd_fire;
  logic pop;
  logic tag_pop;

  assign xf_valid    = head_valid & t0_valid;
  assign xf_first    = (beat == 7'd0);
  assign xf_last     = t0_last;
  assign xf_size     = t_size[0];
  assign xf_row_adst = t_row[0];
  assign xf_col_adst = t_col[0];
  assign xf_lossless = t_wht[0];

  assign cmd_valid = head_valid & head_cmd & ~t0_valid & ~tags_pending;

  assign xf_fire  = xf_valid & xf_ready;
  assign cmd_fire = cmd_valid & cmd_ready;
  assign drop     = head_valid & ~head_cmd & ~t0_valid & ~tags_pending;
  assign pop      = (xf_fire & ~head_cmd) | drop | cmd_fire;
  assign tag_pop  = xf_fire & t0_last;

  assign err_beat_count = (drop & ~drop_silent) | (xf_valid & head_cmd);
  assign busy           = head_valid | t0_valid;
  assign tag_room       = (t_count != 3'(TAGS));

  // --------------------------------------------------------------------------
  // 4x4 admission estimate
  // --------------------------------------------------------------------------

  // A block is counted when its last coefficient beat is accepted (or the
  // zero beat standing in for it leaves the head), and a block without
  // coefficients when its token is issued. The countdown gives the cycles
  // until every counted block has left the adder, from the pipeline's fixed
  // latencies, and stands still in every cycle in which the adder holds a
  // beat for room at its output or for an inter beat. The outstanding count
  // gives their beats that the adder has not passed yet. The estimate is
  // the larger of the two.
  localparam int          WIDTH       = 12;

  // Event to first beat at the adder with nothing ahead: engine for a 4x4
  // and a larger block, predictor for an intra and an inter token
  localparam logic [8:0]  START_4X4   = 9'd7;
  localparam logic [8:0]  START_LARGE = 9'd10;
  localparam logic [8:0]  START_INTRA = 9'd8;
  localparam logic [8:0]  START_INTER = 9'd3;
  localparam logic [8:0]  LOOP        = 9'd4;

  // The engine takes a 4x4 block no sooner than 6 cycles after the one
  // before, so two idle cycles at the adder separate their columns.
  localparam logic [8:0]  QUAD_GAP    = 9'd2;

  logic             block_inter;
  logic             ready_prev;
  logic             beat_seen;
  logic             hold_seen;
  logic [WIDTH-1:0] countdown;
  logic [WIDTH-1:0] countdown_held;
  logic [WIDTH-1:0] outstanding;
  logic             late_valid;
  logic             late_skip;
  logic [1:0]       late_size;

  function automatic logic [8:0] beats_of(input logic [1:0] size);
    beats_of = 9'd4 << (2 * size);
  endfunction

  // Edge loading and DC sums of the larger sizes before the first predicted beat
  function automatic logic [8:0] dc_cycles(input logic [1:0] size);
    case (size)
      2'd0:    dc_cycles = 9'd0;
      2'd1:    dc_cycles = 9'd4;
      2'd2:    dc_cycles = 9'd7;
      default: dc_cycles = 9'd15;
    endcase
  endfunction

  // Cycles from the event to the block's first beat at the adder
  function automatic logic [8:0] start_cycles(input logic skip, input logic [1:0] size,
                                              input logic inter);
    if (!skip) begin
      start_cycles = (size == 2'd0) ? START_4X4 : START_LARGE;
    end else if (inter) begin
      start_cycles = START_INTER;
    end else begin
      start_cycles = START_INTRA + dc_cycles(size);
    end
  endfunction

  // Cycles from the previous block leaving the adder to this block's first
  // beat there. Every intra block is taken as dependent on the one before,
  // and every inter 4x4 block with coefficients as following another one.
  function automatic logic [8:0] loop_cycles(input logic skip, input logic [1:0] size,
                                             input logic inter);
    if (!inter) begin
      loop_cycles = LOOP + dc_cycles(size);
    end else if (!skip && size == 2'd0) begin
      loop_cycles = QUAD_GAP;
    end else begin
      loop_cycles = 9'd0;
    end
  endfunction

  // Events
  logic             head_event;
  logic             skip_event;
  logic             pin_event;
  logic             event_any;
  logic             event_skip;
  logic [1:0]       event_size;
  logic [6:0]       t0_end;

  assign t0_end     = last_beat(t_size[0]);
  assign head_event = xf_fire & head_cmd & t0_last;
  assign skip_event = tag_push & ~tags_pending;

  // The last beat of a tag loaded into P at the last edge. Both entries then
  // hold beats of that tag, so it is the head tag.
  assign pin_event  = ready_prev & p_valid & ~p_cmd & t0_valid
                    & (s_valid ? (beat + 7'd1 == t0_end) : t0_last);
  assign event_any  = pin_event | late_valid;
  assign event_skip = late_skip;
  assign event_size = late_valid ? late_size : t_size[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid <= 1'b0;
      late_skip  <= 1'b0;
    end else begin
      late_valid <= head_event | skip_event;
      late_skip  <= skip_event;
    end
  end

  always_ff @(posedge clk) begin
    late_size <= skip_event ? tag_size : t_size[0];
  end

  // Countdown and outstanding beats. A counted block leaves its last beat
  // at the adder start + beats cycles after its event, or loop + beats after
  // the blocks before it have left, whichever is later; one cycle of that
  // has passed when the event is taken in. A hold of the adder reaches the
  // countdown one edge late, so it is added back wherever the countdown is
  // read.
  logic [8:0]        event_beats;
  logic [8:0]        event_start;
  logic [8:0]        event_loop;
  logic [8:0]        start_last;
  logic [8:0]        loop_last;
  logic signed [9:0] start_excess;
  logic [WIDTH-1:0]  behind_countdown;
  logic [WIDTH-1:0]  behind_outstanding;
  logic              countdown_ahead;
  logic              behind_later;
  logic [WIDTH-1:0]  countdown_next;
  logic [WIDTH-1:0]  outstanding_left;

  assign event_beats  = beats_of(event_size);
  assign event_start  = start_cycles(event_skip, event_size, block_inter);
  assign event_loop   = loop_cycles(event_skip, event_size, block_inter);
  assign start_last   = event_start + event_beats - 9'd1;
  assign loop_last    = event_loop + event_beats - 9'd1;
  assign start_excess = signed'({1'b0, event_start}) - signed'({1'b0, event_loop});

  assign countdown_held = countdown + WIDTH'(hold_seen);

  // The sums and comparisons run side by side, so the choice comes last
  assign countdown_ahead    = (countdown_held > outstanding);
  assign behind_countdown   = countdown_held + WIDTH'(loop_last);
  assign behind_outstanding = outstanding + WIDTH'(loop_last);
  assign behind_later       = (start_excess < 10'sd0)
                            | (countdown_held > WIDTH'(start_excess)) | (outstanding > WIDTH'(start_excess));

  always_comb begin
    if (!event_any) begin
      countdown_next = (countdown_held != '0) ? countdown_held - 1'b1 : '0;
    end else if (!behind_later) begin
      countdown_next = WIDTH'(start_last);
    end else if (countdown_ahead) begin
      countdown_next = behind_countdown;
    end else begin
      countdown_next = behind_outstanding;
    end
  end

  assign outstanding_left = outstanding - WIDTH'(beat_seen);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_prev  <= 1'b0;
      beat_seen   <= 1'b0;
      hold_seen   <= 1'b0;
      countdown   <= '0;
      outstanding <= '0;
    end else begin
      ready_prev  <= ready_q;
      beat_seen   <= rc_beat;
      hold_seen   <= rc_hold;
      countdown   <= countdown_next;
      outstanding <= event_any ? outstanding_left + WIDTH'(event_beats) : outstanding_left;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_fire) begin
      block_inter <= cmd_data[8];
    end
  end

  // A 4x4 first beat accepted at edge t needs estimate(t) + loop <= 11, so
  // that column 0 reaches the adder by t + 11 and the last pixel leaves by
  // t + 16. The choice made now is for the edge after next, and the adder
  // may still be held in both cycles up to t, so the estimate now may be 9
  // for an inter block and 7 for an intra block. No choice is made while an
  // event is being counted, so a 4x4 first beat waits at least two cycles
  // behind the last beat of a block with coefficients.
  //
  // The engine does not pass a larger block's residuals to the adder at one
  // beat a cycle, so its outstanding beats say nothing of the time left. A
  // 4x4 block behind a larger one is held until every counted beat has left
  // the adder.
  logic large_pending;
  logic drained;
  logic low_7;
  logic low_9;
  logic admit_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      large_pending <= 1'b0;
    end else if (event_any & (event_size != 2'd0)) begin
      large_pending <= 1'b1;
    end else if (outstanding == '0) begin
      large_pending <= 1'b0;
    end
  end

  assign drained    = ~large_pending | (outstanding == '0);
  assign low_7      = (countdown_held <= WIDTH'(7)) & (outstanding <= WIDTH'(7)) & drained;
  assign low_9      = (countdown_held <= WIDTH'(9)) & (outstanding <= WIDTH'(9)) & drained;
  assign admit_wait = ~event_any & (block_inter ? low_9 : low_7);

  // --------------------------------------------------------------------------
  // Admission for the next beat
  // --------------------------------------------------------------------------

  logic [1:0] count;
  logic [1:0] count_left;
  logic       left_cmd;
  logic [6:0] beat_next;
  logic [2:0] t_count_left;
  logic       t0n_valid;
  logic       t1n_valid;
  logic [1:0] t0n_size;
  logic [1:0] t1n_size;
  logic [6:0] t0n_last;
  logic       cmd_tx4;
  logic       ok_empty;
  logic       ok_behind;
  logic       ok_after;
  logic       ready_wait;
  logic       ready_room;
  logic       ready_next;
  logic       ready_d;

  assign count      = {1'b0, s_valid} + {1'b0, p_valid};
  assign count_left = count - {1'b0, pop};
  assign left_cmd   = (s_valid & p_valid) ? p_cmd : head_cmd;
  assign beat_next  = xf_fire ? (t0_last ? 7'd0 : beat + 7'd1) : beat;

  // Tags pushed at this edge are not seen here, which only delays a beat
  assign t_count_left = t_count - {2'b0, tag_pop};
  assign t0n_valid    = (t_count_left >= 3'd1);
  assign t1n_valid    = (t_count_left >= 3'd2);
  assign t0n_size     = tag_pop ? t_size[1] : t_size[0];
  assign t1n_size     = tag_pop ? t_size[2] : t_size[1];
  assign t0n_last     = last_beat(t0n_size);

  // A block command handed over now starts with a luma transform block.
  // Its first 4x4 beat waits for the tag, two cycles later. Every block of a
  // lossless frame starts with a 4x4.
  assign cmd_tx4 = (cmd_data[3:0] == 4'd3) & ((cmd_data[11:10] == 2'd0) | frame_lossless)
                 & ~cmd_data[9];

  // Next coefficient beat arrives into an empty buffer
  always_comb begin
    if (beat_next != 7'd0) begin
      ok_empty = 1'b1;
    end else if (t0n_valid) begin
      ok_empty = (t0n_size != 2'd0) | admit_wait;
    end else if (cmd_fire) begin
      ok_empty = ~cmd_tx4;
    end else begin
      ok_empty = ~tags_pending;
    end
  end

  // Next coefficient beat arrives behind one coefficient beat, which is
  // still waiting (ok_behind) or accepted at this edge (ok_after)
  always_comb begin
    if (beat_next == 7'd0) begin
      ok_behind = 1'b1;
      ok_after  = 1'b1;
    end else if (beat_next != t0n_last) begin
      ok_behind = t0n_valid;
      ok_after  = t0n_valid;
    end else begin
      ok_behind = t1n_valid & ((t1n_size != 2'd0) | admit_wait);
      ok_after  = t1n_valid & (t1n_size != 2'd0);
    end
  end

  always_comb begin
    ready_wait = 1'b0;
    if (count_left == 2'd0) begin
      ready_wait = ok_empty;
    end else if (count_left == 2'd1) begin
      ready_wait = ~left_cmd & ok_behind;
    end
    ready_wait = ready_wait & enable;
  end

  assign ready_room = enable & (count_left <= 2'd1);
  assign ready_next = enable & (count_left == 2'd0) & ok_after;

  // The only logic ahead of a register on the pins: coef_valid and coef_cmd
  // pick the next coef_ready, and a command is always followed by one idle
  // cycle. coef_cmd also feeds the head selects.
  always_comb begin
    if (!coef_valid) begin
      ready_d = ready_wait;
    end else if (coef_cmd) begin
      ready_d = ready_q ? 1'b0 : ready_room;
    end else begin
      ready_d = ready_q ? ready_next : ready_wait;
    end
  end

  // The logic takes its reset state only at S3 after a short reset, so the
  // state before S3 is not used for the first ready.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      ready_q <= 1'b0;
    end else if (rst) begin
      ready_q <= enable;
    end else begin
      ready_q <= ready_d;
    end
  end

  assign coef_ready = ready_q;

  // --------------------------------------------------------------------------
  // Entry registers
  // --------------------------------------------------------------------------

  logic p_keep;
  logic p_cmd_d;

  assign p_keep  = p_valid & ~(pop & ~s_valid);
  assign p_cmd_d = ready_q ? coef_cmd : p_cmd;
  assign s_load = ready_q & p_keep;

  ipr_icg u_icg_pin (
    .clk     (clk),
    .en      (ready_q),
    .test_en (scan_en),
    .gclk    (p_clk)
  );

  ipr_icg u_icg_skid (
    .clk     (clk),
    .en      (s_load),
    .test_en (scan_en),
    .gclk    (s_clk)
  );

  always_ff @(posedge p_clk) begin
    p_cmd  <= coef_cmd;
    p_data <= coef_data;
  end

  always_ff @(posedge s_clk) begin
    s_cmd  <= p_cmd;
    s_data <= p_data;
  end

  // The entries' next state is formed for both values of xf_ready, which
  // then picks one. xf_ready comes late from the engine's acceptance, and
  // the head selects below load from the same choice.
  logic       pop_other;
  logic       pop_taken;
  logic [2:0] head_taken;
  logic [2:0] head_held;
  logic       s_valid_d;

  // Every input is an argument, so that a continuous assignment of the
  // call follows each of them in simulation.
  function automatic logic [2:0] head_next(input logic popped, input logic p_cmd_next,
                                           input logic reset, input logic p_full, input logic s_full,
                                           input logic loading, input logic p_is_cmd, input logic s_is_cmd);
    logic keep_p;
    logic load_s;
    logic valid_s;
    keep_p  = p_full & ~(popped & ~s_full);
    load_s  = loading & keep_p;
    valid_s = ~reset & (load_s | (s_full & ~popped));
    return {valid_s, valid_s & ~(load_s ? p_is_cmd : s_is_cmd), ~valid_s & ~p_cmd_next};
  endfunction

  assign pop_other  = drop | cmd_fire;
  assign pop_taken  = (xf_valid & ~head_cmd) | pop_other;
  assign head_taken = head_next(pop_taken, p_cmd_d, rst, p_valid, s_valid, ready_q, p_cmd, s_cmd);
  assign head_held  = head_next(pop_other, p_cmd_d, rst, p_valid, s_valid, ready_q, p_cmd, s_cmd);
  assign s_valid_d  = xf_ready ? head_taken[2] : head_held[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
    end else if (ready_q) begin
      p_valid <= coef_valid;
    end else begin
      p_valid <= p_keep;
    end
  end

  // keep, like the command select copies that load the same value
  (* keep *)
  always_ff @(posedge clk) begin
    s_valid <= s_valid_d;
  end

  // --------------------------------------------------------------------------
  // Head selects
  // --------------------------------------------------------------------------

  // The head's selects load a cycle ahead into copies of 32, 20 or 21 loads
  // each, so that every output bit is one and-or of two entry registers.
  // Both xf selects are low for a command at the head, which gives the zero
  // beat. The copies carry keep, which stops synthesis from merging them.
  //
  // The copies follow the clock gates' enables but not scan_en, which is 0
  // whenever the entries hold beats.

  for (genvar g = 0; g < 4; g++) begin : g_xf_part
    logic [1:0] xf_take_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      xf_take_copy <= xf_ready ? head_taken[1:0] : head_held[1:0];
    end

    assign xf_data[32*g +: 32] = ({32{xf_take_copy[1]}} & s_data[32*g +: 32])
                               | ({32{xf_take_copy[0]}} & p_data[32*g +: 32]);
  end

  for (genvar g = 0; g < 2; g++) begin : g_cmd_part
    localparam int LOW  = 20 * g;
    localparam int BITS = 20 + g;

    logic cmd_take_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      cmd_take_copy <= s_valid_d;
    end

    assign cmd_data[LOW +: BITS] = cmd_take_copy ? s_data[LOW +: BITS] : p_data[LOW +: BITS];
  end

  // --------------------------------------------------------------------------
  // Tag queue and beat count
  // --------------------------------------------------------------------------

  logic [2:0] push_slot;

  assign push_slot = t_count_left;

  always_ff @(posedge clk) begin
    for (int k = 0; k < TAGS; k++) begin
      if (tag_add && push_slot == 3'(k)) begin
        t_size[k] <= tag_size;
        t_row[k]  <= tag_row_adst;
        t_col[k]  <= tag_col_adst;
        t_wht[k]  <= tag_lossless;
      end else if (tag_pop && k < TAGS - 1) begin
        t_size[k] <= t_size[k+1];
        t_row[k]  <= t_row[k+1];
        t_col[k]  <= t_col[k+1];
        t_wht[k]  <= t_wht[k+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      t_count <= '0;
      beat    <= '0;
    end else begin
      t_count <= t_count_left + {2'b0, tag_add};
      beat    <= beat_next;
    end
  end

endmodule
