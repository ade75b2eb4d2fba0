// Floorplan check case: a macro turned the wrong way, a pin on the wrong edge, a broken chain, a plain register
module bad (input clk, input scan_en, input [0:0] scan_in, output [0:0] scan_out, input d, output q);
  wire q1, q2;
  sg13g2_sdfrbpq_1 u_first (.CLK(clk), .D(d), .RESET_B(1'b1), .SCD(scan_in[0]), .SCE(scan_en), .Q(q1));
  sg13g2_sdfrbpq_1 u_second (.CLK(clk), .D(q1), .RESET_B(1'b1), .SCD(1'b0), .SCE(scan_en), .Q(q2));
  sg13g2_dfrbpq_1 u_plain (.CLK(clk), .D(q2), .RESET_B(1'b1), .Q(q));
  assign scan_out[0] = q2;
  RM_IHPSG13_1P_512x64_c2_bm_bist u_bank (.A_CLK(clk), .A_MEN(1'b0), .A_WEN(1'b0), .A_REN(1'b0), .A_ADDR(9'd0),
    .A_DIN(64'd0), .A_DLY(1'b1), .A_BM(64'd0), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(9'd0), .A_BIST_DIN(64'd0), .A_BIST_BM(64'd0));
endmodule
