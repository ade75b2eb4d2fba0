// 512x64 single-port SRAM, sky130: two 512x32 OpenRAM macros on their read-write port
module ete_sram_512x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [7:0]  wbyte,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Second port unused: deselected, clock tied low
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_hi (
    .clk0   (clk),
    .csb0   (~ce),
    .web0   (~we),
    .wmask0 (wbyte[7:4]),
    .addr0  (addr),
    .din0   (wdata[63:32]),
    .dout0  (rdata[63:32]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_lo (
    .clk0   (clk),
    .csb0   (~ce),
    .web0   (~we),
    .wmask0 (wbyte[3:0]),
    .addr0  (addr),
    .din0   (wdata[31:0]),
    .dout0  (rdata[31:0]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
