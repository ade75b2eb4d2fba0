// PCP and DEI remap through a local port's 16-entry table
module ete_remap (
  input  logic [7:0][63:0] remap,
  input  logic [2:0]       port,
  input  logic [3:0]       pcp_dei_in,
  output logic [3:0]       pcp_dei_out
);

  logic [15:0][3:0] row;

  assign row         = remap[port];
  assign pcp_dei_out = row[pcp_dei_in];

endmodule
