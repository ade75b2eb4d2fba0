// Hold buffer of 16 beats waiting for their frame's decision, read in arrival order
module ete_hold_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write,
  input  logic [127:0] write_data,
  input  logic         write_eop,
  input  logic [3:0]   write_bytes,
  input  logic         write_err,

  input  logic         read,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic         head_eop,
  output logic [3:0]   head_bytes,
  output logic         head_err,
  output logic [4:0]   count
);

  localparam int ENTRIES = 16;
  localparam int WIDTH   = 134;

  logic [WIDTH-1:0]   entry [ENTRIES];
  logic [3:0]         write_index;
  logic [ENTRIES-1:0] read_select;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry_q;

    ete_clock_gate u_gate (
      .clk     (clk),
      .en      (write && write_index == 4'(i)),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= {write_err, write_bytes, write_eop, write_data};
    end

    assign entry[i] = entry_q;
  end

  // The read pointer is one-hot: each bit then drives only its own entry's gates, which keeps
  // the head off the long decode and fanout that a binary index would need.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_select <= ENTRIES'(1);
      count       <= '0;
    end else begin
      if (write) begin
        write_index <= write_index + 4'd1;
      end
      if (read) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      count <= count + 5'(write) - 5'(read);
    end
  end

  logic [WIDTH-1:0] head;

  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head = head | ({WIDTH{read_select[i]}} & entry[i]);
    end
  end

  assign head_valid = count != 5'd0;
  assign {head_err, head_bytes, head_eop, head_data} = head;

endmodule
