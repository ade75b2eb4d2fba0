// Spine registers between the top and the four slices: one stage each way for membership,
// events and the shared configuration bus, and a reset pipeline for every slice. Each stage
// sits at the west end of the spine and drives or receives up to 4.5 mm of wire in its cycle.
module ete_spine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              scan_mode,
  input  logic              core_rst_sync_n,

  // slice side
  output logic [3:0]        slice_rst_n,
  input  logic [3:0]        mbr_req_valid,
  input  logic [3:0][11:0]  mbr_req_vid,
  input  logic [3:0][2:0]   mbr_req_port,
  output logic [3:0]        mbr_rsp_valid,
  output logic [3:0]        mbr_rsp_member,
  output logic [3:0]        mbr_rsp_untagged,
  input  logic [3:0]        evt_valid,
  input  logic [3:0][2:0]   evt_port,
  input  logic [3:0]        evt_discard,
  input  logic [3:0]        evt_edit,
  output logic [3:0]        cfg_sel,
  output logic              cfg_write,
  output logic [10:0]       cfg_addr,
  output logic [63:0]       cfg_wdata,
  input  logic [3:0]        cfg_ack,
  input  logic [3:0][63:0]  cfg_rdata,

  // top side
  output logic [3:0]        lookup_valid,
  output logic [3:0][11:0]  lookup_vid,
  output logic [3:0][2:0]   lookup_port,
  input  logic [3:0]        result_valid,
  input  logic [3:0]        result_member,
  input  logic [3:0]        result_untagged,
  output logic [3:0]        event_valid,
  output logic [3:0][2:0]   event_port,
  output logic [3:0]        event_discard,
  output logic [3:0]        event_edit,
  input  logic              cfg_issue,
  input  logic [1:0]        cfg_issue_slice,
  input  logic              cfg_issue_write,
  input  logic [10:0]       cfg_issue_addr,
  input  logic [63:0]       cfg_issue_wdata,
  output logic              cfg_return,
  output logic [63:0]       cfg_return_data
);

  // reset pipelines, one per slice
  for (genvar s = 0; s < 4; s++) begin : g_reset
    ete_reset_pipe u_reset_pipe (
      .clk       (clk),
      .rst_in_n  (core_rst_sync_n),
      .scan_mode (scan_mode),
      .rst_out_n (slice_rst_n[s])
    );
  end

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid  <= 4'd0;
      mbr_rsp_valid <= 4'd0;
      event_valid   <= 4'd0;
      cfg_sel       <= 4'd0;
      cfg_return    <= 1'b0;
    end else begin
      lookup_valid  <= mbr_req_valid;
      mbr_rsp_valid <= result_valid;
      event_valid   <= evt_valid;
      cfg_sel       <= {4{cfg_issue}} & (4'd1 << cfg_issue_slice);
      cfg_return    <= |cfg_ack;
    end
  end

  // membership and event data
  always_ff @(posedge clk) begin
    lookup_vid       <= mbr_req_vid;
    lookup_port      <= mbr_req_port;
    mbr_rsp_member   <= result_member;
    mbr_rsp_untagged <= result_untagged;
    event_port       <= evt_port;
    event_discard    <= evt_discard;
    event_edit       <= evt_edit;
  end

  // configuration request, held until the next one
  logic request_clk;

  ete_clock_gate u_request_gate (
    .clk     (clk),
    .en      (cfg_issue),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    cfg_write <= cfg_issue_write;
    cfg_addr  <= cfg_issue_addr;
    cfg_wdata <= cfg_issue_wdata;
  end

  // configuration read data, combined by OR from east to west
  logic [63:0] combined;
  logic        return_clk;

  assign combined = cfg_rdata[0] | cfg_rdata[1] | cfg_rdata[2] | cfg_rdata[3];

  ete_clock_gate u_return_gate (
    .clk     (clk),
    .en      (|cfg_ack),
    .test_en (scan_en),
    .gclk    (return_clk)
  );

  always_ff @(posedge return_clk) begin
    cfg_return_data <= combined;
  end

endmodule
