// Bank arbiter and crossbar of the membership tables. Banks 2s and 2s+1 serve slice s, split
// by VID bit 11, and hold four VLANs a word. A lookup always takes its bank; the table engine
// gets a bank in a cycle without a lookup to it. Every bank input is registered here, and so
// is every read word, at the macro pins. After reset all banks are swept with zeros, and the
// core is ready once the last word is written.
module ete_bank_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  output logic             core_ready,

  input  logic [3:0]       lookup_valid,
  input  logic [3:0][11:0] lookup_vid,
  input  logic [3:0][2:0]  lookup_port,
  output logic [3:0]       result_valid,
  output logic [3:0]       result_member,
  output logic [3:0]       result_untagged,

  input  logic [3:0]       engine_request,
  input  logic             engine_write,
  input  logic [11:0]      engine_vid,
  input  logic [3:0][15:0] engine_wdata,
  output logic [3:0]       engine_grant,
  output logic [3:0][15:0] engine_lane,

  output logic [7:0]       bank_ce,
  output logic [7:0]       bank_we,
  output logic [7:0][8:0]  bank_addr,
  output logic [7:0][7:0]  bank_wbyte,
  output logic [7:0][63:0] bank_wdata,
  input  logic [7:0][63:0] bank_rdata
);

  // sweep after reset
  logic       clearing;
  logic [8:0] clear_addr;

  assign clearing = ~core_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr <= 9'd0;
      core_ready <= 1'b0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 9'd1;
      core_ready <= clear_addr == 9'd511;
    end
  end

  // engine grant: its bank has no lookup in this cycle
  logic [7:0] wbyte_lane;

  assign wbyte_lane = 8'b0000_0011 << {engine_vid[1:0], 1'b0};

  for (genvar s = 0; s < 4; s++) begin : g_grant
    assign engine_grant[s] = engine_request[s] & ~(lookup_valid[s] & (lookup_vid[s][11] == engine_vid[11]));
  end

  // bank inputs
  logic [7:0][63:0] read_word;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    localparam int SLICE = b / 2;
    localparam logic HALF = 1'(b % 2);

    logic        lookup_hit;
    logic        engine_hit;
    logic [8:0]  addr;
    logic [7:0]  wbyte;
    logic        access;
    logic        input_clk;
    logic [15:0] lane_data;
    logic        read_valid;
    logic        read_clk;
    logic [63:0] read_data;

    assign lookup_hit = lookup_valid[SLICE] & (lookup_vid[SLICE][11] == HALF);
    assign engine_hit = engine_grant[SLICE] & (engine_vid[11] == HALF);
    assign access     = clearing | lookup_hit | engine_hit;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_ce[b] <= access;
        bank_we[b] <= clearing | (engine_hit & engine_write);
      end
    end

    ete_clock_gate u_input_gate (
      .clk     (clk),
      .en      (access),
      .test_en (scan_en),
      .gclk    (input_clk)
    );

    always_ff @(posedge input_clk) begin
      if (clearing) begin
        addr <= clear_addr;
      end else if (lookup_hit) begin
        addr <= lookup_vid[SLICE][10:2];
      end else begin
        addr <= engine_vid[10:2];
      end
      wbyte     <= clearing ? 8'hff : wbyte_lane;
      lane_data <= clearing ? 16'd0 : engine_wdata[SLICE];
    end

    assign bank_addr[b]  = addr;
    assign bank_wbyte[b] = wbyte;

    // every lane carries the same data, the byte mask picks one
    assign bank_wdata[b] = {4{lane_data}};

    // read word, registered at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_valid <= 1'b0;
      end else begin
        read_valid <= bank_ce[b] & ~bank_we[b];
      end
    end

    ete_clock_gate u_read_gate (
      .clk     (clk),
      .en      (read_valid),
      .test_en (scan_en),
      .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data <= bank_rdata[b];
    end

    assign read_word[b] = read_data;
  end

  // lookup pipeline: address, macro read, read register, then pick the port's two bits
  logic [3:0]      stage_valid [3];
  logic [3:0]      stage_half [3];
  logic [3:0][1:0] stage_lane [3];
  logic [3:0][2:0] stage_port [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0] <= 4'd0;
      stage_valid[1] <= 4'd0;
      stage_valid[2] <= 4'd0;
      result_valid   <= 4'd0;
    end else begin
      stage_valid[0] <= lookup_valid;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
      result_valid   <= stage_valid[2];
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_select
    logic [63:0] word;
    logic [15:0] lane;

    always_ff @(posedge clk) begin
      stage_half[0][s] <= lookup_vid[s][11];
      stage_lane[0][s] <= lookup_vid[s][1:0];
      stage_port[0][s] <= lookup_port[s];
      stage_half[1][s] <= stage_half[0][s];
      stage_lane[1][s] <= stage_lane[0][s];
      stage_port[1][s] <= stage_port[0][s];
      stage_half[2][s] <= stage_half[1][s];
      stage_lane[2][s] <= stage_lane[1][s];
      stage_port[2][s] <= stage_port[1][s];
    end

    assign word = stage_half[2][s] ? read_word[2*s + 1] : read_word[2*s];
    assign lane = word[16*stage_lane[2][s] +: 16];

    always_ff @(posedge clk) begin
      result_member[s]   <= lane[{1'b0, stage_port[2][s]}];
      result_untagged[s] <= lane[{1'b1, stage_port[2][s]}];
    end

    // the engine's lane, read three cycles after its grant
    logic [63:0] engine_word;

    assign engine_word    = engine_vid[11] ? read_word[2*s + 1] : read_word[2*s];
    assign engine_lane[s] = engine_word[16*engine_vid[1:0] +: 16];
  end

endmodule
