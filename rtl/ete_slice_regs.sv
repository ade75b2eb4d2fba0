// Slice registers and the configuration bus, which also carries translation table accesses
module ete_slice_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              cfg_sel,
  input  logic              cfg_write,
  input  logic [10:0]       cfg_addr,
  input  logic [63:0]       cfg_wdata,
  output logic              cfg_ack,
  output logic [63:0]       cfg_rdata,

  output logic              table_request,
  output logic              table_write,
  output logic              table_way,
  output logic [8:0]        table_index,
  input  logic              table_done,
  input  logic [63:0]       table_rdata,

  output logic [15:0]       s_tpid,
  output logic [15:0]       c_tpid,
  output logic [15:0]       x_tpid,
  output logic [7:0][11:0]  pvid,
  output logic [7:0][63:0]  remap
);

  // request, with address and data held on the bus until the acknowledge
  logic        request;
  logic        write;
  logic [10:0] address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      write   <= 1'b0;
      address <= '0;
    end else begin
      request <= cfg_sel;
      if (cfg_sel) begin
        write   <= cfg_write;
        address <= cfg_addr;
      end
    end
  end

  logic register_access;

  assign register_access = request && !address[10];
  assign table_request   = request && address[10];
  assign table_write     = write;
  assign table_way       = address[9];
  assign table_index     = address[8:0];

  // registers: TPID, XTPID, eight PVIDs, sixteen remap words
  localparam int COUNT = 26;

  logic [COUNT-1:0][31:0] value;
  logic [COUNT-1:0]       selected;

  function automatic logic [31:0] reset_value(input int r);
    if (r == 0) begin
      return 32'h88A8_8100;
    end else if (r == 1) begin
      return 32'h0000_9100;
    end else if (r < 10) begin
      return 32'h0000_0001;
    end else if (r % 2 == 0) begin
      return 32'h7654_3210;
    end else begin
      return 32'hFEDC_BA98;
    end
  endfunction

  function automatic logic [31:0] used_bits(input int r);
    if (r == 1) begin
      return 32'h0000_FFFF;
    end else if (r >= 2 && r < 10) begin
      return 32'h0000_0FFF;
    end else begin
      return 32'hFFFF_FFFF;
    end
  endfunction

  // address decode (0x00, 0x01, 0x08 to 0x0F, 0x10 to 0x1F)
  always_comb begin
    selected    = '0;
    selected[0] = address[5:0] == 6'h00;
    selected[1] = address[5:0] == 6'h01;
    for (int i = 0; i < 8; i++) begin
      selected[2 + i] = address[5:0] == 6'(8 + i);
    end
    for (int i = 0; i < 16; i++) begin
      selected[10 + i] = address[5:0] == 6'(16 + i);
    end
  end

  for (genvar r = 0; r < COUNT; r++) begin : g_register
    logic        register_clock;
    logic [31:0] register_q;

    // The gate stays open in reset, so that a reset without an edge, as at power-on, still loads the reset value
    ete_clock_gate u_gate (
      .clk     (clk),
      .en      ((register_access && write && selected[r]) || !rst_n),
      .test_en (scan_en),
      .gclk    (register_clock)
    );

    always_ff @(posedge register_clock or negedge rst_n) begin
      if (!rst_n) begin
        register_q <= reset_value(r);
      end else begin
        register_q <= cfg_wdata[31:0] & used_bits(r);
      end
    end

    assign value[r] = register_q;
  end

  assign s_tpid = value[0][31:16];
  assign c_tpid = value[0][15:0];
  assign x_tpid = value[1][15:0];

  for (genvar i = 0; i < 8; i++) begin : g_port
    assign pvid[i]  = value[2 + i][11:0];
    assign remap[i] = {value[11 + 2*i], value[10 + 2*i]};
  end

  // read data and acknowledge
  logic [31:0] register_rdata;
  logic        ack_next;
  logic [63:0] rdata_next;
  logic        rdata_clock;

  always_comb begin
    register_rdata = '0;
    for (int r = 0; r < COUNT; r++) begin
      register_rdata = register_rdata | ({32{selected[r]}} & value[r]);
    end
  end

  assign ack_next = register_access || table_done;

  always_comb begin
    rdata_next = '0;
    if (ack_next && !write) begin
      rdata_next = register_access ? {32'd0, register_rdata} : table_rdata;
    end
  end

  ete_clock_gate u_rdata_gate (
    .clk     (clk),
    .en      (ack_next || cfg_ack),
    .test_en (scan_en),
    .gclk    (rdata_clock)
  );

  always_ff @(posedge rdata_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= rdata_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= ack_next;
    end
  end

endmodule
