// APB3 slave on apb_clk. ID, STATUS and unmapped addresses are answered here in the second
// access cycle. Every other register is reached through a four-phase request and acknowledge
// handshake with the core, which we start as early as the setup phase once the previous
// acknowledge has fallen. A pending access ends with an error as soon as the synchronized
// core-ready status is low.
module ete_apb_slave (
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error,
  input  logic        core_ready
);

  localparam logic [31:0] ID_VALUE = 32'h4554_4501;

  // Synchronizers from the core, without reset: after an APB reset they show the core's
  // state at once, so an access right after it neither fails nor starts on a stale view.
  logic ack_sync;
  logic core_ready_sync;

  ete_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  ete_sync #(.WIDTH(1)) u_core_ready_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // address decode
  logic [13:0] word;
  logic        top_register;
  logic        counter;
  logic        slice_register;
  logic        core_target;
  logic [31:0] local_rdata;

  assign word           = apb_paddr[15:2];
  assign top_register   = word[13:2] == 12'h001;
  assign counter        = word[13:6] == 8'h10;
  assign slice_register = word[13:8] == 6'b001000;
  assign core_target    = top_register | counter | slice_register;

  always_comb begin
    local_rdata = 32'd0;
    if (word == 14'd0) begin
      local_rdata = ID_VALUE;
    end
    if (word == 14'd1) begin
      local_rdata[0] = core_ready_sync;
    end
  end

  // transfer control
  logic setup_phase;
  logic access_phase;
  logic start;
  logic finish;
  logic abort;
  logic local_done;
  logic respond;

  assign setup_phase  = apb_psel & ~apb_penable;
  assign access_phase = apb_psel & apb_penable & ~apb_pready;
  assign start        = (setup_phase | access_phase) & core_target & ~req & ~ack_sync & core_ready_sync;
  assign finish       = access_phase & req & ack_sync & core_ready_sync;
  assign abort        = access_phase & core_target & ~core_ready_sync;
  assign local_done   = access_phase & ~core_target;
  assign respond      = finish | abort | local_done;

  always_ff @(posedge apb_clk or negedge rst_n) begin
    if (!rst_n) begin
      req         <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (start) begin
        req <= 1'b1;
      end else if (finish | abort) begin
        req <= 1'b0;
      end
      apb_pready  <= respond;
      apb_pslverr <= abort | (finish & rsp_error);
    end
  end

  // read data, its gate open in reset too so that a clock edge clears it
  logic read_load;
  logic read_clk;

  assign read_load = respond | ~rst_n;

  ete_clock_gate u_read_gate (
    .clk     (apb_clk),
    .en      (read_load),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= finish ? rsp_rdata : local_rdata;
    end
  end

  // Held for the core: no reset, so an APB reset in mid-transfer cannot change what the core reads
  logic hold_clk;

  ete_clock_gate u_hold_gate (
    .clk     (apb_clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    req_write <= apb_pwrite;
    req_addr  <= word;
    req_wdata <= apb_pwdata;
  end

endmodule
