// Translation table index of each way for a port and VID
module ete_hash (
  input  logic [4:0]  port,
  input  logic [11:0] vid,
  output logic [8:0]  index0,
  output logic [8:0]  index1
);

  assign index0 = vid[8:0] ^ {port, vid[11:8]};
  assign index1 = {vid[4:0], vid[8:5]} ^ {vid[11:9], port, 1'b0};

endmodule
