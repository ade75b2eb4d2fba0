// Translation table with one way in each of two single-port macros. A lookup reads both ways
// together and compares them with the key two cycles later. A table access from the
// configuration bus takes a cycle in which no lookup drives the macros, and after reset both
// macros are written with zeros before the ports open.
module ete_xlate_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        clear_done,

  input  logic        lookup_valid,
  input  logic [8:0]  lookup_index0,
  input  logic [8:0]  lookup_index1,
  input  logic [4:0]  lookup_port,
  input  logic [11:0] lookup_vid,

  input  logic        table_request,
  input  logic        table_write,
  input  logic        table_way,
  input  logic [8:0]  table_index,
  input  logic [63:0] table_wdata,
  output logic        table_done,
  output logic [63:0] table_rdata,

  output logic        result_valid,
  output logic        result_hit,
  output logic [1:0]  result_action,
  output logic        result_double,
  output logic        result_select,
  output logic [15:0] result_s_tci,
  output logic [15:0] result_c_tci
);

  // macro clear
  logic [8:0] clear_index;
  logic       clearing;

  assign clearing = !clear_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_index <= '0;
      clear_done  <= 1'b0;
    end else if (clearing) begin
      clear_index <= clear_index + 9'd1;
      if (clear_index == 9'd511) begin
        clear_done <= 1'b1;
      end
    end
  end

  // table access waiting for a free macro cycle
  logic       table_pending;
  logic       table_write_q;
  logic       table_way_q;
  logic [8:0] table_index_q;
  logic       table_issue;

  assign table_issue = (table_pending || table_request) && clear_done && !lookup_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      table_write_q <= 1'b0;
      table_way_q   <= 1'b0;
      table_index_q <= '0;
    end else begin
      if (table_request) begin
        table_write_q <= table_write;
        table_way_q   <= table_way;
        table_index_q <= table_index;
      end
      table_pending <= (table_pending || table_request) && !table_issue;
    end
  end

  logic       access_write;
  logic       access_way;
  logic [8:0] access_index;

  assign access_write = table_request ? table_write : table_write_q;
  assign access_way   = table_request ? table_way : table_way_q;
  assign access_index = table_request ? table_index : table_index_q;

  // macro inputs, all from registers
  logic        macro_enable0;
  logic        macro_enable1;
  logic        macro_write;
  logic [8:0]  macro_address0;
  logic [8:0]  macro_address1;
  logic [63:0] macro_wdata;
  logic        address_load;
  logic        address_clock;
  logic        wdata_load;
  logic        wdata_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable0 <= 1'b0;
      macro_enable1 <= 1'b0;
      macro_write   <= 1'b0;
    end else begin
      macro_enable0 <= clearing || lookup_valid || (table_issue && !access_way);
      macro_enable1 <= clearing || lookup_valid || (table_issue && access_way);
      macro_write   <= clearing || (table_issue && access_write);
    end
  end

  assign address_load = clearing || lookup_valid || table_issue;
  assign wdata_load   = clearing || (table_issue && access_write);

  ete_clock_gate u_address_gate (
    .clk     (clk),
    .en      (address_load),
    .test_en (scan_en),
    .gclk    (address_clock)
  );

  ete_clock_gate u_wdata_gate (
    .clk     (clk),
    .en      (wdata_load),
    .test_en (scan_en),
    .gclk    (wdata_clock)
  );

  always_ff @(posedge address_clock) begin
    if (clearing) begin
      macro_address0 <= clear_index;
      macro_address1 <= clear_index;
    end else if (lookup_valid) begin
      macro_address0 <= lookup_index0;
      macro_address1 <= lookup_index1;
    end else begin
      macro_address0 <= access_index;
      macro_address1 <= access_index;
    end
  end

  always_ff @(posedge wdata_clock) begin
    macro_wdata <= clearing ? 64'd0 : table_wdata;
  end

  // lookup key, held until the compare
  logic [16:0] key;
  logic        key_clock;

  ete_clock_gate u_key_gate (
    .clk     (clk),
    .en      (lookup_valid),
    .test_en (scan_en),
    .gclk    (key_clock)
  );

  always_ff @(posedge key_clock) begin
    key <= {lookup_port, lookup_vid};
  end

  // access pipeline (macro cycle, read cycle, read registers)
  logic access_lookup;
  logic access_table;
  logic access_read;
  logic read_lookup;
  logic read_table;
  logic read_capture;
  logic data_lookup;
  logic data_table;
  logic data_way;
  logic read_way;
  logic access_table_way;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_lookup    <= 1'b0;
      access_table     <= 1'b0;
      access_read      <= 1'b0;
      access_table_way <= 1'b0;
      read_lookup      <= 1'b0;
      read_table       <= 1'b0;
      read_capture     <= 1'b0;
      read_way         <= 1'b0;
      data_lookup      <= 1'b0;
      data_table       <= 1'b0;
      data_way         <= 1'b0;
    end else begin
      access_lookup    <= lookup_valid;
      access_table     <= table_issue;
      access_read      <= lookup_valid || (table_issue && !access_write);
      access_table_way <= access_way;
      read_lookup      <= access_lookup;
      read_table       <= access_table;
      read_capture     <= access_read;
      read_way         <= access_table_way;
      data_lookup      <= read_lookup;
      data_table       <= read_table;
      data_way         <= read_way;
    end
  end

  // macros and their read registers
  logic [63:0] rdata0;
  logic [63:0] rdata1;
  logic [63:0] read0;
  logic [63:0] read1;
  logic        read_clock;

  ete_sram_512x64 u_xlate_way0 (
    .clk   (clk),
    .ce    (macro_enable0),
    .we    (macro_write),
    .addr  (macro_address0),
    .wbyte (8'hff),
    .wdata (macro_wdata),
    .rdata (rdata0)
  );

  ete_sram_512x64 u_xlate_way1 (
    .clk   (clk),
    .ce    (macro_enable1),
    .we    (macro_write),
    .addr  (macro_address1),
    .wbyte (8'hff),
    .wdata (macro_wdata),
    .rdata (rdata1)
  );

  ete_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_capture),
    .test_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read0 <= rdata0;
    read1 <= rdata1;
  end

  // compare, way 0 wins
  logic        hit0;
  logic        hit1;
  logic [63:0] entry;

  assign hit0  = read0[63] && read0[62:46] == key;
  assign hit1  = read1[63] && read1[62:46] == key;
  assign entry = hit0 ? read0 : read1;

  logic result_clock;

  ete_clock_gate u_result_gate (
    .clk     (clk),
    .en      (data_lookup),
    .test_en (scan_en),
    .gclk    (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_hit    <= hit0 || hit1;
    result_action <= entry[45:44];
    result_double <= entry[43];
    result_select <= entry[42];
    result_s_tci  <= entry[31:16];
    result_c_tci  <= entry[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= data_lookup;
    end
  end

  // table access result
  assign table_done  = data_table;
  assign table_rdata = data_way ? read1 : read0;

endmodule
