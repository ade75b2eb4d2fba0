// Two-stage pipeline for the synchronized core reset: asserts at once, releases two edges later
module ete_reset_pipe (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic rst_n;
  logic stage1;

  assign rst_n = rst_in_n | scan_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1    <= 1'b0;
      rst_out_n <= 1'b0;
    end else begin
      stage1    <= 1'b1;
      rst_out_n <= stage1;
    end
  end

endmodule
