// Testbench of ete_slice alone, with a membership responder of any in-order latency
`timescale 1ns/1ps

module ete_slice_tb;

  localparam int MAX_FRAMES       = 4096;
  localparam int MAX_BYTES        = 256;
  localparam int MAX_OUTSTANDING  = 3;
  localparam int REQUEST_SPACING  = 4;
  localparam int RESET_CYCLES     = 8;
  localparam int CLEAR_CYCLES     = 512;
  localparam int READY_CYCLES     = 530;
  localparam int STALL_LIMIT      = 1000;
  localparam int DRAIN_CYCLES     = 64;

  localparam logic [15:0] S_TPID     = 16'h88A8;
  localparam logic [15:0] C_TPID     = 16'h8100;
  localparam logic [15:0] EXTRA_TPID = 16'h9100;
  localparam logic [11:0] RESET_PVID = 12'd1;

  // Run options
  string  test_name;
  int     seed;
  real    period_ns;
  int     frame_count;
  int     latency_min;
  int     latency_max;
  longint cycle_limit;
  int     error_limit;
  bit     random_traffic;
  bit     trace;

  // Slice ports
  logic         core_clk;
  logic         core_rst_n;
  logic         bm_valid;
  logic         bm_ready;
  logic [127:0] bm_data;
  logic         bm_sop;
  logic         bm_eop;
  logic [3:0]   bm_bytes;
  logic [4:0]   bm_port;
  logic         bm_err;
  logic         mac_valid;
  logic         mac_ready;
  logic [127:0] mac_data;
  logic         mac_sop;
  logic         mac_eop;
  logic [3:0]   mac_bytes;
  logic [4:0]   mac_port;
  logic         mac_err;
  logic         mbr_req_valid;
  logic [11:0]  mbr_req_vid;
  logic [2:0]   mbr_req_port;
  logic         mbr_rsp_valid;
  logic         mbr_rsp_member;
  logic         mbr_rsp_untagged;
  logic         cfg_sel;
  logic         cfg_write;
  logic [10:0]  cfg_addr;
  logic [63:0]  cfg_wdata;
  logic         cfg_ack;
  logic [63:0]  cfg_rdata;
  logic         evt_valid;
  logic [2:0]   evt_port;
  logic         evt_discard;
  logic         evt_edit;
  logic         scan_en;
  logic         scan_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  ete_slice dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .bm_valid         (bm_valid),
    .bm_ready         (bm_ready),
    .bm_data          (bm_data),
    .bm_sop           (bm_sop),
    .bm_eop           (bm_eop),
    .bm_bytes         (bm_bytes),
    .bm_port          (bm_port),
    .bm_err           (bm_err),
    .mac_valid        (mac_valid),
    .mac_ready        (mac_ready),
    .mac_data         (mac_data),
    .mac_sop          (mac_sop),
    .mac_eop          (mac_eop),
    .mac_bytes        (mac_bytes),
    .mac_port         (mac_port),
    .mac_err          (mac_err),
    .mbr_req_valid    (mbr_req_valid),
    .mbr_req_vid      (mbr_req_vid),
    .mbr_req_port     (mbr_req_port),
    .mbr_rsp_valid    (mbr_rsp_valid),
    .mbr_rsp_member   (mbr_rsp_member),
    .mbr_rsp_untagged (mbr_rsp_untagged),
    .cfg_sel          (cfg_sel),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .evt_valid        (evt_valid),
    .evt_port         (evt_port),
    .evt_discard      (evt_discard),
    .evt_edit         (evt_edit),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Frames, indexed by their order at bm
  int         frame_port      [MAX_FRAMES];
  int         frame_length    [MAX_FRAMES];
  bit         frame_err       [MAX_FRAMES];
  logic [7:0] frame_data      [MAX_FRAMES][MAX_BYTES];
  int         frame_tags      [MAX_FRAMES];
  int         frame_vid       [MAX_FRAMES];
  bit         frame_answered  [MAX_FRAMES];
  bit         frame_member    [MAX_FRAMES];
  bit         frame_untagged  [MAX_FRAMES];
  int         expected_length [MAX_FRAMES];
  logic [7:0] expected_data   [MAX_FRAMES][MAX_BYTES];
  bit         frame_edited    [MAX_FRAMES];

  // Progress through the frames
  longint cycle;
  longint release_cycle;
  longint ready_cycle;
  longint last_progress;
  int     errors;
  int     frames_started;
  int     offer_frame;
  int     offer_beat;
  bit     offering;
  bit     bm_taken;
  int     requests;
  int     answers;
  int     outstanding;
  int     most_outstanding;
  longint last_request;
  longint last_due;
  longint due_cycle      [$];
  bit     answer_member  [$];
  bit     answer_untagged[$];
  int     events;
  int     out_next;
  int     frames_out;
  int     frames_discarded;
  int     frames_edited;
  int     stall_left;

  // Output frame being collected
  bit         out_open;
  int         out_length;
  logic [4:0] out_port;
  logic [7:0] out_data [MAX_BYTES];

  //--------------------------------------------------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (errors >= error_limit) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void finish_run();
    $display("- %0d frames offered, %0d left, %0d discarded, %0d edited, %0d events, %0d requests, %0d answers",
             frames_started, frames_out, frames_discarded, frames_edited, events, requests, answers);
    $display("- answers %0d to %0d cycles after their requests, at most %0d outstanding, %0d cycles",
             latency_min, latency_max, most_outstanding, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  //--------------------------------------------------------------------------------------------------------------
  // Random numbers

  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int one_in);
    return random_word() % one_in == 0;
  endfunction

  //--------------------------------------------------------------------------------------------------------------
  // Frames and their expected edit

  function automatic bit is_tag(int n, int at);
    logic [15:0] tpid;
    if (at + 4 > frame_length[n]) return 0;
    tpid = {frame_data[n][at], frame_data[n][at + 1]};
    return tpid == S_TPID || tpid == C_TPID || tpid == EXTRA_TPID;
  endfunction

  // The destination address and the first body bytes carry the frame's number, so an output frame can be named
  function automatic void make_frame(int n, int port, int length, logic [15:0] tpid, logic [15:0] tci, bit err);
    int body;
    frame_port[n] = port;
    frame_length[n] = length;
    frame_err[n] = err;
    for (int i = 0; i < MAX_BYTES; i++) frame_data[n][i] = 8'(n * 7 + i * 13 + 5);
    frame_data[n][0] = 8'h02;
    frame_data[n][1] = 8'h00;
    {frame_data[n][2], frame_data[n][3], frame_data[n][4], frame_data[n][5]} = 32'(n);
    frame_data[n][6] = 8'h02;
    frame_data[n][7] = 8'hE7;
    frame_data[n][8] = 8'hE0;
    frame_data[n][9] = 8'(port);
    if (tpid != 16'h0) begin
      {frame_data[n][12], frame_data[n][13]} = tpid;
      {frame_data[n][14], frame_data[n][15]} = tci;
      body = 16;
    end else begin
      body = 12;
    end
    {frame_data[n][body], frame_data[n][body + 1]} = 16'h0800;
    {frame_data[n][body + 2], frame_data[n][body + 3], frame_data[n][body + 4], frame_data[n][body + 5]} = 32'(n);

    frame_tags[n] = 0;
    if (is_tag(n, 12)) frame_tags[n] = 1;
    if (frame_tags[n] == 1 && is_tag(n, 16)) frame_tags[n] = 2;
    frame_vid[n] = (frame_tags[n] > 0) ? int'({frame_data[n][14][3:0], frame_data[n][15]}) : int'(RESET_PVID);
  endfunction

  // With no translation entry the stack is the parsed tags, and the reset remap tables are the identity, so the
  // untagged rule alone can change the frame
  function automatic void expect_frame(int n);
    int drop;
    int length;
    length = frame_length[n];
    drop = (frame_untagged[n] && frame_tags[n] > 0) ? 1 : 0;
    if (length < 12) drop = 0;
    expected_length[n] = length - 4 * drop;
    for (int i = 0; i < expected_length[n]; i++)
      expected_data[n][i] = (i < 12) ? frame_data[n][i] : frame_data[n][i + 4 * drop];
    frame_edited[n] = drop != 0;
  endfunction

  function automatic void make_frames();
    for (int n = 0; n < frame_count; n++) begin
      case (test_name)
        "alternate": make_frame(n, n % 2, 20, 16'h0, 16'h0, 1'b0);
        "member":    make_frame(n, 0, 20, 16'h0, 16'h0, 1'b0);
        default: begin
          int          length;
          logic [15:0] tpid;
          logic [15:0] tci;
          case (random_range(0, 2))
            0:       length = random_range(20, 40);
            1:       length = random_range(41, 100);
            default: length = random_range(101, 200);
          endcase
          tpid = 16'h0;
          if (chance(2)) tpid = chance(2) ? S_TPID : C_TPID;
          tci = {3'(random_word()), 1'(random_word()), 12'(random_range(1, 4094))};
          make_frame(n, random_range(0, 7), length, tpid, tci, chance(16));
        end
      endcase
    end
  endfunction

  function automatic string describe(int n);
    return $sformatf("frame %0d (port %0d, %0d bytes, %0d tags, %0s)", n, frame_port[n], frame_length[n],
                     frame_tags[n], !frame_answered[n] ? "not answered" :
                     !frame_member[n] ? "not a member" : frame_untagged[n] ? "member, untagged" : "member, tagged");
  endfunction

  //--------------------------------------------------------------------------------------------------------------
  // Inputs for the next cycle, set a fifth of a period after the edge

  function automatic void drive_frame_port();
    int first;
    int count;
    bit gap;

    if (bm_taken) begin
      offering = 0;
      offer_beat++;
      if (offer_beat * 16 >= frame_length[offer_frame]) begin
        offer_frame++;
        offer_beat = 0;
      end
    end
    bm_taken = 0;

    gap = random_traffic && (offer_beat == 0 ? chance(8) : chance(24));
    if (!offering && offer_frame < frame_count && !gap) offering = 1;

    bm_valid = offering;
    if (!offering) begin
      bm_data = random_traffic ? {random_word(), random_word(), random_word(), random_word()} : '0;
      bm_sop = random_traffic ? 1'(random_word()) : 1'b0;
      bm_eop = random_traffic ? 1'(random_word()) : 1'b0;
      bm_bytes = random_traffic ? 4'(random_word()) : 4'h0;
      bm_port = random_traffic ? 5'(random_word()) : 5'h0;
      bm_err = random_traffic ? 1'(random_word()) : 1'b0;
      return;
    end

    // Bytes past the end of the frame and fields that the slice ignores carry junk in random runs
    first = offer_beat * 16;
    count = frame_length[offer_frame] - first;
    if (count > 16) count = 16;
    for (int k = 0; k < 16; k++)
      bm_data[127 - 8 * k -: 8] = (k < count) ? frame_data[offer_frame][first + k] :
                                  random_traffic ? 8'(random_word()) : 8'h00;
    bm_sop = offer_beat == 0;
    bm_eop = first + 16 >= frame_length[offer_frame];
    bm_bytes = bm_eop ? 4'(count) : random_traffic ? 4'(random_word()) : 4'h0;
    bm_port = (bm_sop || !random_traffic) ? 5'(frame_port[offer_frame]) : 5'(random_word());
    bm_err = bm_eop ? frame_err[offer_frame] : random_traffic ? 1'(random_word()) : 1'b0;
  endfunction

  function automatic void drive_responder();
    if (due_cycle.size() > 0 && due_cycle[0] <= cycle) begin
      if (due_cycle[0] < cycle) fail("responder missed an answer cycle");
      mbr_rsp_valid = 1;
      mbr_rsp_member = answer_member[0];
      mbr_rsp_untagged = answer_untagged[0];
      void'(due_cycle.pop_front());
      void'(answer_member.pop_front());
      void'(answer_untagged.pop_front());
    end else begin
      mbr_rsp_valid = 0;
      mbr_rsp_member = random_traffic ? 1'(random_word()) : 1'b0;
      mbr_rsp_untagged = random_traffic ? 1'(random_word()) : 1'b0;
    end
  endfunction

  // Random runs mix short gaps with occasional long stalls
  function automatic void drive_mac_ready();
    if (!random_traffic) begin
      mac_ready = 1;
      return;
    end
    if (stall_left > 0) begin
      stall_left--;
      mac_ready = 0;
    end else if (chance(48)) begin
      stall_left = random_range(1, 40);
      mac_ready = 0;
    end else begin
      mac_ready = !chance(6);
    end
  endfunction

  //--------------------------------------------------------------------------------------------------------------
  // Checks on the cycle that is ending, a fifth of a period before the edge

  function automatic void sample_input();
    if (!(bm_valid && bm_ready)) return;
    bm_taken = 1;
    last_progress = cycle;
    if (bm_sop) frames_started++;
  endfunction

  // A request counts as outstanding from its own cycle until the cycle of its answer. The slice can only know of
  // answers in earlier cycles, so a request in the cycle of an answer is checked against the count before it.
  function automatic void sample_membership();
    if (mbr_req_valid) begin
      last_progress = cycle;
      if (outstanding >= MAX_OUTSTANDING)
        fail($sformatf("request %0d with %0d requests already outstanding", requests, outstanding));
      if (requests > 0 && cycle - last_request < REQUEST_SPACING)
        fail($sformatf("request %0d only %0d cycles after the one before", requests, cycle - last_request));
      if (requests >= frames_started) begin
        fail($sformatf("request %0d (VID %0d, port %0d) with only %0d frames started", requests, mbr_req_vid,
                       mbr_req_port, frames_started));
      end else if (mbr_req_vid != 12'(frame_vid[requests]) || mbr_req_port != 3'(frame_port[requests])) begin
        fail($sformatf("request %0d is for VID %0d port %0d, expected VID %0d port %0d of %0s", requests,
                       mbr_req_vid, mbr_req_port, frame_vid[requests], frame_port[requests] % 8,
                       describe(requests)));
      end
      queue_answer();
      last_request = cycle;
      requests++;
      outstanding++;
      if (outstanding > most_outstanding) most_outstanding = outstanding;
    end

    if (mbr_rsp_valid) begin
      last_progress = cycle;
      outstanding--;
      if (answers < frame_count) begin
        frame_answered[answers] = 1;
        frame_member[answers] = mbr_rsp_member;
        frame_untagged[answers] = mbr_rsp_untagged;
        expect_frame(answers);
      end
      answers++;
    end
  endfunction

  // Each answer comes at least one cycle after the one before it, to keep them in order
  function automatic void queue_answer();
    int     latency;
    longint due;
    bit     member;
    bit     untagged;

    latency = random_range(latency_min, latency_max);
    due = cycle + latency;
    if (due <= last_due) due = last_due + 1;
    last_due = due;

    if (random_traffic) begin
      member = !chance(5);
      untagged = chance(2);
    end else begin
      member = mbr_req_port == 3'd0;
      untagged = 1;
    end
    due_cycle.push_back(due);
    answer_member.push_back(member);
    answer_untagged.push_back(untagged);
  endfunction

  function automatic void sample_event();
    int  n;
    bit  discard;
    bit  edit;
    if (!evt_valid) return;
    last_progress = cycle;
    n = events;
    events++;
    if (n >= frames_started) begin
      fail($sformatf("event %0d (port %0d, discard %0d, edit %0d) with only %0d frames started", n, evt_port,
                     evt_discard, evt_edit, frames_started));
      return;
    end
    if (!frame_answered[n]) begin
      fail($sformatf("event for %0s before its membership answer", describe(n)));
      return;
    end
    discard = !frame_member[n];
    edit = frame_member[n] && frame_edited[n];
    if (evt_port != 3'(frame_port[n]) || evt_discard != discard || evt_edit != edit)
      fail($sformatf("event %0d is port %0d discard %0d edit %0d, expected port %0d discard %0d edit %0d for %0s", n,
                     evt_port, evt_discard, evt_edit, frame_port[n] % 8, discard, edit, describe(n)));
  endfunction

  function automatic void sample_output();
    int count;
    if (!(mac_valid && mac_ready)) return;
    last_progress = cycle;

    if (mac_sop) begin
      if (out_open) fail($sformatf("sop before the eop of the frame on port %0d", out_port));
      out_open = 1;
      out_length = 0;
      out_port = mac_port;
    end else if (!out_open) begin
      fail("output beat without sop");
      return;
    end
    if (mac_port != out_port) fail($sformatf("port changed from %0d to %0d inside a frame", out_port, mac_port));
    if (!mac_eop && (mac_bytes != 4'h0 || mac_err))
      fail($sformatf("bytes %0d err %0d on a beat before eop", mac_bytes, mac_err));

    count = mac_eop ? (mac_bytes == 4'h0 ? 16 : int'(mac_bytes)) : 16;
    for (int k = 0; k < count; k++) begin
      if (out_length < MAX_BYTES) out_data[out_length] = mac_data[127 - 8 * k -: 8];
      out_length++;
    end
    if (mac_eop) check_output_frame();
  endfunction

  function automatic void check_output_frame();
    int n;
    int carried;
    int mismatch;

    out_open = 0;
    while (out_next < frames_started && frame_answered[out_next] && !frame_member[out_next]) begin
      out_next++;
      frames_discarded++;
    end
    carried = (out_length >= 6) ? int'({out_data[2], out_data[3], out_data[4], out_data[5]}) : -1;

    if (out_next >= frames_started) begin
      fail($sformatf("output frame of %0d bytes on port %0d (carrying number %0d) with no frame left to leave",
                     out_length, out_port, carried));
      return;
    end
    n = out_next;
    out_next++;
    frames_out++;
    if (frame_edited[n]) frames_edited++;
    if (!frame_answered[n]) begin
      fail($sformatf("output frame before the membership answer of %0s", describe(n)));
      return;
    end

    mismatch = -1;
    for (int i = 0; i < expected_length[n] && i < out_length && i < MAX_BYTES; i++)
      if (mismatch < 0 && out_data[i] !== expected_data[n][i]) mismatch = i;
    if (out_port != 5'(frame_port[n]) || out_length != expected_length[n] || mismatch >= 0 || mac_err != frame_err[n]) begin
      fail($sformatf("output frame on port %0d, %0d bytes, err %0d, first wrong byte %0d, carrying number %0d, expected %0s: port %0d, %0d bytes, err %0d",
                     out_port, out_length, mac_err, mismatch, carried, describe(n), frame_port[n], expected_length[n],
                     frame_err[n]));
      if (carried >= 0 && carried < frames_started && carried != n)
        fail($sformatf("the output frame carries the number of %0s", describe(carried)));
    end
  endfunction

  // Nothing leaves, and no lookup or event is made, until the clear is done
  function automatic void sample_reset();
    if (cycle < 2) return;
    if (bm_ready) begin
      if (cycle < release_cycle + CLEAR_CYCLES)
        fail($sformatf("bm_ready high %0d cycles after the reset ended, before the table clear", cycle - release_cycle));
      ready_cycle = cycle;
    end else if (cycle >= release_cycle + READY_CYCLES) begin
      fail($sformatf("bm_ready still low %0d cycles after the reset ended", cycle - release_cycle));
      finish_run();
    end
    if (mac_valid || evt_valid || mbr_req_valid || cfg_ack)
      fail($sformatf("mac_valid %0d evt_valid %0d mbr_req_valid %0d cfg_ack %0d before the slice is ready", mac_valid,
                     evt_valid, mbr_req_valid, cfg_ack));
  endfunction

  function automatic bit all_done();
    while (out_next < frames_started && frame_answered[out_next] && !frame_member[out_next]) begin
      out_next++;
      frames_discarded++;
    end
    return offer_frame >= frame_count && frames_started == frame_count && events == frame_count &&
           answers == frame_count && out_next == frame_count && !out_open && outstanding == 0;
  endfunction

  // One line per cycle with any traffic, for reading a failure cycle by cycle
  function automatic void trace_cycle();
    string line;
    line = "";
    if (bm_valid && bm_ready) begin
      line = " bm";
      if (bm_sop) line = {line, " sop"};
      if (bm_eop) line = {line, " eop"};
      line = {line, $sformatf(" port %0d", bm_port)};
    end
    if (mbr_req_valid) line = {line, $sformatf(" | req %0d vid %0d port %0d", requests, mbr_req_vid, mbr_req_port)};
    if (mbr_rsp_valid)
      line = {line, $sformatf(" | rsp %0d member %0d untagged %0d", answers, mbr_rsp_member, mbr_rsp_untagged)};
    if (evt_valid)
      line = {line, $sformatf(" | evt port %0d discard %0d edit %0d", evt_port, evt_discard, evt_edit)};
    if (mac_valid && mac_ready) begin
      line = {line, " | mac"};
      if (mac_sop) line = {line, $sformatf(" sop number %0d", mac_data[111:80])};
      if (mac_eop) line = {line, " eop"};
      line = {line, $sformatf(" port %0d", mac_port)};
    end
    if (line != "") $display("- cycle %0d:%0s", cycle, line);
  endfunction

  function automatic void sample_cycle();
    if (ready_cycle < 0) begin
      sample_reset();
      if (ready_cycle < 0) return;
      last_progress = cycle;
    end
    if (trace) trace_cycle();

    sample_event();
    sample_output();
    sample_membership();
    sample_input();

    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: %0d of %0d frames in, %0d events, %0d requests, %0d answers, %0d outstanding, next frame out %0d",
                     STALL_LIMIT, frames_started, frame_count, events, requests, answers, outstanding, out_next));
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run not done after %0d cycles", cycle_limit));
      finish_run();
    end
  endfunction

  //--------------------------------------------------------------------------------------------------------------
  // Run

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 10;

    case (test_name)
      "alternate": begin
        latency_min = 12;
        frame_count = 1000;
      end
      "member": begin
        latency_min = 16;
        frame_count = 1000;
      end
      "random": begin
        latency_min = 1;
        latency_max = 20;
        frame_count = 3000;
      end
      default: begin
        $display("ERROR: unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    if (test_name != "random") latency_max = latency_min;
    random_traffic = test_name == "random";
    if ($value$plusargs("latency=%d", latency_min)) latency_max = latency_min;
    void'($value$plusargs("latency_min=%d", latency_min));
    void'($value$plusargs("latency_max=%d", latency_max));
    void'($value$plusargs("frames=%d", frame_count));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("cycle_limit=%d", cycle_limit)) cycle_limit = 200000;
    if (latency_min < 1 || latency_max < latency_min || frame_count < 1 || frame_count > MAX_FRAMES) begin
      $display("ERROR: latency %0d to %0d or %0d frames out of range", latency_min, latency_max, frame_count);
      $display("BENCH FAIL");
      $finish;
    end
    $display("- test %s, seed %0d, %0d frames, answers %0d to %0d cycles late, core_clk %0.3f ns", test_name, seed,
             frame_count, latency_min, latency_max, period_ns);

    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    make_frames();

    release_cycle = RESET_CYCLES;
    ready_cycle = -1;
    last_request = -1;
    last_due = -1;
    core_rst_n = 0;
    bm_valid = 0;
    bm_data = '0;
    bm_sop = 0;
    bm_eop = 0;
    bm_bytes = '0;
    bm_port = '0;
    bm_err = 0;
    mac_ready = 1;
    mbr_rsp_valid = 0;
    mbr_rsp_member = 0;
    mbr_rsp_untagged = 0;
    cfg_sel = 0;
    cfg_write = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;

    core_clk = 0;
    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = ~core_clk;
      end
    join_none

    // The first beat is offered as soon as the reset ends, so the clear must hold it off
    forever begin
      @(posedge core_clk);
      cycle++;
      #(period_ns * 0.2);
      if (cycle == release_cycle) core_rst_n = 1;
      if (cycle >= release_cycle) begin
        drive_frame_port();
        drive_responder();
        if (ready_cycle >= 0) drive_mac_ready();
      end
      #(period_ns * 0.6);
      sample_cycle();
      if (ready_cycle >= 0 && all_done()) break;
    end

    repeat (DRAIN_CYCLES) begin
      @(posedge core_clk);
      cycle++;
      #(period_ns * 0.2);
      bm_valid = 0;
      mbr_rsp_valid = 0;
      mac_ready = 1;
      #(period_ns * 0.6);
      if (mac_valid || evt_valid || mbr_req_valid)
        fail($sformatf("mac_valid %0d evt_valid %0d mbr_req_valid %0d after every frame was done", mac_valid, evt_valid,
                       mbr_req_valid));
    end
    finish_run();
  end

endmodule
