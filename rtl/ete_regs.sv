// Core-domain register block: decodes each command from the handshake, holds the table access
// registers and busy flag, starts the table engine, and forwards slice register accesses over
// the configuration bus, which it shares with the engine's translation accesses. Table
// registers answer in the command cycle, counters two cycles later, slices on their acknowledge.
module ete_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [13:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,

  output logic        count_read,
  output logic [5:0]  count_index,
  input  logic        count_valid,
  input  logic [31:0] count_value,

  output logic        engine_start,
  output logic        engine_write,
  output logic        engine_membership,
  output logic [11:0] table_addr,
  output logic [63:0] table_data,
  input  logic        engine_done,
  input  logic [7:0]  engine_load,
  input  logic [63:0] engine_result,
  input  logic        engine_cfg_request,
  output logic        engine_cfg_grant,
  output logic        engine_cfg_done,

  output logic        cfg_issue,
  output logic [1:0]  cfg_issue_slice,
  output logic        cfg_issue_write,
  output logic [10:0] cfg_issue_addr,
  output logic [63:0] cfg_issue_wdata,
  input  logic        cfg_return,
  input  logic [31:0] cfg_return_data
);

  // command decode
  logic       is_counter;
  logic       is_slice;
  logic       is_table;
  logic [1:0] table_index;
  logic       table_access;
  logic       table_write;
  logic       table_error;

  assign is_counter   = cmd_addr[13:6] == 8'h10;
  assign is_slice     = cmd_addr[13:8] == 6'b001000;
  assign is_table     = ~is_counter & ~is_slice;
  assign table_index  = cmd_addr[1:0];
  assign table_access = cmd_valid & is_table;

  logic busy;

  assign table_write = table_access & cmd_write & ~busy;
  assign table_error = table_access & cmd_write & busy;

  // The gates of these banks also open during reset, so that a clock edge clears them as well.
  // A simulation that starts with the reset already low has no reset edge to do it.

  // TBL_ADDR
  logic addr_load;
  logic addr_clk;

  assign addr_load = (table_write & (table_index == 2'd0)) | ~rst_n;

  ete_clock_gate u_addr_gate (
    .clk     (clk),
    .en      (addr_load),
    .test_en (scan_en),
    .gclk    (addr_clk)
  );

  always_ff @(posedge addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_addr <= 12'd0;
    end else begin
      table_addr <= cmd_wdata[11:0];
    end
  end

  // TBL_DATA_LO and TBL_DATA_HI, a byte lane each because a membership read fills them per slice
  for (genvar b = 0; b < 8; b++) begin : g_data_byte
    logic       byte_write;
    logic       byte_load;
    logic       byte_clk;
    logic [7:0] value;

    assign byte_write = table_write & (table_index == ((b < 4) ? 2'd1 : 2'd2));
    assign byte_load  = byte_write | engine_load[b] | ~rst_n;

    ete_clock_gate u_byte_gate (
      .clk     (clk),
      .en      (byte_load),
      .test_en (scan_en),
      .gclk    (byte_clk)
    );

    always_ff @(posedge byte_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 8'd0;
      end else begin
        value <= engine_load[b] ? engine_result[8*b +: 8] : cmd_wdata[8*(b%4) +: 8];
      end
    end

    assign table_data[8*b +: 8] = value;
  end

  // TBL_CMD
  logic       command_write;
  logic       command_load;
  logic       command_clk;
  logic [1:0] command_op;
  logic       command_table;

  assign command_write = table_write & (table_index == 2'd3);
  assign command_load  = command_write | ~rst_n;

  ete_clock_gate u_command_gate (
    .clk     (clk),
    .en      (command_load),
    .test_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_op    <= 2'd0;
      command_table <= 1'b0;
    end else begin
      command_op    <= cmd_wdata[1:0];
      command_table <= cmd_wdata[8];
    end
  end

  // busy and engine start
  assign engine_start      = command_write & ((cmd_wdata[1:0] == 2'd1) | (cmd_wdata[1:0] == 2'd2));
  assign engine_write      = cmd_wdata[1:0] == 2'd1;
  assign engine_membership = cmd_wdata[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (engine_start) begin
      busy <= 1'b1;
    end else if (engine_done) begin
      busy <= 1'b0;
    end
  end

  // table register read
  logic [31:0] table_rdata;

  always_comb begin
    case (table_index)
      2'd0:    table_rdata = {20'd0, table_addr};
      2'd1:    table_rdata = table_data[31:0];
      2'd2:    table_rdata = table_data[63:32];
      default: table_rdata = {busy, 22'd0, command_table, 6'd0, command_op};
    endcase
  end

  // counters
  assign count_read  = cmd_valid & is_counter;
  assign count_index = cmd_addr[5:0];

  // configuration bus: one request in flight, slice registers ahead of the engine
  logic slice_request;
  logic slice_waiting;
  logic cfg_busy;
  logic cfg_engine;
  logic issue_slice;
  logic issue_engine;

  assign slice_request = (cmd_valid & is_slice) | slice_waiting;
  assign issue_slice   = slice_request & ~cfg_busy;
  assign issue_engine  = engine_cfg_request & ~cfg_busy & ~slice_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_waiting <= 1'b0;
      cfg_busy      <= 1'b0;
      cfg_engine    <= 1'b0;
    end else begin
      slice_waiting <= slice_request & cfg_busy;
      if (cfg_issue) begin
        cfg_busy   <= 1'b1;
        cfg_engine <= issue_engine;
      end else if (cfg_return) begin
        cfg_busy <= 1'b0;
      end
    end
  end

  assign cfg_issue        = issue_slice | issue_engine;
  assign cfg_issue_slice  = issue_slice ? cmd_addr[7:6] : table_addr[11:10];
  assign cfg_issue_write  = issue_slice ? cmd_write : (command_op == 2'd1);
  assign cfg_issue_addr   = issue_slice ? {5'd0, cmd_addr[5:0]} : {1'b1, table_addr[9:0]};
  assign cfg_issue_wdata  = issue_slice ? {32'd0, cmd_wdata} : table_data;
  assign engine_cfg_grant = issue_engine;
  assign engine_cfg_done  = cfg_return & cfg_engine;

  // response
  logic slice_done;

  assign slice_done = cfg_return & ~cfg_engine;
  assign rsp_valid  = table_access | count_valid | slice_done;
  assign rsp_error  = table_error;

  always_comb begin
    rsp_rdata = cfg_return_data;
    if (count_valid) begin
      rsp_rdata = count_value;
    end
    if (table_access) begin
      rsp_rdata = table_rdata;
    end
  end

  logic [2:0] responses;

  assign responses = {table_access, count_valid, slice_done};

endmodule
