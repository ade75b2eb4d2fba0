// PCP and DEI remap through one port's 16-entry table
module ete_remap (
  input  logic [15:0][3:0] row,
  input  logic [3:0]       pcp_dei_in,
  output logic [3:0]       pcp_dei_out
);

  assign pcp_dei_out = row[pcp_dei_in];

endmodule
