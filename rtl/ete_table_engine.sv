// Indirect table access. A translation entry is one read or write of one slice's macro over
// the configuration bus. A membership entry is four accesses, one to the bank of each slice,
// each waiting for a cycle in which its bank has no lookup; a read picks the VLAN's lane from
// the bank's read register three cycles after its grant. Done clears the busy flag.
module ete_table_engine (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            start,
  input  logic            start_write,
  input  logic            start_membership,
  input  logic [11:0]     table_addr,
  input  logic [63:0]     table_data,
  output logic            done,
  output logic [7:0]      result_load,
  output logic [63:0]     result_data,

  output logic            cfg_request,
  input  logic            cfg_grant,
  input  logic            cfg_done,
  input  logic [63:0]     cfg_rdata,

  output logic [3:0]      bank_request,
  output logic            bank_write,
  output logic [11:0]     bank_vid,
  output logic [3:0][15:0] bank_wdata,
  input  logic [3:0]      bank_grant,
  input  logic [3:0][15:0] bank_lane
);

  logic       write;
  logic       translation_wait;
  logic       membership_active;
  logic [3:0] read_stage1;
  logic [3:0] read_stage2;
  logic [3:0] read_stage3;
  logic       membership_done;
  logic       translation_read_done;

  // operation state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write             <= 1'b0;
      cfg_request       <= 1'b0;
      translation_wait  <= 1'b0;
      membership_active <= 1'b0;
      bank_request      <= 4'd0;
      read_stage1       <= 4'd0;
      read_stage2       <= 4'd0;
      read_stage3       <= 4'd0;
    end else begin
      if (start) begin
        write <= start_write;
      end

      if (start & ~start_membership) begin
        cfg_request <= 1'b1;
      end else if (cfg_grant) begin
        cfg_request <= 1'b0;
      end
      if (cfg_grant) begin
        translation_wait <= 1'b1;
      end else if (cfg_done) begin
        translation_wait <= 1'b0;
      end

      if (start & start_membership) begin
        membership_active <= 1'b1;
      end else if (membership_done) begin
        membership_active <= 1'b0;
      end
      if (start & start_membership) begin
        bank_request <= 4'hf;
      end else begin
        bank_request <= bank_request & ~bank_grant;
      end
      read_stage1 <= bank_grant & {4{~write}};
      read_stage2 <= read_stage1;
      read_stage3 <= read_stage2;
    end
  end

  assign membership_done       = membership_active & (bank_request == 4'd0) & ((read_stage1 | read_stage2 | read_stage3) == 4'd0);
  assign translation_read_done = translation_wait & cfg_done & ~write;
  assign done                  = (translation_wait & cfg_done) | membership_done;

  // membership lanes: member bits of the slice's eight ports, then their untagged bits
  assign bank_write = write;
  assign bank_vid   = table_addr;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    assign bank_wdata[s] = {table_data[32 + 8*s +: 8], table_data[8*s +: 8]};
  end

  // read result
  assign result_load = {8{translation_read_done}} | {read_stage3, read_stage3};

  for (genvar s = 0; s < 4; s++) begin : g_result
    assign result_data[8*s +: 8]      = read_stage3[s] ? bank_lane[s][7:0] : cfg_rdata[8*s +: 8];
    assign result_data[32 + 8*s +: 8] = read_stage3[s] ? bank_lane[s][15:8] : cfg_rdata[32 + 8*s +: 8];
  end

endmodule
