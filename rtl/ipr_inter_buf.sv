// ============================================================================
// ipr_inter_buf.sv : inter sample buffer and frame alignment
// ============================================================================

module ipr_inter_buf (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        inter_valid,
  output logic        inter_ready,
  input  logic        inter_first,
  input  logic [3:0]  inter_frame,
  input  logic [31:0] inter_data,

  output logic        ib_valid,
  input  logic        ib_ready,
  output logic [31:0] ib_data,
  output logic        ib_fill,
  input  logic [3:0]  ib_frame,
  input  logic        ib_new_frame,

  input  logic        frame_close,
  input  logic [3:0]  frame_close_number,
  input  logic        frame_issue,
  input  logic        frames_drained,
  output logic [15:0] close_owed,

  output logic        err_inter_frame
);

  // --------------------------------------------------------------------------
  // Skid entries
  // --------------------------------------------------------------------------

  logic        ready_q;
  logic        p_valid;
  logic        p_first;
  logic [3:0]  p_frame;
  logic [31:0] p_data;
  logic        s_valid;
  logic        s_first;
  logic [3:0]  s_frame;
  logic [31:0] s_data;
  logic        p_clk;
  logic        s_clk;
  logic        s_load;
  logic        p_keep;
  logic        pop;

  logic        head_valid;
  logic        head_first;
  logic [3:0]  head_frame;

  assign head_valid = s_valid | p_valid;
  assign head_first = s_valid ? s_first : p_first;
  assign head_frame = s_valid ? s_frame : p_frame;
  assign ib_data    = s_valid ? s_data : p_data;

  // --------------------------------------------------------------------------
  // Frame alignment
  // --------------------------------------------------------------------------

  // A closed number marks a frame whose beats are never needed, one that
  // had an inter block command but put no inter block into the walk. It is
  // closed only once the adder has passed every frame before it, so the
  // next first beat of that number is the closed frame's own, and it is
  // dropped with the rest of its frame at once, at any distance from
  // ib_frame. The sequencer holds back a second close of a number until
  // the first has been used.
  logic [3:0]  frame_tag;
  logic        tag_live;
  logic [15:0] closed;
  logic        step;
  logic        shut;

  // Closes from the sequencer wait in one entry per frame in flight, and
  // the entry at the bottom applies when the adder steps onto its frame.
  // Only one block is in the walk at a time, and the intra and adder queues
  // hold two transform blocks each, so at most 6 frames are in flight.
  // Once every issued frame has stepped, the last one is over and the
  // pipeline has drained, the waiting closes apply at once and the tag
  // dies, since no block is left to take a beat. Otherwise a beat that
  // waits at the head for a frame with blocks could hold a closed frame's
  // first beat behind it while the sequencer holds a close.
  localparam int QUEUE = 8;

  logic [15:0]       close_pend;
  logic [15:0]       close_queue [QUEUE];
  logic [QUEUE-1:0]  close_any;
  logic [3:0]        close_count;
  logic [3:0]        close_slot;
  logic              drain;

  assign step  = ib_new_frame;
  assign shut  = step & close_any[0];
  assign drain = frames_drained & ~frame_issue & (close_count == 4'd0);

  assign close_slot = close_count - {3'd0, step & (close_count != 4'd0)};

  always_ff @(posedge clk) begin
    if (rst) begin
      close_pend  <= '0;
      close_count <= '0;
      close_any   <= '0;
      for (int k = 0; k < QUEUE; k++) begin
        close_queue[k] <= '0;
      end
    end else begin
      if (frame_issue || drain) begin
        close_pend <= frame_close ? 16'd1 << frame_close_number : 16'd0;
      end else if (frame_close) begin
        close_pend <= close_pend | (16'd1 << frame_close_number);
      end

      close_count <= close_slot + {3'd0, frame_issue};

      for (int k = 0; k < QUEUE; k++) begin
        if (frame_issue && close_slot == 4'(k)) begin
          close_queue[k] <= close_pend;
          close_any[k]   <= |close_pend;
        end else if (step) begin
          close_queue[k] <= (k < QUEUE - 1) ? close_queue[(k + 1) % QUEUE] : 16'd0;
          close_any[k]   <= (k < QUEUE - 1) ? close_any[(k + 1) % QUEUE] : 1'b0;
        end
      end
    end
  end

  // Any other beat of an earlier frame is dropped only while the adder asks
  // for a beat, so that a stale ib_frame never discards beats of a coming
  // frame.
  logic known;
  logic current;
  logic stale;
  logic gone;
  logic take;
  logic drop;

  // Frame classes: current, stale (1 to 8 behind) and later (9 to 15). One
  // less than the distance is below 8 exactly for a stale beat, so its top
  // bit alone decides, and a current beat wraps to 15.
  function automatic logic [2:0] frame_class(input logic [3:0] want, input logic [3:0] have);
    logic [3:0] short;
    logic       same;
    short = want + ~have;
    same  = (want == have);
    return {same, ~short[3], short[3] & ~same};
  endfunction

  // Each entry and the frame tag are compared with ib_frame on their own,
  // and the head's valid picks the result last. s_valid drives the 32 data
  // selects, so the pick uses its own copy of the register to keep that
  // fanout off the adder's firing path. A beat after the first belongs to
  // the tag's frame, and is known only while that frame is the adder's.
  logic       s_pick;
  logic       tag_known;
  logic [2:0] tag_class;
  logic [2:0] s_class;
  logic [2:0] p_class;
  logic [2:0] s_head_class;
  logic [2:0] p_head_class;
  logic [2:0] head_class;
  logic       s_known;
  logic       p_known;
  logic       s_ready;
  logic       p_ready;
  logic       s_gone;
  logic       p_gone;

  assign tag_known    = tag_live & ~step;
  assign tag_class    = frame_class(ib_frame, frame_tag);
  assign s_class      = frame_class(ib_frame, s_frame);
  assign p_class      = frame_class(ib_frame, p_frame);
  assign s_head_class = s_first ? s_class : tag_class;
  assign p_head_class = p_first ? p_class : tag_class;
  assign s_known      = s_first | tag_known;
  assign p_known      = p_valid & (p_first | tag_known);
  assign s_gone       = s_first & closed[s_frame];
  assign p_gone       = p_first & closed[p_frame];
  assign s_ready      = s_known & ~s_gone & ~shut;
  assign p_ready      = p_known & ~p_gone & ~shut;

  assign head_class = s_pick ? s_head_class : p_head_class;
  assign known      = s_pick ? s_known : p_known;
  assign gone       = s_pick ? s_gone : p_gone;
  assign current    = head_class[2];
  assign stale      = head_class[1];

  // A beat of a later frame is left at the head for its own frame, and the
  // adder fills its beat with 128 instead. Nothing is popped, so the rest
  // of the current frame's inter beats are filled the same way. Nothing is
  // offered in a cycle that closes numbers, since a closed frame's first
  // beat may be at the head.
  // The verdicts of both entries carry keep, so that synthesis leaves the
  // pick as the last gate.
  (* keep *) logic s_offer;
  (* keep *) logic p_offer;
  (* keep *) logic s_fill;
  (* keep *) logic p_fill;

  assign s_offer         = s_ready & ~s_head_class[1];
  assign p_offer         = p_ready & ~p_head_class[1];
  assign s_fill          = s_ready & s_head_class[0];
  assign p_fill          = p_ready & p_head_class[0];
  assign ib_valid        = s_pick ? s_offer : p_offer;
  assign ib_fill         = s_pick ? s_fill : p_fill;
  assign err_inter_frame = ib_fill & ib_ready;

  assign take = known & ~gone & ~shut & current & ib_ready;
  assign drop = head_valid & (~known | gone | (stale & ib_ready));
  assign pop  = take | drop;

  // A first beat that leaves the head opens its number again, and a first
  // beat that is taken also opens the 8 numbers behind it, since no beat of
  // an earlier frame can follow it. The second keeps a frame whose first
  // beat never came from closing its number for good. No first beat is
  // taken in a cycle that closes numbers.
  logic [15:0] closed_step;
  logic [15:0] closed_drain;
  logic [15:0] closed_used;
  logic [15:0] behind_head;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      behind_head[k] = head_frame - 4'(k) - 4'd1 < 4'd8;
    end
  end

  assign closed_step  = step ? close_queue[0] : 16'd0;
  assign closed_drain = drain ? close_pend : 16'd0;
  assign closed_used  = (pop && head_first) ? (16'd1 << head_frame) | (take ? behind_head : 16'd0) : 16'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      closed <= '0;
    end else begin
      closed <= (closed | closed_step | closed_drain) & ~closed_used;
    end
  end

  // Numbers closed or waiting to close, for the sequencer's hold
  always_ff @(posedge clk) begin
    logic [15:0] waiting;
    waiting = close_pend;
    for (int k = 0; k < QUEUE; k++) begin
      waiting = waiting | close_queue[k];
    end
    if (rst) begin
      close_owed <= '0;
    end else begin
      close_owed <= closed | waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && head_first) begin
      frame_tag <= head_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_live <= 1'b0;
    end else if (pop && head_first) begin
      tag_live <= take;
    end else if (step || drain) begin
      tag_live <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Ready and entry registers
  // --------------------------------------------------------------------------

  // inter_valid feeds no logic ahead of its register, so a beat is assumed
  // to arrive whenever inter_ready is high.
  logic [1:0] count_left;

  assign count_left = {1'b0, s_valid} + {1'b0, p_valid} - {1'b0, pop} + {1'b0, ready_q};

  always_ff @(posedge clk) begin
    if (rst_port) begin
      ready_q <= 1'b0;
    end else if (rst) begin
      ready_q <= enable;
    end else begin
      ready_q <= enable & (count_left <= 2'd1);
    end
  end

  assign inter_ready = ready_q;
  assign p_keep      = p_valid & ~(pop & ~s_valid);
  assign s_load      = ready_q & p_keep;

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
    p_first <= inter_first;
    p_frame <= inter_frame;
    p_data  <= inter_data;
  end

  always_ff @(posedge s_clk) begin
    s_first <= p_first;
    s_frame <= p_frame;
    s_data  <= p_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
      s_valid <= 1'b0;
    end else if (ready_q) begin
      p_valid <= inter_valid;
      s_valid <= p_keep | (s_valid & ~pop);
    end else begin
      p_valid <= p_keep;
      s_valid <= s_valid & ~pop;
    end
  end

  // Copy of s_valid for the frame pick, kept apart from the data selects
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      s_pick <= 1'b0;
    end else begin
      s_pick <= s_load | (s_valid & ~pop);
    end
  end

endmodule
