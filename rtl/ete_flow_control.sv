// Input register and bm_ready. We model the cycle in which the rewriter will be free for a new
// frame, from its loads, the wait for each frame's decision and its stalls, and add one flush
// step for every frame whose translation may still give an extra output beat. A first beat is
// taken only when the new frame can then leave within the latency bound, counting the beats
// held in the output FIFO too.
module ete_flow_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ports_open,

  input  logic         bm_valid,
  output logic         bm_ready,
  input  logic [127:0] bm_data,
  input  logic         bm_sop,
  input  logic         bm_eop,
  input  logic [3:0]   bm_bytes,
  input  logic [4:0]   bm_port,
  input  logic         bm_err,

  output logic         in_valid,
  output logic         in_sop,
  output logic         in_second,
  output logic         in_eop,
  output logic [3:0]   in_bytes,
  output logic [4:0]   in_port,
  output logic         in_err,
  output logic [127:0] in_data,

  input  logic [4:0]   hold_count,
  input  logic         lookup_done,
  input  logic         lookup_push,
  input  logic         lookup_double,
  input  logic         server_blocked,
  input  logic         frame_done,
  input  logic         flush_owed,
  input  logic         mac_ready,
  input  logic [2:0]   stored,
  input  logic         shrink_if_ready,
  input  logic         grow_if_stall,
  input  logic [1:0]   requests
);

  // Backlog limit for a new frame in cycles. The rewriter may start it one cycle late and the
  // FIFO may hold it one more, which gives the 14-cycle bound for a frame aligned late.
  localparam int LIMIT = 11;

  // input register
  logic transfer;
  logic synced;
  logic take;
  logic in_frame;
  logic expect_second;
  logic in_clock;

  assign transfer = bm_valid && bm_ready;
  assign take     = transfer && (synced || bm_sop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced        <= 1'b0;
      in_frame      <= 1'b0;
      expect_second <= 1'b0;
      in_valid      <= 1'b0;
      in_sop        <= 1'b0;
      in_second     <= 1'b0;
      in_eop        <= 1'b0;
    end else begin
      in_valid  <= take;
      in_sop    <= take && bm_sop;
      in_second <= take && !bm_sop && expect_second;
      in_eop    <= take && bm_eop;
      if (take) begin
        synced        <= 1'b1;
        in_frame      <= !bm_eop;
        expect_second <= bm_sop && !bm_eop;
      end
    end
  end

  ete_clock_gate u_in_gate (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_data  <= bm_data;
    in_bytes <= bm_bytes;
    in_port  <= bm_port;
    in_err   <= bm_err;
  end

  // frames from first beat to the rewriter's last load, with a flag for a possible extra beat
  logic [1:0] receive_id;
  logic [1:0] lookup_id;
  logic [1:0] server_id;
  logic [1:0] latest_id;
  logic [2:0] frames;
  logic [3:0] possible;
  logic       latest_eop;
  logic [3:0] latest_bytes;
  logic       limit_known;
  logic       limit_double;

  assign latest_id = receive_id - 2'd1;

  function automatic logic fits(input logic [3:0] bytes, input logic double);
    return bytes != 4'd0 && bytes <= (double ? 4'd8 : 4'd12);
  endfunction

  logic in_last;
  logic eop_now;
  logic [3:0] eop_bytes;
  logic lookup_clear;
  logic eop_clear;

  assign in_last      = in_valid && in_eop && !in_sop;
  assign eop_now      = latest_eop || in_last;
  assign eop_bytes    = in_last ? in_bytes : latest_bytes;
  assign lookup_clear = lookup_done && (!lookup_push || (eop_now && fits(eop_bytes, lookup_double)));
  assign eop_clear    = in_last && limit_known && fits(in_bytes, limit_double);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_id   <= '0;
      lookup_id    <= '0;
      server_id    <= '0;
      frames       <= '0;
      possible     <= '0;
      latest_eop   <= 1'b0;
      latest_bytes <= '0;
      limit_known  <= 1'b0;
      limit_double <= 1'b0;
    end else begin
      // A lookup result that comes with the next frame's first beat belongs to the frame
      // before it, so the new frame's limit starts unknown.
      if (lookup_done) begin
        lookup_id    <= lookup_id + 2'd1;
        limit_known  <= 1'b1;
        limit_double <= lookup_double;
      end
      if (in_valid && in_sop) begin
        receive_id   <= receive_id + 2'd1;
        latest_eop   <= in_eop;
        latest_bytes <= in_bytes;
        limit_known  <= 1'b0;
      end else if (in_last) begin
        latest_eop   <= 1'b1;
        latest_bytes <= in_bytes;
      end
      if (frame_done) begin
        server_id <= server_id + 2'd1;
      end
      frames <= frames + 3'(in_valid && in_sop) - 3'(frame_done);

      for (int i = 0; i < 4; i++) begin
        if (in_valid && in_sop && receive_id == 2'(i)) begin
          possible[i] <= 1'b1;
        end else if ((lookup_clear && lookup_id == 2'(i))
                  || (eop_clear && latest_id == 2'(i))
                  || (frame_done && server_id == 2'(i))) begin
          possible[i] <= 1'b0;
        end
      end
    end
  end

  // Rewriter free time relative to now, never below 6. It counts loads, blocked cycles and the
  // decision wait of a first beat, which is loaded 9 cycles after its input at the earliest.
  // Both values of the blocked flag are worked out ahead, since it settles late in the cycle.
  logic [4:0] free;
  logic [4:0] free_idle;
  logic [4:0] free_blocked;
  logic [4:0] floor_value;

  assign floor_value = !in_valid ? 5'd6 : in_sop ? 5'd7 : 5'd5;

  function automatic logic [4:0] advance_free(input logic [4:0] base, input logic [4:0] low, input logic beat);
    return (base > low ? base : low) + 5'(beat);
  endfunction

  assign free_idle    = advance_free(free - 5'd1, floor_value, in_valid);
  assign free_blocked = advance_free(free, floor_value, in_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free <= 5'd6;
    end else begin
      free <= server_blocked ? free_blocked : free_idle;
    end
  end

  // Backlog seen by a first beat in the next cycle, from registers only. The terms that
  // settle late (blocked, the FIFO's change with mac_ready, the beat at the pins) pick one of
  // the precomputed comparisons.
  logic [6:0] backlog;
  logic [4:0] fits_within;

  assign backlog = 7'(free) + 7'(possible[0]) + 7'(possible[1]) + 7'(possible[2]) + 7'(possible[3])
                 + 7'(flush_owed) + 7'(stored) + 7'(in_valid);

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      fits_within[k] = backlog <= 7'(LIMIT + 1 - k);
    end
  end

  // the late terms' sum plus one indexes fits_within
  logic [2:0] late_idle;
  logic [2:0] late_beat;
  logic       eop_cancel;
  logic       fit_now;
  logic       fit_beat;

  assign late_idle = 3'(server_blocked) + (mac_ready ? 3'(!shrink_if_ready) : 3'(1 + grow_if_stall));
  assign late_beat = late_idle + 3'd1;
  assign fit_now   = fits_within[late_idle];
  assign fit_beat  = eop_cancel ? fit_now : fits_within[late_beat];

  // One lookup in four cycles, four frames in flight and three membership requests outstanding.
  // A first beat sends its request two cycles after the transfer, and the two first beats before
  // it are already excluded, so the count seen here is complete.
  logic sop_previous;
  logic open_slot;
  logic space;
  logic first_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sop_previous <= 1'b0;
    end else begin
      sop_previous <= in_valid && in_sop;
    end
  end

  assign open_slot  = !(in_valid && in_sop) && !sop_previous && frames != 3'd4 && requests != 2'd3;
  assign space      = hold_count + 5'(in_valid) <= 5'd14;
  assign eop_cancel = limit_known && possible[latest_id] && fits(bm_bytes, limit_double);
  assign first_ok   = open_slot && space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bm_ready <= 1'b0;
    end else if (!ports_open) begin
      bm_ready <= 1'b0;
    end else if (!synced && !(transfer && bm_sop)) begin
      bm_ready <= 1'b1;
    end else if (transfer) begin
      bm_ready <= bm_eop ? (first_ok && !bm_sop && fit_beat) : space;
    end else begin
      bm_ready <= in_frame ? space : (first_ok && fit_now);
    end
  end

endmodule
