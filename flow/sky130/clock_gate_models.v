// Clock-gate cells of both kits for netlist simulation, which their Liberty functions do not cover

module sky130_fd_sc_hd__sdlclkp_1 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  reg enable;

  always @(*) begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  SCE,
  input  CLK
);

  reg enable;

  always @(*) begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
