// Behavioral model of the sky130 512x32 OpenRAM macro, read-write port only, for Verilator
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  reg [31:0] memory [0:511];
  reg        select;
  reg        write;
  reg [3:0]  mask;
  reg [8:0]  address;
  reg [31:0] data;
  reg [31:0] read_data;

  // Inputs registered on the rising edge
  always @(posedge clk0) begin
    select <= !csb0;
    write <= !web0;
    mask <= wmask0;
    address <= addr0;
    data <= din0;
  end

  // Access on the falling edge
  // The kit's model drives X on dout0 between reads. Here dout0 holds the last read, as the IHP macro does, and
  // the wrapper samples it only in the cycle after a read.
  always @(negedge clk0) begin
    if (select && write) begin
      if (mask[0]) memory[address][7:0] <= data[7:0];
      if (mask[1]) memory[address][15:8] <= data[15:8];
      if (mask[2]) memory[address][23:16] <= data[23:16];
      if (mask[3]) memory[address][31:24] <= data[31:24];
    end
    if (select && !write) begin
      read_data <= memory[address];
    end
  end

  assign dout0 = read_data;
  assign dout1 = 32'd0;

endmodule
