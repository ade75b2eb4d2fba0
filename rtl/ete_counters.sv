// Per-port frame counters: a discard and an edit counter for each of the 32 ports, 32 bits,
// wrapping. Every counter has its own incrementer and loads only when its slice's event names it.
// A read returns the counter as it stood in the cycle before the request reached us, so we
// take back an increment that landed in that cycle.
module ete_counters (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            core_ready,

  input  logic [3:0]      evt_valid,
  input  logic [3:0][2:0] evt_port,
  input  logic [3:0]      evt_discard,
  input  logic [3:0]      evt_edit,

  input  logic            read,
  input  logic [5:0]      read_index,
  output logic            read_valid,
  output logic [31:0]     read_value
);

  logic [63:0][31:0] count;
  logic [3:0]        last_valid;
  logic [3:0][3:0]   last_index;

  // increment
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic        increment;
    logic [3:0]  index;

    // The events are registered again beside the counters, because the spine register that
    // feeds them can lie up to 4.5 mm away and the select and add need most of the cycle.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        increment <= 1'b0;
      end else begin
        increment <= evt_valid[s] & (evt_discard[s] | evt_edit[s]) & core_ready;
      end
    end

    always_ff @(posedge clk) begin
      index <= {evt_port[s], evt_edit[s]};
    end

    for (genvar k = 0; k < 16; k++) begin : g_counter
      logic        load;
      logic        counter_clk;
      logic [31:0] value;

      // open in reset too, so a clock edge clears the counter even without a reset edge
      assign load = (increment & (index == 4'(k))) | ~rst_n;

      ete_clock_gate u_gate (
        .clk     (clk),
        .en      (load),
        .test_en (scan_en),
        .gclk    (counter_clk)
      );

      // A shared incrementer behind a 16-way select took 7.8 ns of the period, with its result
      // spread over 512 registers.
      always_ff @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= 32'd0;
        end else begin
          value <= value + 32'd1;
        end
      end

      assign count[16*s + k] = value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_valid[s] <= 1'b0;
      end else begin
        last_valid[s] <= increment;
      end
    end

    always_ff @(posedge clk) begin
      last_index[s] <= index;
    end
  end

  // read, first stage: select and note the increment of the latch cycle
  logic        read_pending;
  logic        read_hit;
  logic [31:0] read_count;
  logic        read_clk;

  ete_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_count <= count[read_index];
    read_hit   <= last_valid[read_index[5:4]] & (last_index[read_index[5:4]] == read_index[3:0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  // read, second stage
  assign read_valid = read_pending;
  assign read_value = read_count - {31'd0, read_hit};

endmodule
