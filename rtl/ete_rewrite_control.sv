// Rewrite control takes the beats of each decided frame from the hold buffer, one step per
// cycle, and plans the output beat that each step forms from the window of loaded beats. A
// frame that keeps or grows its length leaves aligned on the beat just loaded. A frame that
// shrinks, or one that follows a frame still owing a beat, leaves one step late, aligned on the
// beat before, so a frame can owe up to two beats after its last load. These go out in flush
// steps or with the first load of a late frame.
module ete_rewrite_control (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              advance,

  input  logic              hold_valid,
  input  logic              hold_eop,
  input  logic [3:0]        hold_bytes,
  input  logic              hold_err,
  output logic              hold_read,

  input  logic              decision_valid,
  input  logic              decision_discard,
  input  logic [4:0]        decision_port,
  input  logic signed [2:0] decision_shift,
  input  logic [1:0]        decision_insert,
  input  logic [31:0]       decision_tag0,
  input  logic [31:0]       decision_tag1,
  output logic              decision_read,

  output logic              step,
  output logic              emit,
  output logic [31:0]       emit_select,
  output logic [31:0]       emit_tag,
  output logic              emit_sop,
  output logic              emit_eop,
  output logic [3:0]        emit_bytes,
  output logic              emit_err,
  output logic [4:0]        emit_port,

  output logic              blocked,
  output logic              frame_done,
  output logic              flush_owed
);

  // frame in the window
  logic              active;
  logic              frame_discard_q;
  logic              frame_late_q;
  logic signed [2:0] frame_shift_q;
  logic [1:0]        frame_insert_q;
  logic [4:0]        frame_port_q;
  logic [31:0]       frame_tag0_q;
  logic [31:0]       frame_tag1_q;
  logic [1:0]        frame_index_q;

  // beats owed after the last load
  logic [1:0]        owed;
  logic [3:0]        owed_bytes;
  logic              owed_err;

  logic start;
  logic more;
  logic load;
  logic flush;
  logic start_late;

  // step selection
  assign start = advance && !active && owed != 2'd2 && decision_valid && hold_valid;
  assign more  = advance && active && hold_valid;
  assign load  = start || more;
  assign flush = advance && !active && (owed == 2'd2 || (owed == 2'd1 && !(decision_valid && hold_valid)));
  assign step  = load || flush;

  assign hold_read     = load;
  assign decision_read = start;
  assign frame_done    = load && hold_eop;
  assign flush_owed    = owed == 2'd2;
  assign blocked       = hold_valid && (active || decision_valid) && !load;

  assign start_late = decision_discard || decision_shift < 0 || owed == 2'd1;

  // parameters of the frame being loaded
  logic              load_discard;
  logic              load_late;
  logic signed [2:0] load_shift;
  logic [1:0]        load_index;

  assign load_discard = start ? decision_discard : frame_discard_q;
  assign load_late    = start ? start_late : frame_late_q;
  assign load_shift   = start ? decision_shift : frame_shift_q;
  assign load_index   = start ? 2'd0 : frame_index_q;

  // size of the last output beat after the shift
  logic [4:0]        last_bytes;
  logic signed [5:0] last_size;
  logic              size_short;
  logic              size_long;

  assign last_bytes = hold_bytes == 4'd0 ? 5'd16 : {1'b0, hold_bytes};
  assign last_size  = $signed({1'b0, last_bytes}) + $signed({load_shift, 2'b00});
  assign size_short = last_size <= 0;
  assign size_long  = last_size > 16;

  // what this step emits
  logic owed_emit;
  logic own_emit;

  assign owed_emit = flush || (start && owed == 2'd1);
  assign own_emit  = load && !load_discard && !(start && load_late);
  assign emit      = owed_emit || own_emit;

  logic              plan_late;
  logic signed [2:0] plan_shift;
  logic [1:0]        plan_insert;
  logic [1:0]        plan_index;
  logic [31:0]       plan_tag0;
  logic [31:0]       plan_tag1;
  logic              use_decision;

  assign use_decision = start && !owed_emit;
  assign plan_late    = owed_emit ? frame_late_q : load_late;
  assign plan_shift   = owed_emit ? frame_shift_q : load_shift;
  assign plan_index   = owed_emit ? frame_index_q : load_index;
  assign plan_insert  = use_decision ? decision_insert : frame_insert_q;
  assign plan_tag0    = use_decision ? decision_tag0 : frame_tag0_q;
  assign plan_tag1    = use_decision ? decision_tag1 : frame_tag1_q;
  assign emit_port    = use_decision ? decision_port : frame_port_q;

  // end of frame
  logic own_eop;

  assign own_eop   = hold_eop && (load_late ? size_short : !size_long);
  assign emit_eop  = owed_emit ? owed == 2'd1 : own_eop;
  assign emit_sop  = plan_index == 2'd0;
  assign emit_tag  = plan_index == 2'd0 ? plan_tag0 : plan_tag1;

  always_comb begin
    emit_bytes = 4'd0;
    emit_err   = 1'b0;
    if (emit_eop) begin
      emit_bytes = owed_emit ? owed_bytes : last_size[3:0];
      emit_err   = owed_emit ? owed_err : hold_err;
    end
  end

  // Word w of the output takes window word w + 2 + j for select bit j (0 to 6), or the new tag
  // for bit 7. The frame's first 12 bytes sit at window word 4 (late) or 8 (on time).
  logic [2:0] head_offset;
  logic [2:0] body_offset;

  assign head_offset = plan_late ? 3'd2 : 3'd6;
  assign body_offset = head_offset - 3'(plan_shift);

  always_comb begin
    emit_select = '0;
    for (int w = 0; w < 4; w++) begin
      if (plan_index == 2'd0 && w < 3) begin
        emit_select[8*w + int'(head_offset)] = 1'b1;
      end else if (plan_index == 2'd0 && w == 3 && plan_insert != 2'd0) begin
        emit_select[8*w + 7] = 1'b1;
      end else if (plan_index == 2'd1 && w == 0 && plan_insert == 2'd2) begin
        emit_select[8*w + 7] = 1'b1;
      end else begin
        emit_select[8*w + int'(body_offset)] = 1'b1;
      end
    end
  end

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      frame_discard_q <= 1'b0;
      frame_late_q    <= 1'b0;
      frame_shift_q   <= '0;
      frame_insert_q  <= '0;
      frame_port_q    <= '0;
      frame_index_q   <= '0;
    end else begin
      if (start) begin
        active          <= !hold_eop;
        frame_discard_q <= decision_discard;
        frame_late_q    <= start_late;
        frame_shift_q   <= decision_shift;
        frame_insert_q  <= decision_insert;
        frame_port_q    <= decision_port;
        frame_index_q   <= own_emit ? 2'd1 : 2'd0;
      end else begin
        if (more && hold_eop) begin
          active <= 1'b0;
        end
        if ((own_emit || flush) && frame_index_q != 2'd2) begin
          frame_index_q <= frame_index_q + 2'd1;
        end
      end
    end
  end

  logic tag_clock;

  ete_clock_gate u_tag_gate (
    .clk     (clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    frame_tag0_q <= decision_tag0;
    frame_tag1_q <= decision_tag1;
  end

  // owed beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed       <= '0;
      owed_bytes <= '0;
      owed_err   <= 1'b0;
    end else if (load && hold_eop) begin
      owed_bytes <= last_size[3:0];
      owed_err   <= hold_err;
      if (load_discard) begin
        owed <= 2'd0;
      end else if (!load_late) begin
        owed <= size_long ? 2'd1 : 2'd0;
      end else if (start || !size_short) begin
        owed <= size_long ? 2'd2 : 2'd1;
      end else begin
        owed <= 2'd0;
      end
    end else if (flush) begin
      owed <= owed - 2'd1;
    end else if (start) begin
      owed <= 2'd0;
    end
  end

endmodule
