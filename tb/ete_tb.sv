// Self-checking testbench of ete_top
`timescale 1ns/1ps

module ete_tb;

  import ete_model_pkg::*;
  import ete_tb_pkg::*;

  localparam int SLICES        = 4;
  localparam int LATENCY_BOUND = 14;
  localparam int CLEAR_CYCLES  = 512;
  localparam int READY_CYCLES  = 530;
  localparam int BUSY_CYCLES   = 24;
  localparam int EVENT_SLACK   = 24;

  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_STATUS   = 16'h0004;
  localparam logic [15:0] ADDR_TBL_ADDR = 16'h0010;
  localparam logic [15:0] ADDR_TBL_LO   = 16'h0014;
  localparam logic [15:0] ADDR_TBL_HI   = 16'h0018;
  localparam logic [15:0] ADDR_TBL_CMD  = 16'h001C;

  // Run options
  string test_name;
  int    seed;
  real   core_period_ns;

  // Clocks and resets
  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
  real  apb_shift_ns;
  real  apb_half_ns;

  // APB
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Scan, held in functional mode
  logic        scan_en;
  logic        scan_mode;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  // Frame ports, one element per slice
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

`define ETE_TB_SLICE_PORTS(s) \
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
    `ETE_TB_SLICE_PORTS(0),
    `ETE_TB_SLICE_PORTS(1),
    `ETE_TB_SLICE_PORTS(2),
    `ETE_TB_SLICE_PORTS(3)
  );

