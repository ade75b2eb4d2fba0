// Balkhash-ETE top level: four slices under the shared top, which holds the APB slave and
// its clock-domain crossing, the register block, the table engine, the eight membership banks
// with their arbiter, the per-port counters, the reset synchronizers and the spine.
module ete_top (
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out,

  // frames of slice 0
  input  logic         bm0_valid,
  output logic         bm0_ready,
  input  logic [127:0] bm0_data,
  input  logic         bm0_sop,
  input  logic         bm0_eop,
  input  logic [3:0]   bm0_bytes,
  input  logic [4:0]   bm0_port,
  input  logic         bm0_err,
  output logic         mac0_valid,
  input  logic         mac0_ready,
  output logic [127:0] mac0_data,
  output logic         mac0_sop,
  output logic         mac0_eop,
  output logic [3:0]   mac0_bytes,
  output logic [4:0]   mac0_port,
  output logic         mac0_err,

  // frames of slice 1
  input  logic         bm1_valid,
  output logic         bm1_ready,
  input  logic [127:0] bm1_data,
  input  logic         bm1_sop,
  input  logic         bm1_eop,
  input  logic [3:0]   bm1_bytes,
  input  logic [4:0]   bm1_port,
  input  logic         bm1_err,
  output logic         mac1_valid,
  input  logic         mac1_ready,
  output logic [127:0] mac1_data,
  output logic         mac1_sop,
  output logic         mac1_eop,
  output logic [3:0]   mac1_bytes,
  output logic [4:0]   mac1_port,
  output logic         mac1_err,

  // frames of slice 2
  input  logic         bm2_valid,
  output logic         bm2_ready,
  input  logic [127:0] bm2_data,
  input  logic         bm2_sop,
  input  logic         bm2_eop,
  input  logic [3:0]   bm2_bytes,
  input  logic [4:0]   bm2_port,
  input  logic         bm2_err,
  output logic         mac2_valid,
  input  logic         mac2_ready,
  output logic [127:0] mac2_data,
  output logic         mac2_sop,
  output logic         mac2_eop,
  output logic [3:0]   mac2_bytes,
  output logic [4:0]   mac2_port,
  output logic         mac2_err,

  // frames of slice 3
  input  logic         bm3_valid,
  output logic         bm3_ready,
  input  logic [127:0] bm3_data,
  input  logic         bm3_sop,
  input  logic         bm3_eop,
  input  logic [3:0]   bm3_bytes,
  input  logic [4:0]   bm3_port,
  input  logic         bm3_err,
  output logic         mac3_valid,
  input  logic         mac3_ready,
  output logic [127:0] mac3_data,
  output logic         mac3_sop,
  output logic         mac3_eop,
  output logic [3:0]   mac3_bytes,
  output logic [4:0]   mac3_port,
  output logic         mac3_err
);

  // resets
  logic core_rst_sync_n;
  logic apb_rst_sync_n;
  logic core_pipe_rst_n;
  logic core_reset_n;
  logic apb_reset_n;

  ete_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  ete_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .rst_out_n (apb_rst_sync_n)
  );

  ete_reset_pipe u_reset_pipe (
    .clk       (core_clk),
    .rst_in_n  (core_rst_sync_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_pipe_rst_n)
  );

  assign core_reset_n = core_pipe_rst_n | scan_mode;
  assign apb_reset_n  = apb_rst_sync_n | scan_mode;

  // register handshake
  logic        req;
  logic        req_write;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        core_ready;

  ete_apb_slave u_apb_slave (
    .apb_clk     (apb_clk),
    .rst_n       (apb_reset_n),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .rsp_rdata   (ack_rdata),
    .rsp_error   (ack_error),
    .core_ready  (core_ready)
  );

  logic        cmd_valid;
  logic        cmd_write;
  logic [13:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        rsp_error;

  ete_core_bridge u_core_bridge (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .core_ready (core_ready),
    .req        (req),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .ack_error  (ack_error),
    .cmd_valid  (cmd_valid),
    .cmd_write  (cmd_write),
    .cmd_addr   (cmd_addr),
    .cmd_wdata  (cmd_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_rdata  (rsp_rdata),
    .rsp_error  (rsp_error)
  );

  // registers and table engine
  logic             count_read;
  logic [5:0]       count_index;
  logic             count_valid;
  logic [31:0]      count_value;
  logic             engine_start;
  logic             engine_write;
  logic             engine_membership;
  logic [11:0]      table_addr;
  logic [63:0]      table_data;
  logic             engine_done;
  logic [7:0]       engine_load;
  logic [63:0]      engine_result;
  logic             engine_cfg_request;
  logic             engine_cfg_grant;
  logic             engine_cfg_done;
  logic             cfg_issue;
  logic [1:0]       cfg_issue_slice;
  logic             cfg_issue_write;
  logic [10:0]      cfg_issue_addr;
  logic [63:0]      cfg_issue_wdata;
  logic             cfg_return;
  logic [63:0]      cfg_return_data;

  ete_regs u_regs (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .cmd_valid          (cmd_valid),
    .cmd_write          (cmd_write),
    .cmd_addr           (cmd_addr),
    .cmd_wdata          (cmd_wdata),
    .rsp_valid          (rsp_valid),
    .rsp_rdata          (rsp_rdata),
    .rsp_error          (rsp_error),
    .count_read         (count_read),
    .count_index        (count_index),
    .count_valid        (count_valid),
    .count_value        (count_value),
    .engine_start       (engine_start),
    .engine_write       (engine_write),
    .engine_membership  (engine_membership),
    .table_addr         (table_addr),
    .table_data         (table_data),
    .engine_done        (engine_done),
    .engine_load        (engine_load),
    .engine_result      (engine_result),
    .engine_cfg_request (engine_cfg_request),
    .engine_cfg_grant   (engine_cfg_grant),
    .engine_cfg_done    (engine_cfg_done),
    .cfg_issue          (cfg_issue),
    .cfg_issue_slice    (cfg_issue_slice),
    .cfg_issue_write    (cfg_issue_write),
    .cfg_issue_addr     (cfg_issue_addr),
    .cfg_issue_wdata    (cfg_issue_wdata),
    .cfg_return         (cfg_return),
    .cfg_return_data    (cfg_return_data[31:0])
  );

  logic [3:0]       engine_bank_request;
  logic             engine_bank_write;
  logic [11:0]      engine_bank_vid;
  logic [3:0][15:0] engine_bank_wdata;
  logic [3:0]       engine_bank_grant;
  logic [3:0][15:0] engine_bank_lane;

  ete_table_engine u_table_engine (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .start            (engine_start),
    .start_write      (engine_write),
    .start_membership (engine_membership),
    .table_addr       (table_addr),
    .table_data       (table_data),
    .done             (engine_done),
    .result_load      (engine_load),
    .result_data      (engine_result),
    .cfg_request      (engine_cfg_request),
    .cfg_grant        (engine_cfg_grant),
    .cfg_done         (engine_cfg_done),
    .cfg_rdata        (cfg_return_data),
    .bank_request     (engine_bank_request),
    .bank_write       (engine_bank_write),
    .bank_vid         (engine_bank_vid),
    .bank_wdata       (engine_bank_wdata),
    .bank_grant       (engine_bank_grant),
    .bank_lane        (engine_bank_lane)
  );

  // membership banks
  logic [3:0]       lookup_valid;
  logic [3:0][11:0] lookup_vid;
  logic [3:0][2:0]  lookup_port;
  logic [3:0]       result_valid;
  logic [3:0]       result_member;
  logic [3:0]       result_untagged;
  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0][8:0]  bank_addr;
  logic [7:0][7:0]  bank_wbyte;
  logic [7:0][63:0] bank_wdata;
  logic [7:0][63:0] bank_rdata;

  ete_bank_arbiter u_bank_arbiter (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .lookup_valid    (lookup_valid),
    .lookup_vid      (lookup_vid),
    .lookup_port     (lookup_port),
    .result_valid    (result_valid),
    .result_member   (result_member),
    .result_untagged (result_untagged),
    .engine_request  (engine_bank_request),
    .engine_write    (engine_bank_write),
    .engine_vid      (engine_bank_vid),
    .engine_wdata    (engine_bank_wdata),
    .engine_grant    (engine_bank_grant),
    .engine_lane     (engine_bank_lane),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wbyte      (bank_wbyte),
    .bank_wdata      (bank_wdata),
    .bank_rdata      (bank_rdata)
  );


  ete_sram_512x64 u_vlan_bank0 (
    .clk   (core_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wbyte (bank_wbyte[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  ete_sram_512x64 u_vlan_bank1 (
    .clk   (core_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wbyte (bank_wbyte[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  ete_sram_512x64 u_vlan_bank2 (
    .clk   (core_clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wbyte (bank_wbyte[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  ete_sram_512x64 u_vlan_bank3 (
    .clk   (core_clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wbyte (bank_wbyte[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  ete_sram_512x64 u_vlan_bank4 (
    .clk   (core_clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wbyte (bank_wbyte[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  ete_sram_512x64 u_vlan_bank5 (
    .clk   (core_clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wbyte (bank_wbyte[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  ete_sram_512x64 u_vlan_bank6 (
    .clk   (core_clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wbyte (bank_wbyte[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  ete_sram_512x64 u_vlan_bank7 (
    .clk   (core_clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wbyte (bank_wbyte[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );


  // counters
  logic [3:0]      event_valid;
  logic [3:0][2:0] event_port;
  logic [3:0]      event_discard;
  logic [3:0]      event_edit;

  ete_counters u_counters (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .core_ready  (core_ready),
    .evt_valid   (event_valid),
    .evt_port    (event_port),
    .evt_discard (event_discard),
    .evt_edit    (event_edit),
    .read        (count_read),
    .read_index  (count_index),
    .read_valid  (count_valid),
    .read_value  (count_value)
  );

  // spine
  logic [3:0]       slice_rst_n;
  logic [3:0]       mbr_req_valid;
  logic [3:0][11:0] mbr_req_vid;
  logic [3:0][2:0]  mbr_req_port;
  logic [3:0]       mbr_rsp_valid;
  logic [3:0]       mbr_rsp_member;
  logic [3:0]       mbr_rsp_untagged;
  logic [3:0]       evt_valid;
  logic [3:0][2:0]  evt_port;
  logic [3:0]       evt_discard;
  logic [3:0]       evt_edit;
  logic [3:0]       cfg_sel;
  logic             cfg_write;
  logic [10:0]      cfg_addr;
  logic [63:0]      cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][63:0] cfg_rdata;

  ete_spine u_spine (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .core_rst_sync_n  (core_rst_sync_n),
    .slice_rst_n      (slice_rst_n),
    .mbr_req_valid    (mbr_req_valid),
    .mbr_req_vid      (mbr_req_vid),
    .mbr_req_port     (mbr_req_port),
    .mbr_rsp_valid    (mbr_rsp_valid),
    .mbr_rsp_member   (mbr_rsp_member),
    .mbr_rsp_untagged (mbr_rsp_untagged),
    .evt_valid        (evt_valid),
    .evt_port         (evt_port),
    .evt_discard      (evt_discard),
    .evt_edit         (evt_edit),
    .cfg_sel          (cfg_sel),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .lookup_valid     (lookup_valid),
    .lookup_vid       (lookup_vid),
    .lookup_port      (lookup_port),
    .result_valid     (result_valid),
    .result_member    (result_member),
    .result_untagged  (result_untagged),
    .event_valid      (event_valid),
    .event_port       (event_port),
    .event_discard    (event_discard),
    .event_edit       (event_edit),
    .cfg_issue        (cfg_issue),
    .cfg_issue_slice  (cfg_issue_slice),
    .cfg_issue_write  (cfg_issue_write),
    .cfg_issue_addr   (cfg_issue_addr),
    .cfg_issue_wdata  (cfg_issue_wdata),
    .cfg_return       (cfg_return),
    .cfg_return_data  (cfg_return_data)
  );

  // slices

  ete_slice u_slice0 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[0]),
    .bm_valid         (bm0_valid),
    .bm_ready         (bm0_ready),
    .bm_data          (bm0_data),
    .bm_sop           (bm0_sop),
    .bm_eop           (bm0_eop),
    .bm_bytes         (bm0_bytes),
    .bm_port          (bm0_port),
    .bm_err           (bm0_err),
    .mac_valid        (mac0_valid),
    .mac_ready        (mac0_ready),
    .mac_data         (mac0_data),
    .mac_sop          (mac0_sop),
    .mac_eop          (mac0_eop),
    .mac_bytes        (mac0_bytes),
    .mac_port         (mac0_port),
    .mac_err          (mac0_err),
    .mbr_req_valid    (mbr_req_valid[0]),
    .mbr_req_vid      (mbr_req_vid[0]),
    .mbr_req_port     (mbr_req_port[0]),
    .mbr_rsp_valid    (mbr_rsp_valid[0]),
    .mbr_rsp_member   (mbr_rsp_member[0]),
    .mbr_rsp_untagged (mbr_rsp_untagged[0]),
    .cfg_sel          (cfg_sel[0]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[0]),
    .cfg_rdata        (cfg_rdata[0]),
    .evt_valid        (evt_valid[0]),
    .evt_port         (evt_port[0]),
    .evt_discard      (evt_discard[0]),
    .evt_edit         (evt_edit[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  ete_slice u_slice1 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[1]),
    .bm_valid         (bm1_valid),
    .bm_ready         (bm1_ready),
    .bm_data          (bm1_data),
    .bm_sop           (bm1_sop),
    .bm_eop           (bm1_eop),
    .bm_bytes         (bm1_bytes),
    .bm_port          (bm1_port),
    .bm_err           (bm1_err),
    .mac_valid        (mac1_valid),
    .mac_ready        (mac1_ready),
    .mac_data         (mac1_data),
    .mac_sop          (mac1_sop),
    .mac_eop          (mac1_eop),
    .mac_bytes        (mac1_bytes),
    .mac_port         (mac1_port),
    .mac_err          (mac1_err),
    .mbr_req_valid    (mbr_req_valid[1]),
    .mbr_req_vid      (mbr_req_vid[1]),
    .mbr_req_port     (mbr_req_port[1]),
    .mbr_rsp_valid    (mbr_rsp_valid[1]),
    .mbr_rsp_member   (mbr_rsp_member[1]),
    .mbr_rsp_untagged (mbr_rsp_untagged[1]),
    .cfg_sel          (cfg_sel[1]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[1]),
    .cfg_rdata        (cfg_rdata[1]),
    .evt_valid        (evt_valid[1]),
    .evt_port         (evt_port[1]),
    .evt_discard      (evt_discard[1]),
    .evt_edit         (evt_edit[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  ete_slice u_slice2 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[2]),
    .bm_valid         (bm2_valid),
    .bm_ready         (bm2_ready),
    .bm_data          (bm2_data),
    .bm_sop           (bm2_sop),
    .bm_eop           (bm2_eop),
    .bm_bytes         (bm2_bytes),
    .bm_port          (bm2_port),
    .bm_err           (bm2_err),
    .mac_valid        (mac2_valid),
    .mac_ready        (mac2_ready),
    .mac_data         (mac2_data),
    .mac_sop          (mac2_sop),
    .mac_eop          (mac2_eop),
    .mac_bytes        (mac2_bytes),
    .mac_port         (mac2_port),
    .mac_err          (mac2_err),
    .mbr_req_valid    (mbr_req_valid[2]),
    .mbr_req_vid      (mbr_req_vid[2]),
    .mbr_req_port     (mbr_req_port[2]),
    .mbr_rsp_valid    (mbr_rsp_valid[2]),
    .mbr_rsp_member   (mbr_rsp_member[2]),
    .mbr_rsp_untagged (mbr_rsp_untagged[2]),
    .cfg_sel          (cfg_sel[2]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[2]),
    .cfg_rdata        (cfg_rdata[2]),
    .evt_valid        (evt_valid[2]),
    .evt_port         (evt_port[2]),
    .evt_discard      (evt_discard[2]),
    .evt_edit         (evt_edit[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  ete_slice u_slice3 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[3]),
    .bm_valid         (bm3_valid),
    .bm_ready         (bm3_ready),
    .bm_data          (bm3_data),
    .bm_sop           (bm3_sop),
    .bm_eop           (bm3_eop),
    .bm_bytes         (bm3_bytes),
    .bm_port          (bm3_port),
    .bm_err           (bm3_err),
    .mac_valid        (mac3_valid),
    .mac_ready        (mac3_ready),
    .mac_data         (mac3_data),
    .mac_sop          (mac3_sop),
    .mac_eop          (mac3_eop),
    .mac_bytes        (mac3_bytes),
    .mac_port         (mac3_port),
    .mac_err          (mac3_err),
    .mbr_req_valid    (mbr_req_valid[3]),
    .mbr_req_vid      (mbr_req_vid[3]),
    .mbr_req_port     (mbr_req_port[3]),
    .mbr_rsp_valid    (mbr_rsp_valid[3]),
    .mbr_rsp_member   (mbr_rsp_member[3]),
    .mbr_rsp_untagged (mbr_rsp_untagged[3]),
    .cfg_sel          (cfg_sel[3]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[3]),
    .cfg_rdata        (cfg_rdata[3]),
    .evt_valid        (evt_valid[3]),
    .evt_port         (evt_port[3]),
    .evt_discard      (evt_discard[3]),
    .evt_edit         (evt_edit[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // the top's own chains are stitched after placement
  assign scan_out[20:16] = 5'd0;

endmodule
