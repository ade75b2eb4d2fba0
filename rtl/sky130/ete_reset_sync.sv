// Reset synchronizer: asserts at once, releases on the second clock edge
module ete_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta;

  sky130_fd_sc_hd__dfrtp_1 u_stage1 (
    .Q       (meta),
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (rst_in_n)
  );

  sky130_fd_sc_hd__dfrtp_1 u_stage2 (
    .Q       (rst_out_n),
    .CLK     (clk),
    .D       (meta),
    .RESET_B (rst_in_n)
  );

endmodule
