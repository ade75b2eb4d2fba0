// Prints every frame beat accepted at the bm and mac ports, with its core_clk cycle
module port_monitor (
  input logic            core_clk,
  input logic [3:0]      bm_valid,
  input logic [3:0]      bm_ready,
  input logic [3:0]      mac_valid,
  input logic [3:0]      mac_ready,
  input logic [3:0][127:0] mac_data,
  input logic [3:0]      mac_sop,
  input logic [3:0]      mac_eop,
  input logic [3:0][3:0] mac_bytes,
  input logic [3:0][4:0] mac_port,
  input logic [3:0]      mac_err
);

  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    for (int s = 0; s < 4; s++) begin
      if (bm_valid[s] && bm_ready[s]) begin
        $display("PORT bm%0d %0d", s, cycle);
      end
      if (mac_valid[s] && mac_ready[s]) begin
        $display("PORT mac%0d %0d %032h %0d %0d %0d %0d %0d", s, cycle, mac_data[s], mac_sop[s], mac_eop[s],
                 mac_bytes[s], mac_port[s], mac_err[s]);
      end
    end
  end

endmodule

bind ete_top port_monitor u_port_monitor (
  .core_clk  (core_clk),
  .bm_valid  ({bm3_valid, bm2_valid, bm1_valid, bm0_valid}),
  .bm_ready  ({bm3_ready, bm2_ready, bm1_ready, bm0_ready}),
  .mac_valid ({mac3_valid, mac2_valid, mac1_valid, mac0_valid}),
  .mac_ready ({mac3_ready, mac2_ready, mac1_ready, mac0_ready}),
  .mac_data  ({mac3_data, mac2_data, mac1_data, mac0_data}),
  .mac_sop   ({mac3_sop, mac2_sop, mac1_sop, mac0_sop}),
  .mac_eop   ({mac3_eop, mac2_eop, mac1_eop, mac0_eop}),
  .mac_bytes ({mac3_bytes, mac2_bytes, mac1_bytes, mac0_bytes}),
  .mac_port  ({mac3_port, mac2_port, mac1_port, mac0_port}),
  .mac_err   ({mac3_err, mac2_err, mac1_err, mac0_err})
);
