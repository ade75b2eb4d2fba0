// Output FIFO of DEPTH beats, the first of which is the register at the mac pins
module ete_out_fifo #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [3:0]   in_bytes,
  input  logic [4:0]   in_port,
  input  logic         in_err,
  output logic         advance,

  output logic         mac_valid,
  input  logic         mac_ready,
  output logic [127:0] mac_data,
  output logic         mac_sop,
  output logic         mac_eop,
  output logic [3:0]   mac_bytes,
  output logic [4:0]   mac_port,
  output logic         mac_err,

  output logic [2:0]   stored,
  output logic         shrink_if_ready,
  output logic         grow_if_stall
);

  localparam int STORE      = DEPTH - 1;
  localparam int INDEX_BITS = STORE > 1 ? $clog2(STORE) : 1;
  localparam int WIDTH      = 140;

  // beats behind the output register
  logic [WIDTH-1:0]      entry [STORE];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;

  logic push;
  logic free;
  logic unstore;
  logic bypass;
  logic store;

  assign push    = in_valid && ({3'b0, mac_valid} + {1'b0, stored} < 4'(DEPTH));
  assign advance = !in_valid || push;
  assign free    = !mac_valid || mac_ready;
  assign unstore = free && stored != 3'd0;
  assign bypass  = free && stored == 3'd0 && push;
  assign store   = push && !bypass;

  // The storage depth can only shrink while mac_ready is high and only grow while it is low,
  // because the output register is never empty while beats are stored.
  assign shrink_if_ready = stored != 3'd0 && !push;
  assign grow_if_stall   = push && mac_valid;

  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry_q;

    ete_clock_gate u_gate (
      .clk     (clk),
      .en      (store && write_index == INDEX_BITS'(i)),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= {in_err, in_port, in_bytes, in_eop, in_sop, in_data};
    end

    assign entry[i] = entry_q;
  end

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return index == INDEX_BITS'(STORE - 1) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      stored      <= '0;
    end else begin
      if (store) begin
        write_index <= next_index(write_index);
      end
      if (unstore) begin
        read_index <= next_index(read_index);
      end
      stored <= stored + 3'(store) - 3'(unstore);
    end
  end

  // output register
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] fill;
  logic             out_clock;

  assign head = entry[read_index];
  assign fill = stored != 3'd0 ? head : {in_err, in_port, in_bytes, in_eop, in_sop, in_data};

  ete_clock_gate u_out_gate (
    .clk     (clk),
    .en      (unstore || bypass),
    .test_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    mac_data <= fill[127:0];
  end

  always_ff @(posedge out_clock or negedge rst_n) begin
    if (!rst_n) begin
      mac_sop   <= 1'b0;
      mac_eop   <= 1'b0;
      mac_bytes <= '0;
      mac_port  <= '0;
      mac_err   <= 1'b0;
    end else begin
      mac_sop   <= fill[128];
      mac_eop   <= fill[129];
      mac_bytes <= fill[133:130];
      mac_port  <= fill[138:134];
      mac_err   <= fill[139];
    end
  end


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
    end else if (free) begin
      mac_valid <= unstore || bypass;
    end
  end

endmodule
