// Four-state check of ete_top after reset
`timescale 1ns/1ps

module ete_fourstate_tb;

  localparam int SLICES = 4;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Scan stays in functional mode: scan_mode overrides every reset, so it is held low like the resets
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  logic         bm_valid  [SLICES];
  logic         bm_ready  [SLICES];
  logic [127:0] bm_data   [SLICES];
  logic         bm_sop    [SLICES];
  logic         bm_eop    [SLICES];
  logic [3:0]   bm_bytes  [SLICES];
  logic [4:0]   bm_port   [SLICES];
  logic         bm_err    [SLICES];
  logic         mac_valid [SLICES];
  logic         mac_ready [SLICES];
  logic [127:0] mac_data  [SLICES];
  logic         mac_sop   [SLICES];
  logic         mac_eop   [SLICES];
  logic [3:0]   mac_bytes [SLICES];
  logic [4:0]   mac_port  [SLICES];
  logic         mac_err   [SLICES];

`define FOURSTATE_SLICE_PORTS(s) \
    .bm``s``_valid  (bm_valid[s]), \
    .bm``s``_ready  (bm_ready[s]), \
    .bm``s``_data   (bm_data[s]), \
    .bm``s``_sop    (bm_sop[s]), \
    .bm``s``_eop    (bm_eop[s]), \
    .bm``s``_bytes  (bm_bytes[s]), \
    .bm``s``_port   (bm_port[s]), \
    .bm``s``_err    (bm_err[s]), \
    .mac``s``_valid (mac_valid[s]), \
    .mac``s``_ready (mac_ready[s]), \
    .mac``s``_data  (mac_data[s]), \
    .mac``s``_sop   (mac_sop[s]), \
    .mac``s``_eop   (mac_eop[s]), \
    .mac``s``_bytes (mac_bytes[s]), \
    .mac``s``_port  (mac_port[s]), \
    .mac``s``_err   (mac_err[s])

  ete_top dut (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    `FOURSTATE_SLICE_PORTS(0),
    `FOURSTATE_SLICE_PORTS(1),
    `FOURSTATE_SLICE_PORTS(2),
    `FOURSTATE_SLICE_PORTS(3)
  );

