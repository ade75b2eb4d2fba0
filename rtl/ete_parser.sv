// The parser finds the outer tag in beat 0 and the inner tag in beat 1. Beat 0 starts the
// translation lookup and the membership request, and the tags of the latest frame are kept
// for the decision.
module ete_parser (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic              in_sop,
  input  logic              in_second,
  input  logic              in_eop,
  input  logic [3:0]        in_bytes,
  input  logic [4:0]        in_port,
  input  logic [127:0]      in_data,

  input  logic [15:0]       s_tpid,
  input  logic [15:0]       c_tpid,
  input  logic [15:0]       x_tpid,
  input  logic [7:0][11:0]  pvid,

  output logic              lookup_valid,
  output logic [8:0]        lookup_index0,
  output logic [8:0]        lookup_index1,
  output logic [4:0]        lookup_port,
  output logic [11:0]       lookup_vid,

  output logic              mbr_req_valid,
  output logic [11:0]       mbr_req_vid,
  output logic [2:0]        mbr_req_port,

  output logic              parse_done,
  output logic [4:0]        parse_port,
  output logic [31:0]       parse_outer,
  output logic [31:0]       parse_inner,
  output logic              parse_outer_found,
  output logic              parse_inner_found,
  output logic              parse_short
);

  function automatic logic is_tpid(input logic [15:0] value);
    return value == s_tpid || value == c_tpid || value == x_tpid;
  endfunction

  // outer tag, bytes 12 to 15 of beat 0
  logic [31:0] outer_word;
  logic        outer_found;
  logic        short_frame;

  assign outer_word  = in_data[31:0];
  assign outer_found = is_tpid(outer_word[31:16]) && (!in_eop || in_bytes == 4'd0);
  assign short_frame = in_eop && in_bytes != 4'd0 && in_bytes < 4'd12;

  // lookup key
  assign lookup_valid = in_valid && in_sop;
  assign lookup_port  = in_port;
  assign lookup_vid   = outer_found ? outer_word[11:0] : pvid[in_port[2:0]];

  ete_hash u_hash (
    .port   (lookup_port),
    .vid    (lookup_vid),
    .index0 (lookup_index0),
    .index1 (lookup_index1)
  );

  // membership request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbr_req_valid <= 1'b0;
      mbr_req_vid   <= '0;
      mbr_req_port  <= '0;
    end else begin
      mbr_req_valid <= lookup_valid;
      if (lookup_valid) begin
        mbr_req_vid  <= lookup_vid;
        mbr_req_port <= lookup_port[2:0];
      end
    end
  end

  // inner tag, bytes 16 to 19 of the frame
  logic inner_found;

  assign inner_found = parse_outer_found && is_tpid(in_data[127:112])
                    && (!in_eop || in_bytes == 4'd0 || in_bytes >= 4'd4);

  // tags of the latest frame
  logic outer_clock;
  logic inner_clock;

  ete_clock_gate u_outer_gate (
    .clk     (clk),
    .en      (lookup_valid),
    .test_en (scan_en),
    .gclk    (outer_clock)
  );

  ete_clock_gate u_inner_gate (
    .clk     (clk),
    .en      (in_valid && in_second),
    .test_en (scan_en),
    .gclk    (inner_clock)
  );

  always_ff @(posedge outer_clock) begin
    parse_port  <= in_port;
    parse_outer <= outer_word;
  end

  always_ff @(posedge inner_clock) begin
    parse_inner <= in_data[127:96];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_done        <= 1'b0;
      parse_outer_found <= 1'b0;
      parse_inner_found <= 1'b0;
      parse_short       <= 1'b0;
    end else if (lookup_valid) begin
      parse_done        <= !outer_found || in_eop;
      parse_outer_found <= outer_found;
      parse_inner_found <= 1'b0;
      parse_short       <= short_frame;
    end else if (in_valid && in_second) begin
      parse_done        <= 1'b1;
      parse_inner_found <= inner_found;
    end
  end

endmodule
