// Two-flop synchronizer, reset to 0, IHP cells
module ete_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_dfrbpq_1 u_stage1 (
      .Q       (meta[i]),
      .CLK     (clk),
      .D       (d[i]),
      .RESET_B (rst_n)
    );

    sg13g2_dfrbpq_1 u_stage2 (
      .Q       (q[i]),
      .CLK     (clk),
      .D       (meta[i]),
      .RESET_B (rst_n)
    );
  end

endmodule
