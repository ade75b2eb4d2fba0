// Slice of the egress VLAN tag editor, serving eight egress ports
module ete_slice #(
  parameter int OUT_FIFO_DEPTH = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         bm_valid,
  output logic         bm_ready,
  input  logic [127:0] bm_data,
  input  logic         bm_sop,
  input  logic         bm_eop,
  input  logic [3:0]   bm_bytes,
  input  logic [4:0]   bm_port,
  input  logic         bm_err,

  output logic         mac_valid,
  input  logic         mac_ready,
  output logic [127:0] mac_data,
  output logic         mac_sop,
  output logic         mac_eop,
  output logic [3:0]   mac_bytes,
  output logic [4:0]   mac_port,
  output logic         mac_err,

  output logic         mbr_req_valid,
  output logic [11:0]  mbr_req_vid,
  output logic [2:0]   mbr_req_port,
  input  logic         mbr_rsp_valid,
  input  logic         mbr_rsp_member,
  input  logic         mbr_rsp_untagged,

  input  logic         cfg_sel,
  input  logic         cfg_write,
  input  logic [10:0]  cfg_addr,
  input  logic [63:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [63:0]  cfg_rdata,

  output logic         evt_valid,
  output logic [2:0]   evt_port,
  output logic         evt_discard,
  output logic         evt_edit,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic rst_n;

  // resets held inactive during scan
  assign rst_n = core_rst_n | scan_mode;

  // chains are stitched after placement
  assign scan_out = 4'd0;

  // configuration
  logic              table_request;
  logic              table_write;
  logic              table_way;
  logic [8:0]        table_index;
  logic              table_done;
  logic [63:0]       table_rdata;
  logic [15:0]       s_tpid;
  logic [15:0]       c_tpid;
  logic [15:0]       x_tpid;
  logic [7:0][11:0]  pvid;
  logic [7:0][63:0]  remap;

  ete_slice_regs u_regs (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_sel       (cfg_sel),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .table_request (table_request),
    .table_write   (table_write),
    .table_way     (table_way),
    .table_index   (table_index),
    .table_done    (table_done),
    .table_rdata   (table_rdata),
    .s_tpid        (s_tpid),
    .c_tpid        (c_tpid),
    .x_tpid        (x_tpid),
    .pvid          (pvid),
    .remap         (remap)
  );

  // input and flow control
  logic         clear_done;
  logic         in_valid;
  logic         in_sop;
  logic         in_second;
  logic         in_eop;
  logic [3:0]   in_bytes;
  logic [4:0]   in_port;
  logic         in_err;
  logic [127:0] in_data;
  logic [4:0]   hold_count;
  logic         result_valid;
  logic         result_hit;
  logic [1:0]   result_action;
  logic         result_double;
  logic         result_select;
  logic [15:0]  result_s_tci;
  logic [15:0]  result_c_tci;
  logic         server_blocked;
  logic         frame_done;
  logic         flush_owed;
  logic [2:0]   stored;
  logic         shrink_if_ready;
  logic         grow_if_stall;
  logic [1:0]   requests;

  ete_flow_control u_flow (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ports_open      (clear_done),
    .bm_valid        (bm_valid),
    .bm_ready        (bm_ready),
    .bm_data         (bm_data),
    .bm_sop          (bm_sop),
    .bm_eop          (bm_eop),
    .bm_bytes        (bm_bytes),
    .bm_port         (bm_port),
    .bm_err          (bm_err),
    .in_valid        (in_valid),
    .in_sop          (in_sop),
    .in_second       (in_second),
    .in_eop          (in_eop),
    .in_bytes        (in_bytes),
    .in_port         (in_port),
    .in_err          (in_err),
    .in_data         (in_data),
    .hold_count      (hold_count),
    .lookup_done     (result_valid),
    .lookup_push     (result_hit && result_action == 2'd1),
    .lookup_double   (result_double),
    .server_blocked  (server_blocked),
    .frame_done      (frame_done),
    .flush_owed      (flush_owed),
    .mac_ready       (mac_ready),
    .stored          (stored),
    .shrink_if_ready (shrink_if_ready),
    .grow_if_stall   (grow_if_stall),
    .requests        (requests)
  );

  // parser and lookup
  logic        lookup_valid;
  logic [8:0]  lookup_index0;
  logic [8:0]  lookup_index1;
  logic [4:0]  lookup_port;
  logic [11:0] lookup_vid;
  logic        parse_done;
  logic [4:0]  parse_port;
  logic [31:0] parse_outer;
  logic [31:0] parse_inner;
  logic        parse_outer_found;
  logic        parse_inner_found;
  logic        parse_short;

  ete_parser u_parser (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_sop            (in_sop),
    .in_second         (in_second),
    .in_eop            (in_eop),
    .in_bytes          (in_bytes),
    .in_port           (in_port),
    .in_data           (in_data),
    .s_tpid            (s_tpid),
    .c_tpid            (c_tpid),
    .x_tpid            (x_tpid),
    .pvid              (pvid),
    .lookup_valid      (lookup_valid),
    .lookup_index0     (lookup_index0),
    .lookup_index1     (lookup_index1),
    .lookup_port       (lookup_port),
    .lookup_vid        (lookup_vid),
    .mbr_req_valid     (mbr_req_valid),
    .mbr_req_vid       (mbr_req_vid),
    .mbr_req_port      (mbr_req_port),
    .parse_done        (parse_done),
    .parse_port        (parse_port),
    .parse_outer       (parse_outer),
    .parse_inner       (parse_inner),
    .parse_outer_found (parse_outer_found),
    .parse_inner_found (parse_inner_found),
    .parse_short       (parse_short)
  );

  ete_xlate_table u_xlate (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear_done    (clear_done),
    .lookup_valid  (lookup_valid),
    .lookup_index0 (lookup_index0),
    .lookup_index1 (lookup_index1),
    .lookup_port   (lookup_port),
    .lookup_vid    (lookup_vid),
    .table_request (table_request),
    .table_write   (table_write),
    .table_way     (table_way),
    .table_index   (table_index),
    .table_wdata   (cfg_wdata),
    .table_done    (table_done),
    .table_rdata   (table_rdata),
    .result_valid  (result_valid),
    .result_hit    (result_hit),
    .result_action (result_action),
    .result_double (result_double),
    .result_select (result_select),
    .result_s_tci  (result_s_tci),
    .result_c_tci  (result_c_tci)
  );

  // decision
  logic              decision_valid;
  logic              decision_discard;
  logic [4:0]        decision_port;
  logic signed [2:0] decision_shift;
  logic [1:0]        decision_insert;
  logic [31:0]       decision_tag0;
  logic [31:0]       decision_tag1;
  logic              decision_read;

  ete_decision u_decision (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lookup_done       (result_valid),
    .lookup_hit        (result_hit),
    .lookup_action     (result_action),
    .lookup_double     (result_double),
    .lookup_select     (result_select),
    .lookup_s_tci      (result_s_tci),
    .lookup_c_tci      (result_c_tci),
    .parse_done        (parse_done),
    .parse_port        (parse_port),
    .parse_outer       (parse_outer),
    .parse_inner       (parse_inner),
    .parse_outer_found (parse_outer_found),
    .parse_inner_found (parse_inner_found),
    .parse_short       (parse_short),
    .s_tpid            (s_tpid),
    .c_tpid            (c_tpid),
    .remap             (remap),
    .mbr_req_valid     (mbr_req_valid),
    .mbr_rsp_valid     (mbr_rsp_valid),
    .mbr_rsp_member    (mbr_rsp_member),
    .mbr_rsp_untagged  (mbr_rsp_untagged),
    .decision_valid    (decision_valid),
    .decision_discard  (decision_discard),
    .decision_port     (decision_port),
    .decision_shift    (decision_shift),
    .decision_insert   (decision_insert),
    .decision_tag0     (decision_tag0),
    .decision_tag1     (decision_tag1),
    .decision_read     (decision_read),
    .evt_valid         (evt_valid),
    .evt_port          (evt_port),
    .evt_discard       (evt_discard),
    .evt_edit          (evt_edit),
    .requests          (requests)
  );

  // hold buffer
  logic         hold_valid;
  logic [127:0] hold_data;
  logic         hold_eop;
  logic [3:0]   hold_bytes;
  logic         hold_err;
  logic         hold_read;

  ete_hold_buffer u_hold (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (in_valid),
    .write_data  (in_data),
    .write_eop   (in_eop),
    .write_bytes (in_bytes),
    .write_err   (in_err),
    .read        (hold_read),
    .head_valid  (hold_valid),
    .head_data   (hold_data),
    .head_eop    (hold_eop),
    .head_bytes  (hold_bytes),
    .head_err    (hold_err),
    .count       (hold_count)
  );

  // rewriter
  logic         advance;
  logic         step;
  logic         emit;
  logic [31:0]  emit_select;
  logic [31:0]  emit_tag;
  logic         emit_sop;
  logic         emit_eop;
  logic [3:0]   emit_bytes;
  logic         emit_err;
  logic [4:0]   emit_port;

  ete_rewrite_control u_control (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .hold_valid       (hold_valid),
    .hold_eop         (hold_eop),
    .hold_bytes       (hold_bytes),
    .hold_err         (hold_err),
    .hold_read        (hold_read),
    .decision_valid   (decision_valid),
    .decision_discard (decision_discard),
    .decision_port    (decision_port),
    .decision_shift   (decision_shift),
    .decision_insert  (decision_insert),
    .decision_tag0    (decision_tag0),
    .decision_tag1    (decision_tag1),
    .decision_read    (decision_read),
    .step             (step),
    .emit             (emit),
    .emit_select      (emit_select),
    .emit_tag         (emit_tag),
    .emit_sop         (emit_sop),
    .emit_eop         (emit_eop),
    .emit_bytes       (emit_bytes),
    .emit_err         (emit_err),
    .emit_port        (emit_port),
    .blocked          (server_blocked),
    .frame_done       (frame_done),
    .flush_owed       (flush_owed)
  );

  logic         out_valid;
  logic [127:0] out_data;
  logic         out_sop;
  logic         out_eop;
  logic [3:0]   out_bytes;
  logic [4:0]   out_port;
  logic         out_err;

  ete_rewriter u_rewriter (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .advance     (advance),
    .step        (step),
    .emit        (emit),
    .emit_select (emit_select),
    .emit_tag    (emit_tag),
    .emit_sop    (emit_sop),
    .emit_eop    (emit_eop),
    .emit_bytes  (emit_bytes),
    .emit_err    (emit_err),
    .emit_port   (emit_port),
    .hold_data   (hold_data),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_sop     (out_sop),
    .out_eop     (out_eop),
    .out_bytes   (out_bytes),
    .out_port    (out_port),
    .out_err     (out_err)
  );

  // output FIFO
  ete_out_fifo #(
    .DEPTH (OUT_FIFO_DEPTH)
  ) u_fifo (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (out_valid),
    .in_data         (out_data),
    .in_sop          (out_sop),
    .in_eop          (out_eop),
    .in_bytes        (out_bytes),
    .in_port         (out_port),
    .in_err          (out_err),
    .advance         (advance),
    .mac_valid       (mac_valid),
    .mac_ready       (mac_ready),
    .mac_data        (mac_data),
    .mac_sop         (mac_sop),
    .mac_eop         (mac_eop),
    .mac_bytes       (mac_bytes),
    .mac_port        (mac_port),
    .mac_err         (mac_err),
    .stored          (stored),
    .shrink_if_ready (shrink_if_ready),
    .grow_if_stall   (grow_if_stall)
  );

endmodule
