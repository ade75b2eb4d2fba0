// Two-flop synchronizer, reset to 0, sky130 cells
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
    sky130_fd_sc_hd__dfrtp_1 u_stage1 (
      .Q       (meta[i]),
      .CLK     (clk),
      .D       (d[i]),
      .RESET_B (rst_n)
    );

    sky130_fd_sc_hd__dfrtp_1 u_stage2 (
      .Q       (q[i]),
      .CLK     (clk),
      .D       (meta[i]),
      .RESET_B (rst_n)
    );
  end

endmodule
