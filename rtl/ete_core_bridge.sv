// Core half of the register handshake. A request is taken only when the core is ready and
// the request line has been seen low since the last one (or since reset); address and data
// are latched in that cycle. The acknowledge rises with the result and falls when the request
// does. A request that falls before its result, because the APB side was reset, gets no
// acknowledge, so a waiting APB side never takes it for its own.
module ete_core_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,

  input  logic        req,
  input  logic        req_write,
  input  logic [13:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,

  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [13:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  logic req_sync;

  ete_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // handshake state
  logic armed;
  logic busy;
  logic take;

  assign take = req_sync & armed & ~busy & core_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed     <= 1'b0;
      busy      <= 1'b0;
      ack       <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= take;
      if (!req_sync) begin
        armed <= 1'b1;
      end else if (take) begin
        armed <= 1'b0;
      end
      if (take) begin
        busy <= 1'b1;
      end else if (rsp_valid) begin
        busy <= 1'b0;
      end
      if (!req_sync) begin
        ack <= 1'b0;
      end else if (rsp_valid & ~armed) begin
        ack <= 1'b1;
      end
    end
  end

  // command latch
  logic cmd_clk;

  ete_clock_gate u_cmd_gate (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_write <= req_write;
    cmd_addr  <= req_addr;
    cmd_wdata <= req_wdata;
  end

  // result for the APB side
  logic result_clk;

  ete_clock_gate u_result_gate (
    .clk     (clk),
    .en      (rsp_valid),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    ack_rdata <= rsp_rdata;
    ack_error <= rsp_error;
  end

endmodule
