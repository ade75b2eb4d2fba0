// Latch-based clock gate, sky130 cell with scan enable
module ete_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .GCLK (gclk),
    .SCE  (test_en),
    .GATE (en),
    .CLK  (clk)
  );

endmodule