`undef FOURSTATE_SLICE_PORTS

  always #4.3475 core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #10.0 apb_clk = ~apb_clk;
  end

  // Checks
  bit     checking = 1'b0;
  int     errors = 0;
  longint core_cycle = 0;

  task automatic check_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) $display("ERROR at %0.3f ns (core cycle %0d): %s is unknown", $realtime, core_cycle, name);
    end
  endtask

`define FOURSTATE_SLICE_CHECKS(s) \
    check_known("bm``s``_ready", bm_ready[s]); \
    check_known("mac``s``_valid", mac_valid[s]); \
    check_known("mac``s``_sop", mac_sop[s]); \
    check_known("mac``s``_eop", mac_eop[s]); \
    check_known("mac``s``_err", mac_err[s]); \
    check_known("u_slice``s``.mbr_req_valid", dut.u_slice``s``.mbr_req_valid); \
    check_known("u_slice``s``.mbr_req_vid", dut.u_slice``s``.mbr_req_vid); \
    check_known("u_slice``s``.mbr_req_port", dut.u_slice``s``.mbr_req_port); \
    check_known("u_slice``s``.cfg_ack", dut.u_slice``s``.cfg_ack); \
    check_known("u_slice``s``.cfg_rdata", dut.u_slice``s``.cfg_rdata); \
    check_known("u_slice``s``.evt_valid", dut.u_slice``s``.evt_valid); \
    check_known("u_slice``s``.evt_port", dut.u_slice``s``.evt_port); \
    check_known("u_slice``s``.evt_discard", dut.u_slice``s``.evt_discard); \
    check_known("u_slice``s``.evt_edit", dut.u_slice``s``.evt_edit)

  // Activity, so that a pass is not vacuous
  int frames_out [SLICES];
  int events [SLICES];

  always @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (mac_valid[s] === 1'b1 && mac_ready[s] === 1'b1 && mac_sop[s] === 1'b1) frames_out[s]++;
    end
    events[0] += dut.u_slice0.evt_valid === 1'b1;
    events[1] += dut.u_slice1.evt_valid === 1'b1;
    events[2] += dut.u_slice2.evt_valid === 1'b1;
    events[3] += dut.u_slice3.evt_valid === 1'b1;
  end

  always @(negedge core_clk) begin
    core_cycle++;
    if (checking) begin
      `FOURSTATE_SLICE_CHECKS(0);
      `FOURSTATE_SLICE_CHECKS(1);
      `FOURSTATE_SLICE_CHECKS(2);
      `FOURSTATE_SLICE_CHECKS(3);
    end
  end

`undef FOURSTATE_SLICE_CHECKS

  always @(negedge apb_clk) begin
    if (checking) begin
      check_known("apb_pready", apb_pready);
      check_known("apb_pslverr", apb_pslverr);
    end
  end

  // APB master
  task automatic apb_access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int cycles = 0;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? wdata : 'x;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_clk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 64);
    rdata = apb_prdata;
    if (cycles >= 64) begin
      errors++;
      $display("ERROR: APB access to %04x got no apb_pready", address);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 'x;
    apb_paddr <= 'x;
    apb_pwdata <= 'x;
  endtask

  task automatic wait_table();
    logic [31:0] value;
    int          polls = 0;
    do begin
      apb_access(1'b0, 16'h001C, '0, value);
      polls++;
    end while (value[31] !== 1'b0 && polls < 16);
  endtask

  // One frame of 60 bytes on each slice, each beat offered until it is taken
  task automatic send_frames(logic [7:0] seed);
    bit done [SLICES];
    int beat [SLICES];
    int cycles = 0;
    for (int s = 0; s < SLICES; s++) begin
      done[s] = 1'b0;
      beat[s] = 0;
    end
    while (!(done[0] && done[1] && done[2] && done[3]) && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
      for (int s = 0; s < SLICES; s++) begin
        if (bm_valid[s] === 1'b1 && bm_ready[s] === 1'b1) begin
          beat[s]++;
          if (beat[s] == 4) done[s] = 1'b1;
        end
        if (done[s]) begin
          bm_valid[s] <= 1'b0;
          bm_data[s] <= 'x;
          bm_sop[s] <= 'x;
          bm_eop[s] <= 'x;
          bm_bytes[s] <= 'x;
          bm_port[s] <= 'x;
          bm_err[s] <= 'x;
        end else begin
          bm_valid[s] <= 1'b1;
          bm_data[s] <= {16{seed ^ 8'(16 * beat[s])}};
          if (beat[s] == 0) bm_data[s][31:0] <= 32'h0800_4500;
          bm_sop[s] <= beat[s] == 0;
          bm_eop[s] <= beat[s] == 3;
          bm_bytes[s] <= beat[s] == 3 ? 4'd12 : 4'd0;
          bm_port[s] <= 5'(8 * s);
          bm_err[s] <= 1'b0;
        end
      end
    end
    if (cycles >= 2000) begin
      errors++;
      $display("ERROR: frames not taken at bm");
    end
  endtask

  initial begin
    logic [31:0] value;
    int          polls;

    for (int s = 0; s < SLICES; s++) begin
      frames_out[s] = 0;
      events[s] = 0;
    end

    // Every input but the clocks and resets unknown until the resets end
    apb_psel = 'x;
    apb_penable = 'x;
    apb_pwrite = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    scan_in = 'x;
    for (int s = 0; s < SLICES; s++) begin
      bm_valid[s] = 'x;
      bm_data[s] = 'x;
      bm_sop[s] = 'x;
      bm_eop[s] = 'x;
      bm_bytes[s] = 'x;
      bm_port[s] = 'x;
      bm_err[s] = 'x;
      mac_ready[s] = 'x;
    end

    repeat (8) @(posedge core_clk);
    #3.0 core_rst_n = 1'b1;
    @(posedge apb_clk);
    #5.0 apb_rst_n = 1'b1;

    // Idle inputs: fields stay unknown while valid or psel is low
    checking = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      bm_valid[s] = 1'b0;
      mac_ready[s] = 1'b1;
    end

    // A frame offered from the end of reset is taken in the first cycle in which bm_ready is high, and
    // discarded, since no port is a member yet
    fork
      send_frames(8'h3C);
      begin
        polls = 0;
        do begin
          apb_access(1'b0, 16'h0004, '0, value);
          polls++;
        end while (value[0] !== 1'b1 && polls < 400);
        if (value[0] !== 1'b1) begin
          errors++;
          $display("ERROR: STATUS.core_ready did not rise");
        end
      end
    join

    // Register, membership and translation accesses over the configuration bus
    apb_access(1'b0, 16'h2000, '0, value);
    apb_access(1'b1, 16'h0010, 32'd1, value);
    apb_access(1'b1, 16'h0014, 32'hFFFF_FFFF, value);
    apb_access(1'b1, 16'h0018, 32'd0, value);
    apb_access(1'b1, 16'h001C, 32'h0000_0101, value);
    wait_table();
    apb_access(1'b1, 16'h0010, 32'h0000_0C05, value);
    apb_access(1'b1, 16'h001C, 32'h0000_0002, value);
    wait_table();
    apb_access(1'b0, 16'h0014, '0, value);
    apb_access(1'b0, 16'h1000, '0, value);

    // Frames that leave
    send_frames(8'hA5);
    repeat (100) @(posedge core_clk);

    checking = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      $display("slice %0d: %0d frames out, %0d events", s, frames_out[s], events[s]);
      if (frames_out[s] != 1 || events[s] != 2) begin
        errors++;
        $display("ERROR: slice %0d expected one frame out and two events", s);
      end
    end
    if (errors == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL: %0d unknown values", errors);
    $finish;
  end

  initial begin
    #200000.0;
    $display("ERROR: time-out");
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