`undef ETE_TB_SLICE_PORTS

  // Shared state
  ete_model  model;
  ete_random rng;
  ete_random junk;
  longint    core_cycle;
  longint    apb_cycle;
  int        errors;
  int        error_limit;
  bit        checking;

  // Reset bookkeeping
  int     core_reset_events;
  bit     core_released;
  longint core_release_cycle;
  real    core_fall_time;
  bit     status_ready_seen;
  bit     ready_seen_since_release [SLICES];

  // Drivers
  bm_item      send_queue    [SLICES][$];
  bm_item      drive_item    [SLICES];
  int          drive_beat    [SLICES];
  int          drive_gap     [SLICES];
  bit          drive_drop    [SLICES];
  expect_item  drive_expect  [SLICES];
  event_record drive_event   [SLICES];
  longint      drive_sop_cycle [SLICES];
  bit          abandon_on_reset;
  int          tails_at_reset;

  // Monitors
  expect_item  expect_queue  [SLICES][$];
  expect_item  watch_item    [SLICES];
  int          watch_beat    [SLICES];
  bit          watch_skip    [SLICES];
  longint      last_ready_low [SLICES];
  int          ready_percent [SLICES];
  longint      stall_until   [SLICES];
  bit          hold_pending  [SLICES];
  logic [151:0] hold_beat    [SLICES];

  // Counter events, per port
  event_record port_events [32][$];

  // Figures and statistics
  longint out_sop_cycles [SLICES][$];
  real    out_sop_times  [SLICES][$];
  int     max_latency;
  int     bound_checked;
  int     frames_sent;
  int     frames_out;
  int     frames_discarded;
  int     frames_edited;
  bit     require_long_bound;
  bit     require_all_bound;

  // Cycle-stamped record for comparing two runs of the same traffic
  bit     recording;
  longint record_base;
  stamp   out_stamps [SLICES][$];
  stamp   in_stamps  [SLICES][$];

  // APB bookkeeping
  logic [11:0] tbl_addr;
  logic [31:0] tbl_lo;
  logic [31:0] tbl_hi;
  logic [8:0]  tbl_cmd;
  longint      tbl_busy_until;
  longint      last_core_access_end;
  logic [7:0]  ready_history;
  logic [7:0]  not_ready_history;
  int          access_low  [3];
  int          refusals;
  int          busy_refusals;
  int          refusals_timed;
  int          access_high [3];

  typedef struct packed {
    logic         valid;
    logic [127:0] data;
    logic         sop;
    logic         eop;
    logic [3:0]   bytes;
    logic [4:0]   port;
    logic         err;
  } bm_beat_t;

  typedef struct {
    logic [31:0] rdata;
    bit          slverr;
    bit          abandoned;
    int          cycles;
    longint      start_core;
    longint      end_core;
    longint      start_apb;
    longint      end_apb;
    bit          ready_throughout;
    bit          not_ready_at_start;
    bit          status_ready_before;
    bit          resets_met;
    bit          reset_early;
    bit          not_ready_before;
  } apb_result_t;

  //--------------------------------------------------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
    if (errors >= error_limit) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic string cycle_range(int kind);
    if (access_high[kind] == 0) return "none";
    return $sformatf("%0d to %0d", access_low[kind], access_high[kind]);
  endfunction

  task automatic finish_run();
    $display("frames: %0d sent, %0d out, %0d discarded, %0d edited; %0d latency checks, largest %0d cycles",
             frames_sent, frames_out, frames_discarded, frames_edited, bound_checked, max_latency);
    $display("APB: %0d accesses, %0d refused with the core not ready or in reset, %0d table writes refused while busy",
             apb_served, refusals, busy_refusals);
    $display("APB cycles: APB domain %0s, top %0s, slice %0s; %0d refusals of 2 cycles", cycle_range(0),
             cycle_range(1), cycle_range(2), refusals_timed);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Clocks

  initial begin
    core_clk = 1'b0;
    #(1.0);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // APB clock, whose low phase can be stretched once to move it against core_clk
  initial begin
    apb_clk = 1'b0;
    #(3.1);
    forever begin
      #(apb_half_ns);
      apb_clk = 1'b1;
      #(apb_half_ns + apb_shift_ns);
      apb_shift_ns = 0.0;
      apb_clk = 1'b0;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge apb_clk) apb_cycle <= apb_cycle + 1;

  //--------------------------------------------------------------------------------------------------------------
  // Core readiness as the bench knows it

  // Edges of core_clk since core_rst_n rose, counted in a core_clk process before its update
  function automatic longint edges_since_release();
    return core_cycle + 1 - core_release_cycle;
  endfunction

  function automatic bit core_not_ready_sure();
    return !core_rst_n || !core_released || (core_cycle - core_release_cycle < CLEAR_CYCLES);
  endfunction

  function automatic bit core_ready_sure();
    return core_rst_n && core_released && (core_cycle - core_release_cycle > READY_CYCLES);
  endfunction

  always @(negedge core_rst_n) begin
    core_reset_events++;
    core_released = 1'b0;
    core_fall_time = $realtime;
    status_ready_seen = 1'b0;
    model.core_reset();
    for (int s = 0; s < SLICES; s++) begin
      expect_queue[s].delete();
      watch_item[s] = null;
      watch_skip[s] = 1'b0;
      drive_expect[s] = null;
      drive_event[s] = null;
      hold_pending[s] = 1'b0;
      if (abandon_on_reset) drive_drop[s] = 1'b1;
    end
    for (int p = 0; p < 32; p++) port_events[p].delete();
    tbl_addr = '0;
    tbl_lo = '0;
    tbl_hi = '0;
    tbl_cmd = '0;
    tbl_busy_until = 0;
  end

  always @(posedge core_rst_n) begin
    core_released = 1'b1;
    core_release_cycle = core_cycle;
    for (int s = 0; s < SLICES; s++) ready_seen_since_release[s] = 1'b0;
  end

  always @(posedge apb_clk) begin
    ready_history <= {ready_history[6:0], core_ready_sure()};
    not_ready_history <= {not_ready_history[6:0], core_not_ready_sure()};
    if (checking && !apb_rst_n && apb_pready !== 1'b0) fail("apb_pready is high while apb_rst_n is low");
  end

  //--------------------------------------------------------------------------------------------------------------
  // Frame drivers and monitors

  function automatic logic [127:0] beat_data(ete_frame frame, int beat);
    logic [127:0] data;
    logic [63:0]  filler = junk.next64();
    for (int k = 0; k < 16; k++) begin
      int index = 16 * beat + k;
      data[127 - 8 * k -: 8] = (index < frame.data.size()) ? frame.data[index] : filler[8 * (k % 8) +: 8];
    end
    return data;
  endfunction

  function automatic logic [63:0] digest(logic [127:0] data, logic [15:0] fields, int valid_bytes);
    logic [63:0] value = 64'hCBF2_9CE4_8422_2325;
    for (int k = 0; k < valid_bytes; k++) value = (value ^ 64'(data[127 - 8 * k -: 8])) * 64'h0000_0100_0000_01B3;
    value = (value ^ 64'(fields)) * 64'h0000_0100_0000_01B3;
    return value;
  endfunction

  function automatic int beat_bytes(logic eop, logic [3:0] bytes);
    if (!eop) return 16;
    return (bytes == 0) ? 16 : int'(bytes);
  endfunction

  // A beat taken at bm
  function automatic void bm_transfer(int s);
    bm_item   item = drive_item[s];
    int       beat = drive_beat[s];
    ete_frame frame;

    if (item == null) begin
      fail($sformatf("slice %0d: bm transfer without a beat offered", s));
      return;
    end
    frame = item.frame;

    if (!checking) begin
      // Before the first reset nothing is expected
    end else if (!core_rst_n || !core_released || edges_since_release() <= CLEAR_CYCLES) begin
      fail($sformatf("slice %0d: bm beat taken while the core is in reset or clearing", s));
    end else if (beat == 0) begin
      ete_result   result = model.process(frame);
      event_record record = new();
      record.port = frame.port;
      record.discard = result.discard;
      record.edited = result.edited;
      record.earliest = core_cycle;
      record.latest = core_cycle + EVENT_SLACK;
      port_events[frame.port].push_back(record);
      drive_event[s] = record;
      drive_sop_cycle[s] = core_cycle;
      frames_sent++;
      if (result.discard) begin
        frames_discarded++;
        drive_expect[s] = null;
      end else begin
        expect_item expected = new();
        expected.out = result.out;
        expected.in = frame;
        expected.label = item.label;
        expected.accept_cycle = core_cycle;
        expected.consecutive = (frame.beats() == 1);
        expected.tags_in = result.tags_in;
        expected.tags_out = result.tags_out;
        expect_queue[s].push_back(expected);
        drive_expect[s] = expected;
        if (result.edited) frames_edited++;
      end
    end else if (beat == 1) begin
      if (drive_expect[s] != null && core_cycle == drive_sop_cycle[s] + 1) drive_expect[s].consecutive = 1'b1;
      if (drive_event[s] != null) drive_event[s].latest = core_cycle + EVENT_SLACK;
    end

    if (recording) begin
      stamp entry = new();
      entry.cycle = core_cycle - record_base;
      entry.digest = digest(bm_data[s], {bm_sop[s], bm_eop[s], bm_eop[s] & bm_err[s], 8'(beat),
                                         bm_sop[s] ? bm_port[s] : 5'd0}, beat_bytes(bm_eop[s], bm_bytes[s]));
      in_stamps[s].push_back(entry);
    end

    drive_beat[s]++;
    if (drive_beat[s] >= frame.beats()) begin
      drive_item[s] = null;
      drive_expect[s] = null;
      drive_event[s] = null;
    end else begin
      drive_gap[s] = item.gap_before(drive_beat[s]);
    end
  endfunction

  // The beat offered next at bm
  function automatic bm_beat_t bm_next(int s);
    bm_beat_t beat;
    bm_item   item;
    ete_frame frame;
    int       index;
    int       last;

    beat.valid = 1'b0;
    beat.data = {junk.next64(), junk.next64()};
    beat.sop = junk.next32() % 2 == 1;
    beat.eop = junk.next32() % 2 == 1;
    beat.bytes = 4'(junk.next32());
    beat.port = 5'(junk.next32());
    beat.err = junk.next32() % 2 == 1;

    if (drive_item[s] == null && send_queue[s].size() > 0) begin
      drive_item[s] = send_queue[s].pop_front();
      drive_beat[s] = 0;
      drive_gap[s] = drive_item[s].gap_before(0);
    end
    item = drive_item[s];
    if (item == null) return beat;
    if (drive_gap[s] > 0) begin
      drive_gap[s]--;
      return beat;
    end

    // Fields that the port ignores keep their random values
    frame = item.frame;
    index = drive_beat[s];
    last = frame.beats() - 1;
    beat.valid = 1'b1;
    beat.data = beat_data(frame, index);
    beat.sop = index == 0;
    beat.eop = index == last;
    if (index == last) beat.bytes = 4'(frame.data.size() % 16);
    if (index == 0) beat.port = frame.port;
    if (index == last) beat.err = frame.err;
    return beat;
  endfunction

  // A beat leaving at mac
  function automatic void mac_transfer(int s);
    expect_item expected;
    ete_frame   frame;
    int         beat;
    int         last;
    int         length;
    int         valid_bytes;

    if (!core_rst_n || !core_released || edges_since_release() <= CLEAR_CYCLES) begin
      fail($sformatf("slice %0d: mac beat sent while the core is in reset or clearing", s));
      return;
    end

    if (recording) begin
      stamp entry = new();
      entry.cycle = core_cycle - record_base;
      entry.digest = digest(mac_data[s], {1'b0, mac_sop[s], mac_eop[s], mac_bytes[s], mac_port[s], mac_err[s],
                                          3'd0}, beat_bytes(mac_eop[s], mac_bytes[s]));
      out_stamps[s].push_back(entry);
    end

    if (watch_skip[s]) begin
      if (mac_sop[s]) watch_skip[s] = 1'b0;
      else begin
        if (mac_eop[s]) watch_skip[s] = 1'b0;
        return;
      end
    end

    if (watch_item[s] != null && mac_sop[s]) begin
      fail($sformatf("slice %0d: sop inside a frame, expected beat %0d of %s", s, watch_beat[s],
                     watch_item[s].out.describe()));
      watch_item[s] = null;
    end

    if (watch_item[s] == null) begin
      longint latency;
      bit     eligible;
      if (!mac_sop[s]) begin
        fail($sformatf("slice %0d: mac beat without sop outside a frame", s));
        watch_skip[s] = !mac_eop[s];
        return;
      end
      if (expect_queue[s].size() == 0) begin
        fail($sformatf("slice %0d: unexpected frame at mac, port %0d", s, mac_port[s]));
        watch_skip[s] = !mac_eop[s];
        return;
      end
      watch_item[s] = expect_queue[s].pop_front();
      watch_beat[s] = 0;
      out_sop_cycles[s].push_back(core_cycle);
      out_sop_times[s].push_back($realtime);
      frames_out++;
      expected = watch_item[s];
      latency = core_cycle - expected.accept_cycle;
      eligible = expected.consecutive && last_ready_low[s] < expected.accept_cycle;
      if (eligible) begin
        bound_checked++;
        if (latency > max_latency) max_latency = int'(latency);
        if (latency > LATENCY_BOUND) begin
          fail($sformatf("slice %0d: latency %0d cycles over the bound of %0d (%s, %0d tags in, %0d out; %s)",
                         s, latency, LATENCY_BOUND, expected.label, expected.tags_in, expected.tags_out,
                         expected.in.describe()));
        end
      end else if (require_all_bound || (require_long_bound && expected.in.data.size() >= 60)) begin
        fail($sformatf("slice %0d: frame not checked for latency (first beats %0s, mac_ready low at %0d; %s)",
                       s, expected.consecutive ? "consecutive" : "apart", last_ready_low[s],
                       expected.in.describe()));
      end
    end

    expected = watch_item[s];
    frame = expected.out;
    beat = watch_beat[s];
    length = frame.data.size();
    last = frame.beats() - 1;
    valid_bytes = (beat == last) ? length - 16 * last : 16;

    for (int k = 0; k < valid_bytes; k++) begin
      logic [7:0] seen = mac_data[s][127 - 8 * k -: 8];
      if (seen !== frame.data[16 * beat + k]) begin
        fail($sformatf("slice %0d: byte %0d is %02x, expected %02x (%s; in %s; out %s)", s, 16 * beat + k, seen,
                       frame.data[16 * beat + k], expected.label, expected.in.describe(), frame.describe()));
        break;
      end
    end
    if (mac_eop[s] !== (beat == last)) begin
      fail($sformatf("slice %0d: eop %0d on beat %0d of a %0d-byte frame (%s; in %s)", s, mac_eop[s], beat,
                     length, expected.label, expected.in.describe()));
    end
    if (mac_port[s] !== frame.port) begin
      fail($sformatf("slice %0d: port %0d on beat %0d, expected %0d", s, mac_port[s], beat, frame.port));
    end
    if (mac_bytes[s] !== ((beat == last) ? 4'(length % 16) : 4'd0)) begin
      fail($sformatf("slice %0d: bytes %0d on beat %0d of a %0d-byte frame", s, mac_bytes[s], beat, length));
    end
    if (mac_err[s] !== ((beat == last) ? frame.err : 1'b0)) begin
      fail($sformatf("slice %0d: err %0d on beat %0d of %0d, expected %0d", s, mac_err[s], beat, last,
                     (beat == last) ? frame.err : 1'b0));
    end

    watch_beat[s]++;
    if (mac_eop[s] || beat == last) begin
      watch_item[s] = null;
      if (!mac_eop[s]) watch_skip[s] = 1'b1;
    end
  endfunction

  for (genvar s = 0; s < SLICES; s++) begin : g_slice

    // Driver
    always @(posedge core_clk) begin
      bm_beat_t next;
      bit       free;

      if (bm_valid[s] === 1'b1 && bm_ready[s] === 1'b1) bm_transfer(s);
      free = bm_valid[s] !== 1'b1 || bm_ready[s] === 1'b1;
      if (drive_drop[s]) begin
        drive_drop[s] = 1'b0;
        drive_item[s] = null;
        free = 1'b1;
      end
      if (free) begin
        next = bm_next(s);
        bm_valid[s] <= next.valid;
        bm_data[s]  <= next.data;
        bm_sop[s]   <= next.sop;
        bm_eop[s]   <= next.eop;
        bm_bytes[s] <= next.bytes;
        bm_port[s]  <= next.port;
        bm_err[s]   <= next.err;
      end
    end

    // Monitor and mac_ready
    always @(posedge core_clk) begin
      logic [151:0] fields;
      bit           ready;

      fields = {mac_data[s], mac_sop[s], mac_eop[s], mac_bytes[s], mac_port[s], mac_err[s], 12'd0};
      if (mac_eop[s] === 1'b1) begin
        for (int k = 0; k < 16; k++) begin
          if (k >= beat_bytes(1'b1, mac_bytes[s])) fields[151 - 8 * k -: 8] = '0;
        end
      end
      if (mac_ready[s] !== 1'b1) last_ready_low[s] = core_cycle;

      if (checking) begin
        if (core_not_ready_sure_edge()) begin
          if (bm_ready[s] !== 1'b0) fail($sformatf("slice %0d: bm_ready high while the core is in reset or clearing", s));
          if (mac_valid[s] !== 1'b0) fail($sformatf("slice %0d: mac_valid high while the core is in reset or clearing", s));
        end
        if (core_rst_n && core_released && bm_ready[s] === 1'b1) ready_seen_since_release[s] = 1'b1;
        if (core_rst_n && core_released && edges_since_release() == READY_CYCLES + 1 && !ready_seen_since_release[s]) begin
          fail($sformatf("slice %0d: bm_ready still low %0d cycles after the core reset ended", s, READY_CYCLES));
        end
        if (hold_pending[s] && core_rst_n) begin
          if (mac_valid[s] !== 1'b1) fail($sformatf("slice %0d: mac_valid fell before the beat was taken", s));
          else if (fields !== hold_beat[s]) fail($sformatf("slice %0d: mac beat changed before it was taken", s));
        end
        if (mac_valid[s] === 1'b1 && mac_ready[s] === 1'b1) mac_transfer(s);
      end
      hold_pending[s] = checking && core_rst_n && mac_valid[s] === 1'b1 && mac_ready[s] !== 1'b1;
      hold_beat[s] = fields;

      // mac_ready for the next cycle
      if (core_cycle + 1 < stall_until[s]) ready = 1'b0;
      else if (ready_percent[s] >= 100) ready = 1'b1;
      else ready = junk.range(0, 99) < ready_percent[s];
      mac_ready[s] <= ready;
    end

  end

  // Same test as core_not_ready_sure, evaluated in a core_clk process before its update
  function automatic bit core_not_ready_sure_edge();
    return !core_rst_n || !core_released || edges_since_release() <= CLEAR_CYCLES;
  endfunction

  //--------------------------------------------------------------------------------------------------------------
  // APB master

  function automatic int access_class(logic [15:0] address);
    if (address <= ADDR_STATUS + 3) return 0;
    if ((address >= ADDR_TBL_ADDR && address <= ADDR_TBL_CMD + 3) || address[15:8] == 8'h10) return 1;
    if (address[15:10] == 6'b001000) return 2;
    return 3;
  endfunction

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output apb_result_t result);
    int  resets_before;
    real access_time;

    result = '{default: '0};
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? wdata : junk.next32();
    resets_before = core_reset_events;
    result.start_core = core_cycle;
    result.start_apb = apb_cycle;
    result.not_ready_at_start = core_not_ready_sure();
    result.ready_throughout = &{ready_history[4:0], core_ready_sure()};
    result.status_ready_before = status_ready_seen;
    result.not_ready_before = not_ready_history[0] && core_not_ready_sure();

    @(posedge apb_clk);
    access_time = $realtime;
    if (!apb_rst_n) result.abandoned = 1'b1;
    else apb_penable <= 1'b1;
    while (!result.abandoned) begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        result.abandoned = 1'b1;
        break;
      end
      result.cycles++;
      result.ready_throughout &= core_ready_sure();
      if (apb_pready === 1'b1) break;
      if (result.cycles >= 64) begin
        fail($sformatf("APB access to %04x got no apb_pready in 64 cycles", address));
        result.abandoned = 1'b1;
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr <= 16'(junk.next32());
    apb_pwdata <= junk.next32();
    result.rdata = apb_prdata;
    result.slverr = apb_pslverr === 1'b1;
    result.end_core = core_cycle;
    result.end_apb = apb_cycle;
    result.resets_met = core_reset_events != resets_before || !core_rst_n;
    result.reset_early = result.resets_met && (core_fall_time <= access_time);
  endtask

  // Counter bounds for a read that may meet increments
  function automatic void counter_bounds(int port, bit edit, longint start_core, longint end_core,
                                         output int low, output int high);
    low = 0;
    high = 0;
    foreach (port_events[port][n]) begin
      event_record record = port_events[port][n];
      bit counts = edit ? record.edited : record.discard;
      if (!counts) continue;
      if (record.latest < start_core) low++;
      if (record.earliest <= end_core) high++;
    end
  endfunction

  // Checks one completed access and follows it in the model
  function automatic void apb_check(bit write, logic [15:0] address, logic [31:0] wdata, apb_result_t result);
    int  kind = access_class(address);
    bit  core_target = kind == 1 || kind == 2;
    bit  busy_possible = result.start_core <= tbl_busy_until;
    bit  table_register = address >= ADDR_TBL_ADDR && address <= ADDR_TBL_CMD + 3;
    bit  must_error;
    bit  may_error;
    bit  effect;
    string what = $sformatf("APB %0s %04x", write ? "write" : "read", address);

    if (result.abandoned) return;

    // Error response
    must_error = (kind == 1 || kind == 2) && (result.not_ready_at_start || result.reset_early);
    may_error = core_target && (result.resets_met ||
                                !(result.ready_throughout || result.status_ready_before) ||
                                (write && table_register && busy_possible));
    if (must_error && !result.slverr) fail($sformatf("%s: no apb_pslverr although the core was not ready", what));
    if (!must_error && !may_error && result.slverr) fail($sformatf("%s: unexpected apb_pslverr", what));
    if (result.slverr) begin
      if (write && table_register && busy_possible && !must_error) busy_refusals++;
      else refusals++;
    end

    // Access time against the interface table, at the stated APB clock. A refusal follows the synchronized
    // core-ready status, which lags the core by two APB edges, so it is timed only when the core was surely not
    // ready from the edge before the access started; one that meets the status changing is not timed.
    if (apb_half_ns == 10.0 && !(core_target && result.resets_met)) begin
      int low = 2;
      int high = 2;
      int idle = int'(result.start_apb - last_core_access_end);
      bit timed = 1'b1;
      bit refused = result.slverr && !result.ready_throughout;
      if (core_target && !refused) begin
        low = (kind == 1) ? 5 : 7;
        high = (kind == 1) ? 7 : 8;
        if (idle < 3) high += 3 - idle;
      end
      if (refused) timed = result.not_ready_before;
      if (refused && timed) refusals_timed++;
      if (timed && !refused) begin
        if (result.cycles < access_low[kind % 3]) access_low[kind % 3] = result.cycles;
        if (result.cycles > access_high[kind % 3]) access_high[kind % 3] = result.cycles;
      end
      if (timed && (result.cycles < low || result.cycles > high)) begin
        fail($sformatf("%s took %0d APB cycles, outside %0d to %0d (%0d idle cycles after the last core access%0s)",
                       what, result.cycles, low, high, idle, refused ? ", refused" : ""));
      end
    end
    if (!core_target && result.slverr) fail($sformatf("%s: apb_pslverr from an APB-domain address", what));

    // Effect
    effect = !result.slverr && !result.resets_met;
    if (write && effect) begin
      if (address[15:2] == ADDR_TBL_ADDR[15:2]) tbl_addr = wdata[11:0];
      else if (address[15:2] == ADDR_TBL_LO[15:2]) tbl_lo = wdata;
      else if (address[15:2] == ADDR_TBL_HI[15:2]) tbl_hi = wdata;
      else if (address[15:2] == ADDR_TBL_CMD[15:2]) begin
        tbl_cmd = {wdata[8], 6'd0, wdata[1:0]};
        tbl_busy_until = result.end_core + BUSY_CYCLES;
        if (wdata[1:0] == 2'd1) model.table_write(wdata[8], tbl_addr, {tbl_hi, tbl_lo});
        if (wdata[1:0] == 2'd2) {tbl_hi, tbl_lo} = model.table_read(wdata[8], tbl_addr);
      end else if (address[15:10] == 6'b001000) begin
        model.slice_write(int'(address[9:8]), int'(address[7:2]), wdata);
      end
    end

    // Read data
    if (!write && effect) begin
      logic [31:0] expected = '0;
      logic [31:0] mask = '1;
      bit          known = 1'b1;
      if (address[15:2] == ADDR_ID[15:2]) expected = ID_VALUE;
      else if (address[15:2] == ADDR_STATUS[15:2]) begin
        if (result.ready_throughout) expected = 32'd1;
        else if (result.not_ready_at_start && core_not_ready_sure()) expected = 32'd0;
        else known = 1'b0;
      end else if (address[15:2] == ADDR_TBL_ADDR[15:2]) expected = {20'd0, tbl_addr};
      else if (address[15:2] == ADDR_TBL_LO[15:2]) begin
        expected = tbl_lo;
        known = !busy_possible;
      end else if (address[15:2] == ADDR_TBL_HI[15:2]) begin
        expected = tbl_hi;
        known = !busy_possible;
      end else if (address[15:2] == ADDR_TBL_CMD[15:2]) begin
        expected = {23'd0, tbl_cmd};
        if (busy_possible) mask[31] = 1'b0;
      end else if (address[15:8] == 8'h10) begin
        int low;
        int high;
        counter_bounds(int'(address[7:3]), address[2], result.start_core, result.end_core, low, high);
        known = 1'b0;
        if (result.rdata < low || result.rdata > high) begin
          fail($sformatf("%s: counter %0d, expected %0d to %0d", what, result.rdata, low, high));
        end
      end else if (address[15:10] == 6'b001000) begin
        expected = model.slice_read(int'(address[9:8]), int'(address[7:2]));
      end
      if (known && ((result.rdata ^ expected) & mask) != 0) begin
        fail($sformatf("%s: read %08x, expected %08x", what, result.rdata, expected & mask));
      end
      if (address[15:2] == ADDR_STATUS[15:2] && result.rdata[0]) status_ready_seen = 1'b1;

      // Busy seen clear: the operation ended before this read was taken
      if (address[15:2] == ADDR_TBL_CMD[15:2] && !result.rdata[31] && busy_possible) tbl_busy_until = result.start_core;
    end
  endfunction

  // One process drives every access, so that the access code exists once
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] wdata;
    bit          check;
  } apb_request_t;

  apb_request_t apb_requests[$];
  apb_result_t  apb_last_result;
  int           apb_posted;
  int           apb_served;

  // Nothing is served at time zero, before the run control has set the counts
  always begin
    apb_request_t request;
    apb_result_t  result;
    wait (apb_posted != apb_served && $realtime > 0.0);
    request = apb_requests.pop_front();
    apb_access(request.write, request.address, request.wdata, result);
    if (request.check) apb_check(request.write, request.address, request.wdata, result);
    if (!result.abandoned && access_class(request.address) inside {1, 2}) last_core_access_end = result.end_apb;
    apb_last_result = result;
    apb_served++;
  end

  task automatic apb_call(bit write, logic [15:0] address, logic [31:0] wdata, bit check, output apb_result_t result);
    apb_request_t request;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.check = check;
    apb_requests.push_back(request);
    apb_posted++;
    wait (apb_served == apb_posted);
    result = apb_last_result;
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] value);
    apb_result_t result;
    apb_call(1'b1, address, value, 1'b1, result);
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] value);
    apb_result_t result;
    apb_call(1'b0, address, '0, 1'b1, result);
    value = result.rdata;
  endtask

  task automatic apb_expect_error(bit write, logic [15:0] address, logic [31:0] value);
    apb_result_t result;
    apb_call(write, address, value, 1'b1, result);
    if (!result.slverr) fail($sformatf("APB %04x: expected apb_pslverr", address));
  endtask

  function automatic logic [15:0] slice_address(int s, int r);
    return 16'h2000 + 16'(s * 'h100) + 16'(4 * r);
  endfunction

  task automatic slice_write(int s, int r, logic [31:0] value);
    apb_write(slice_address(s, r), value);
  endtask

  task automatic wait_table();
    logic [31:0] value;
    int          polls = 0;
    do begin
      apb_read(ADDR_TBL_CMD, value);
      polls++;
      if (polls > 16) begin
        fail("TBL_CMD busy did not clear");
        break;
      end
    end while (value[31]);
  endtask

  task automatic table_write(bit membership, logic [11:0] address, logic [63:0] data);
    apb_write(ADDR_TBL_ADDR, {20'd0, address});
    apb_write(ADDR_TBL_LO, data[31:0]);
    apb_write(ADDR_TBL_HI, data[63:32]);
    apb_write(ADDR_TBL_CMD, {23'd0, membership, 8'd1});
    wait_table();
  endtask

  task automatic table_read(bit membership, logic [11:0] address, output logic [63:0] data);
    logic [63:0] expected = model.table_read(membership, address);
    apb_write(ADDR_TBL_ADDR, {20'd0, address});
    apb_write(ADDR_TBL_CMD, {23'd0, membership, 8'd2});
    wait_table();
    apb_read(ADDR_TBL_LO, data[31:0]);
    apb_read(ADDR_TBL_HI, data[63:32]);
  endtask

  function automatic logic [11:0] xlate_address(logic [4:0] port, logic [11:0] vid, int way);
    return {port[4:3], 1'(way), ete_model::hash(way, port, vid)};
  endfunction

  task automatic xlate_write(int way, logic [63:0] entry);
    table_write(1'b0, xlate_address(entry[62:58], entry[57:46], way), entry);
  endtask

  task automatic vlan_write(logic [11:0] vid, logic [31:0] member, logic [31:0] untagged);
    table_write(1'b1, vid, {untagged, member});
  endtask

  // Every counter against the model, with the traffic drained
  task automatic check_counters(int first = 0, int last = 31);
    logic [31:0] value;
    for (int p = first; p <= last; p++) begin
      apb_read(16'h1000 + 16'(8 * p), value);
      if (value !== model.disc_count[p]) fail($sformatf("DISC_CNT[%0d] is %0d, expected %0d", p, value, model.disc_count[p]));
      apb_read(16'h1004 + 16'(8 * p), value);
      if (value !== model.edit_count[p]) fail($sformatf("EDIT_CNT[%0d] is %0d, expected %0d", p, value, model.edit_count[p]));
    end
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Sequencing helpers

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_apb(int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  // Poll STATUS until the core is ready
  task automatic wait_ready();
    logic [31:0] value;
    int          polls = 0;
    do begin
      apb_read(ADDR_STATUS, value);
      polls++;
      if (polls > 400) begin
        fail("STATUS.core_ready did not rise");
        break;
      end
    end while (!value[0]);
  endtask

  // Core reset of the given length, asserted and released between clock edges
  task automatic pulse_core_reset(int cycles);
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_period_ns * 0.4);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(int cycles);
    @(posedge apb_clk);
    #(7.0);
    apb_rst_n = 1'b0;
    repeat (cycles) @(posedge apb_clk);
    #(6.0);
    apb_rst_n = 1'b1;
  endtask

  // Start with both resets released, so that their synchronized copies rise and a falling edge reaches every
  // register with an asynchronous reset; nothing is judged before the resets are asserted
  task automatic reset_edge();
    wait_core(8);
    wait_apb(2);
    #(2.0);
  endtask

  task automatic power_on();
    reset_edge();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    wait_core(2);
    checking = 1'b1;
    wait_core(6);
    #(core_period_ns * 0.4);
    core_rst_n = 1'b1;
    wait_apb(1);
    #(5.0);
    apb_rst_n = 1'b1;
    wait_ready();
  endtask

  function automatic bit traffic_idle();
    for (int s = 0; s < SLICES; s++) begin
      if (send_queue[s].size() > 0 || drive_item[s] != null || expect_queue[s].size() > 0 || watch_item[s] != null) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Wait for every queued frame to leave, then for the last events to be counted
  task automatic drain(int limit = 20000);
    int waited = 0;
    while (!traffic_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        for (int s = 0; s < SLICES; s++) begin
          if (expect_queue[s].size() > 0 || watch_item[s] != null) begin
            fail($sformatf("slice %0d: %0d frames still expected after %0d cycles, first %s", s,
                           expect_queue[s].size() + (watch_item[s] != null),
                           limit, (watch_item[s] != null) ? watch_item[s].in.describe() :
                           (expect_queue[s].size() > 0 ? expect_queue[s][0].in.describe() : "")));
          end
          if (send_queue[s].size() > 0 || drive_item[s] != null) begin
            fail($sformatf("slice %0d: %0d frames not taken at bm after %0d cycles", s,
                           send_queue[s].size() + (drive_item[s] != null), limit));
          end
          send_queue[s].delete();
          expect_queue[s].delete();
          drive_item[s] = null;
          watch_item[s] = null;
        end
        break;
      end
    end
    wait_core(EVENT_SLACK + 8);
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Frames

  function automatic logic [31:0] make_tag(logic [15:0] tpid, logic [11:0] vid, logic [3:0] pcp_dei = 4'd0);
    return {tpid, pcp_dei, vid};
  endfunction

  function automatic ete_frame build_frame(int port, int length, logic [31:0] tags[$],
                                           logic [15:0] ethertype = 16'h0800, bit err = 1'b0);
    ete_frame frame = new(5'(port), err);
    for (int n = 0; n < 12; n++) frame.data.push_back(8'(rng.next32()));
    foreach (tags[t]) begin
      for (int k = 3; k >= 0; k--) frame.data.push_back(tags[t][8 * k +: 8]);
    end
    frame.data.push_back(ethertype[15:8]);
    frame.data.push_back(ethertype[7:0]);
    while (frame.data.size() < length) frame.data.push_back(8'(rng.next32()));
    while (frame.data.size() > length) void'(frame.data.pop_back());
    return frame;
  endfunction

  function automatic ete_frame plain_frame(int port, int length);
    logic [31:0] none[$];
    return build_frame(port, length, none);
  endfunction

  function automatic void send(int s, ete_frame frame, string label = "", int first_gap = 0, int beat_gap = 0);
    bm_item item = new(frame, label);
    item.gap.push_back(first_gap);
    if (beat_gap > 0) item.gap.push_back(beat_gap);
    send_queue[s].push_back(item);
  endfunction

  //--------------------------------------------------------------------------------------------------------------
  // Tests

  `include "tb/ete_tb_tests.svh"

  //--------------------------------------------------------------------------------------------------------------
  // Run control

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 8.695;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 20;

    model = new();
    rng = new(seed);
    junk = new(seed + 1000);
    errors = 0;
    checking = 1'b0;
    core_cycle = 0;
    apb_cycle = 0;
    apb_shift_ns = 0.0;
    apb_half_ns = 10.0;
    apb_posted = 0;
    apb_served = 0;
    refusals = 0;
    busy_refusals = 0;
    refusals_timed = 0;
    core_reset_events = 0;
    core_released = 1'b0;
    core_release_cycle = 0;
    core_fall_time = 0.0;
    status_ready_seen = 1'b0;
    abandon_on_reset = 1'b0;
    tails_at_reset = 0;
    max_latency = 0;
    bound_checked = 0;
    frames_sent = 0;
    frames_out = 0;
    frames_discarded = 0;
    frames_edited = 0;
    require_long_bound = 1'b0;
    require_all_bound = 1'b0;
    recording = 1'b0;
    record_base = 0;
    tbl_addr = '0;
    tbl_lo = '0;
    tbl_hi = '0;
    tbl_cmd = '0;
    tbl_busy_until = 0;
    last_core_access_end = -100;
    ready_history = '0;
    not_ready_history = '0;
    for (int k = 0; k < 3; k++) begin
      access_low[k] = 1000;
      access_high[k] = 0;
    end
    feed_profile = 0;
    feed_stop = 1'b1;
    value_sink = '0;
    for (int s = 0; s < SLICES; s++) begin
      feed_count[s] = 0;
      drive_item[s] = null;
      drive_beat[s] = 0;
      drive_gap[s] = 0;
      drive_drop[s] = 1'b0;
      drive_expect[s] = null;
      drive_event[s] = null;
      drive_sop_cycle[s] = 0;
      watch_item[s] = null;
      watch_beat[s] = 0;
      watch_skip[s] = 1'b0;
      last_ready_low[s] = 0;
      ready_percent[s] = 100;
      stall_until[s] = 0;
      hold_pending[s] = 1'b0;
      hold_beat[s] = '0;
      ready_seen_since_release[s] = 1'b0;
      bm_valid[s] = 1'b0;
      bm_data[s] = '0;
      bm_sop[s] = 1'b0;
      bm_eop[s] = 1'b0;
      bm_bytes[s] = '0;
      bm_port[s] = '0;
      bm_err[s] = 1'b0;
      mac_ready[s] = 1'b1;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;

    note($sformatf("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period_ns));
    case (test_name)
      "workload":       test_workload();
      "latency":        test_latency();
      "tables":         test_tables();
      "corner":         test_corner();
      "stalls":         test_stalls();
      "apb":            test_apb();
      "random":         test_random();
      "reset_core":     test_reset_core();
      "reset_apb":      test_reset_apb();
      "reset_both":     test_reset_both();
      "reset_alone":    test_reset_alone();
      "reset_minimum":  test_reset_minimum();
      "reset_transfer": test_reset_transfer();
      "resets":         begin
        test_reset_alone();
        test_reset_minimum();
        test_reset_transfer();
      end
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 2000.0;
    #(limit_us * 1000.0);
    $display("ERROR: watchdog expired after %0.1f us of simulated time", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
