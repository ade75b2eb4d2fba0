// Rewriter datapath. The window holds the last three loaded beats, the oldest as its last 8
// bytes, and each output word takes one window word or the new tag, so the body moves by -8 to
// +8 bytes in 4-byte steps through a single level of selection.
module ete_rewriter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,

  input  logic         step,
  input  logic         emit,
  input  logic [31:0]  emit_select,
  input  logic [31:0]  emit_tag,
  input  logic         emit_sop,
  input  logic         emit_eop,
  input  logic [3:0]   emit_bytes,
  input  logic         emit_err,
  input  logic [4:0]   emit_port,
  input  logic [127:0] hold_data,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [3:0]   out_bytes,
  output logic [4:0]   out_port,
  output logic         out_err
);

  // window and plan, loaded by each step
  logic         step_clock;
  logic [127:0] current;
  logic [127:0] previous;
  logic [63:0]  early;
  logic [31:0]  plan_select;
  logic [31:0]  plan_tag;
  logic         plan_sop;
  logic         plan_eop;
  logic [3:0]   plan_bytes;
  logic         plan_err;
  logic [4:0]   plan_port;
  logic         plan_valid;

  ete_clock_gate u_step_gate (
    .clk     (clk),
    .en      (step),
    .test_en (scan_en),
    .gclk    (step_clock)
  );

  always_ff @(posedge step_clock) begin
    current     <= hold_data;
    previous    <= current;
    early       <= previous[63:0];
    plan_select <= emit_select;
    plan_tag    <= emit_tag;
    plan_sop    <= emit_sop;
    plan_eop    <= emit_eop;
    plan_bytes  <= emit_bytes;
    plan_err    <= emit_err;
    plan_port   <= emit_port;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
    end else if (advance) begin
      plan_valid <= step && emit;
    end
  end

  // window words 2 to 11, most significant word first in each beat
  logic [11:2][31:0] window;

  assign window[2]  = early[63:32];
  assign window[3]  = early[31:0];
  assign window[4]  = previous[127:96];
  assign window[5]  = previous[95:64];
  assign window[6]  = previous[63:32];
  assign window[7]  = previous[31:0];
  assign window[8]  = current[127:96];
  assign window[9]  = current[95:64];
  assign window[10] = current[63:32];
  assign window[11] = current[31:0];

  // word selection
  logic [3:0][31:0] word;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      word[w] = '0;
      for (int j = 0; j < 7; j++) begin
        word[w] = word[w] | ({32{plan_select[8*w + j]}} & window[w + 2 + j]);
      end
    end
    word[0] = word[0] | ({32{plan_select[7]}} & plan_tag);
    word[3] = word[3] | ({32{plan_select[31]}} & plan_tag);
  end

  // output stage
  logic out_clock;

  ete_clock_gate u_out_gate (
    .clk     (clk),
    .en      (advance && plan_valid),
    .test_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data  <= {word[0], word[1], word[2], word[3]};
    out_sop   <= plan_sop;
    out_eop   <= plan_eop;
    out_bytes <= plan_bytes;
    out_port  <= plan_port;
    out_err   <= plan_err;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= plan_valid;
    end
  end

endmodule
