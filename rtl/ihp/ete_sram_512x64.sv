// 512x64 single-port SRAM, IHP macro
module ete_sram_512x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [7:0]  wbyte,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] bit_mask;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bit_mask[8*b +: 8] = {8{wbyte[b]}};
    end
  end

  // A_DLY high and BIST inputs low, as the datasheet asks
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (ce),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
