// Test sequences of ete_tb, included in the module

  localparam int PROFILE_WORKLOAD = 0;
  localparam int PROFILE_MIXED    = 1;
  localparam int PROFILE_RANDOM   = 2;

  localparam int WORKLOAD_CYCLES  = 2300;

  int          feed_profile;
  bit          feed_stop;
  int          feed_count [SLICES];
  logic [11:0] random_vids[$];
  logic [15:0] random_tpids [SLICES][$];
  logic [31:0] value_sink;

  //--------------------------------------------------------------------------------------------------------------
  // Traffic generators

  function automatic logic [15:0] pick_tpid(int s);
    case (rng.range(0, 2))
      0: return model.s_tpid[s];
      1: return model.c_tpid[s];
      default: return model.x_tpid[s];
    endcase
  endfunction

  function automatic ete_frame mixed_frame(int s);
    int          port = 8 * s + rng.range(0, 3);
    int          tags = rng.range(0, 2);
    int          length = rng.chance(20) ? rng.range(12, 24) : rng.range(25, 200);
    logic [31:0] stack[$];
    if (tags > 0) stack.push_back(make_tag(pick_tpid(s), 12'd1, 4'(rng.range(0, 15))));
    if (tags > 1) stack.push_back(make_tag(pick_tpid(s), 12'(rng.range(1, 4094)), 4'(rng.range(0, 15))));
    return build_frame(port, length, stack, 16'h0800, rng.chance(5));
  endfunction

  function automatic ete_frame random_frame(int s);
    int          port = 8 * s + rng.range(0, 7);
    int          tags = rng.range(0, 9);
    int          length;
    int          band = rng.range(0, 99);
    logic [31:0] stack[$];
    logic [15:0] ethertype;

    tags = (tags < 3) ? 0 : (tags < 7) ? 1 : 2;
    if (band < 15) length = rng.range(12, 20);
    else if (band < 60) length = rng.range(21, 80);
    else length = rng.range(81, 300);
    for (int t = 0; t < tags; t++) begin
      logic [15:0] tpid = rng.chance(85) ? pick_tpid(s) : random_tpids[s][rng.range(0, random_tpids[s].size() - 1)];
      logic [11:0] vid = rng.chance(85) ? random_vids[rng.range(0, random_vids.size() - 1)] : 12'(rng.next32());
      stack.push_back(make_tag(tpid, vid, 4'(rng.next32())));
    end
    ethertype = rng.chance(90) ? 16'h0800 : random_tpids[s][rng.range(0, random_tpids[s].size() - 1)];
    return build_frame(port, length, stack, ethertype, rng.chance(10));
  endfunction

  function automatic void queue_traffic(int s);
    ete_frame frame;
    case (feed_profile)
      PROFILE_WORKLOAD: begin
        frame = plain_frame(8 * s + feed_count[s] % 2, 60);
        send(s, frame, "PUSH 2");
      end
      PROFILE_MIXED: begin
        send(s, mixed_frame(s), "mixed");
      end
      default: begin
        send(s, random_frame(s), "random", rng.chance(10) ? rng.range(1, 6) : 0, rng.chance(10) ? rng.range(1, 4) : 0);
      end
    endcase
    feed_count[s]++;
  endfunction

  task automatic feed(int s);
    while (!feed_stop) begin
      if (send_queue[s].size() < 3) queue_traffic(s);
      @(posedge core_clk);
    end
  endtask

  task automatic start_feed(int profile);
    feed_profile = profile;
    feed_stop = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      automatic int slice = s;
      fork
        feed(slice);
      join_none
    end
  endtask

  task automatic stop_feed();
    feed_stop = 1'b1;
    wait_core(2);
  endtask

  function automatic void shuffle(int s);
    for (int n = send_queue[s].size() - 1; n > 0; n--) begin
      int     other = rng.range(0, n);
      bm_item item = send_queue[s][n];
      send_queue[s][n] = send_queue[s][other];
      send_queue[s][other] = item;
    end
  endfunction

  // VLAN 1 with every port; per slice PUSH 2, POP 1, SWAP 2 with the C-tag, and a miss. Entries and VLANs that
  // no frame uses fill an even index of way 0 and words of the odd banks, for the clear after a core reset.
  task automatic mixed_config();
    vlan_write(12'd1, 32'hFFFF_FFFF, 32'd0);
    vlan_write(12'd6, 32'h5A5A_5A5A, 32'h0F0F_0F0F);
    vlan_write(12'd2053, 32'hFFFF_0000, 32'h00FF_00FF);
    for (int s = 0; s < SLICES; s++) begin
      xlate_write(0, ete_model::make_entry(5'(8 * s), 12'd1, ACTION_PUSH, 2, 1'b0, 16'hA064, 16'h2005));
      xlate_write(1, ete_model::make_entry(5'(8 * s + 1), 12'd1, ACTION_POP, 1, 1'b0, 16'h0000, 16'h0000));
      xlate_write(0, ete_model::make_entry(5'(8 * s + 2), 12'd1, ACTION_SWAP, 2, 1'b1, 16'h3123, 16'h4456));
      xlate_write(0, ete_model::make_entry(5'(8 * s + 3), 12'd2, ACTION_POP, 2, 1'b1, 16'h0001, 16'h0002));
    end
  endtask

  // After a core reset every table word reads as zero
  task automatic check_tables_clear();
    logic [63:0] entry;
    table_read(1'b1, 12'd1, entry);
    table_read(1'b1, 12'd6, entry);
    table_read(1'b1, 12'd2053, entry);
    for (int s = 0; s < SLICES; s++) begin
      table_read(1'b0, xlate_address(5'(8 * s + 3), 12'd2, 0), entry);
      table_read(1'b0, xlate_address(5'(8 * s + 1), 12'd1, 1), entry);
    end
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Sustained workload: 60-byte frames with PUSH 2 on every slice

  task automatic test_workload();
    real lowest = 1.0e9;
    real from_ns = 0.0;
    real to_ns = 0.0;

    power_on();
    vlan_write(12'd1, 32'hFFFF_FFFF, 32'd0);
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 2; k++) begin
        logic [4:0] port = 5'(8 * s + k);
        xlate_write(k, ete_model::make_entry(port, 12'd1, ACTION_PUSH, 2, 1'b0, {4'hA, 12'(100 + s)}, 16'h0001));
      end
    end

    require_all_bound = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      out_sop_cycles[s].delete();
      out_sop_times[s].delete();
    end
    start_feed(PROFILE_WORKLOAD);
    wait_core(WORKLOAD_CYCLES);
    stop_feed();
    drain();
    require_all_bound = 1'b0;

    // Rate over whole frames, leaving out the start and the end
    for (int s = 0; s < SLICES; s++) begin
      int  count = out_sop_cycles[s].size();
      int  first = 20;
      int  last = count - 6;
      real rate;
      if (last - first < 100) begin
        fail($sformatf("slice %0d: only %0d frames left in the workload", s, count));
        continue;
      end
      rate = real'(last - first) /
             (real'(out_sop_cycles[s][last] - out_sop_cycles[s][first]) * core_period_ns / 1000.0);
      note($sformatf("slice %0d: %0d frames, %0.3f Mpps from frame %0d to %0d", s, count, rate, first, last));
      if (rate < lowest) lowest = rate;
      if (s == 0) begin
        from_ns = out_sop_times[s][first];
        to_ns = out_sop_times[s][last];
      end
    end
    $display("FIGURE slice_mpps %0.3f", lowest);
    $display("FIGURE workload_from_ns %0.1f", from_ns);
    $display("FIGURE workload_to_ns %0.1f", to_ns);
    if (lowest < 23.0) fail($sformatf("slice rate %0.3f Mpps is below 23.0", lowest));
    check_counters(0, 1);
    check_counters(8, 9);
    check_counters(16, 17);
    check_counters(24, 25);
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Latency over every action, tag count and length

  // Case c uses VLAN 10 + c on port 8 (c % 4) + c / 4
  task automatic latency_case(int c, output int action, output int count, output bit select,
                              output bit untagged, output bit has_entry, output string label);
    action = ACTION_NONE;
    count = 1;
    select = 1'b0;
    untagged = 1'b0;
    has_entry = 1'b1;
    case (c)
      0:  begin action = ACTION_PUSH; label = "PUSH 1 S"; end
      1:  begin action = ACTION_PUSH; select = 1'b1; label = "PUSH 1 C"; end
      2:  begin action = ACTION_PUSH; count = 2; label = "PUSH 2"; end
      3:  begin action = ACTION_POP; label = "POP 1"; end
      4:  begin action = ACTION_POP; count = 2; label = "POP 2"; end
      5:  begin action = ACTION_SWAP; label = "SWAP 1 S"; end
      6:  begin action = ACTION_SWAP; select = 1'b1; label = "SWAP 1 C"; end
      7:  begin action = ACTION_SWAP; count = 2; label = "SWAP 2 S"; end
      8:  begin action = ACTION_SWAP; count = 2; select = 1'b1; label = "SWAP 2 C"; end
      9:  begin label = "none"; end
      10: begin has_entry = 1'b0; label = "miss"; end
      11: begin has_entry = 1'b0; untagged = 1'b1; label = "miss, untagged"; end
      12: begin action = ACTION_POP; untagged = 1'b1; label = "POP 1, untagged"; end
      13: begin action = ACTION_PUSH; count = 2; untagged = 1'b1; label = "PUSH 2, untagged"; end
      14: begin action = ACTION_SWAP; count = 2; select = 1'b1; untagged = 1'b1; label = "SWAP 2 C, untagged"; end
      default: begin action = ACTION_PUSH; select = 1'b1; label = "PUSH 1 C, remap"; end
    endcase
  endtask

  task automatic test_latency();
    int lengths[$] = '{12, 13, 15, 16, 17, 19, 20, 21, 24, 47, 48, 60, 61, 64, 100, 256};

    power_on();
    for (int c = 0; c < 16; c++) begin
      int          action;
      int          count;
      bit          select;
      bit          untagged;
      bit          has_entry;
      string       label;
      int          s = c % 4;
      logic [4:0]  port = 5'(8 * s + c / 4);
      logic [11:0] vid = 12'(10 + c);
      latency_case(c, action, count, select, untagged, has_entry, label);
      slice_write(s, 'h08 + c / 4, {20'd0, vid});
      vlan_write(vid, 32'hFFFF_FFFF, untagged ? (32'd1 << port) : 32'd0);
      if (has_entry) begin
        xlate_write(c % 2, ete_model::make_entry(port, vid, action, count, select,
                                                 {3'(c), 1'(c), 12'(200 + c)}, {3'(c + 3), 1'b0, 12'(300 + c)}));
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      slice_write(s, 'h10 + 2 * 3, 32'h5476_1032 ^ 32'hAAAA_AAAA);
      slice_write(s, 'h11 + 2 * 3, 32'hDCFE_98BA ^ 32'hAAAA_AAAA);
    end

    for (int s = 0; s < SLICES; s++) begin
      for (int c = s; c < 16; c += 4) begin
        int          action;
        int          count;
        bit          select;
        bit          untagged;
        bit          has_entry;
        string       label;
        int          port = 8 * s + c / 4;
        logic [11:0] vid = 12'(10 + c);
        latency_case(c, action, count, select, untagged, has_entry, label);
        for (int tags = 0; tags < 3; tags++) begin
          foreach (lengths[n]) begin
            logic [31:0] stack[$];
            if (tags > 0) stack.push_back(make_tag(pick_tpid(s), vid, 4'(rng.next32())));
            if (tags > 1) stack.push_back(make_tag(pick_tpid(s), 12'(rng.next32()), 4'(rng.next32())));
            send(s, build_frame(port, lengths[n], stack), $sformatf("%s, %0d tags", label, tags));
          end
        end
      end
      shuffle(s);
    end

    require_long_bound = 1'b1;
    drain();
    require_long_bound = 1'b0;
    $display("FIGURE latency_cycles %0d", max_latency);
    if (bound_checked < frames_out) fail($sformatf("only %0d of %0d frames were checked for latency", bound_checked, frames_out));
    check_counters(0, 3);
    check_counters(8, 11);
    check_counters(16, 19);
    check_counters(24, 27);
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Table accesses during traffic leave the output stream unchanged, cycle for cycle

  localparam int TABLES_START = 2400;
  localparam int TABLES_FRAMES = 260;

  task automatic tables_config();
    vlan_write(12'd100, 32'hFFFF_FFFF, 32'd0);
    for (int s = 0; s < SLICES; s++) begin
      xlate_write(0, ete_model::make_entry(5'(8 * s), 12'd100, ACTION_SWAP, 1, 1'b0, 16'hB0C8, 16'h0000));
      xlate_write(1, ete_model::make_entry(5'(8 * s + 1), 12'd100, ACTION_PUSH, 1, 1'b1, 16'h0000, 16'h6123));
    end
  endtask

  task automatic tables_traffic();
    // The start is a fixed number of cycles after the core reset ended
    if (core_cycle - core_release_cycle > TABLES_START - 4) begin
      fail($sformatf("configuration ended %0d cycles after the reset, later than the start at %0d",
                     core_cycle - core_release_cycle, TABLES_START));
    end
    while (core_cycle - core_release_cycle < TABLES_START) @(posedge core_clk);
    rng = new(seed + 77);
    for (int s = 0; s < SLICES; s++) begin
      out_stamps[s].delete();
      in_stamps[s].delete();
      for (int n = 0; n < TABLES_FRAMES; n++) begin
        logic [31:0] stack[$];
        stack.push_back(make_tag(16'h8100, 12'd100, 4'(n)));
        send(s, build_frame(8 * s + n % 3, 60, stack), "tables");
      end
    end
    record_base = core_cycle;
    recording = 1'b1;
  endtask

  task automatic tables_accesses();
    logic [63:0] value;
    int          round = 0;
    while (!traffic_idle()) begin
      case (round % 8)
        0: vlan_write(12'd100, 32'hFFFF_FFFF, 32'd0);
        1: xlate_write(0, ete_model::make_entry(5'(8 * (round % 4)), 12'd100, ACTION_SWAP, 1, 1'b0, 16'hB0C8, 16'h0000));
        2: xlate_write(1, ete_model::make_entry(5'(8 * (round % 4) + 3), 12'd100, ACTION_POP, 2, 1'b0, 16'h1111, 16'h2222));
        3: vlan_write(12'(101 + round), 32'h0F0F_0F0F, 32'h0101_0101);
        4: xlate_write(1, ete_model::make_entry(5'(8 * (round % 4) + 1), 12'd100, ACTION_PUSH, 1, 1'b1, 16'h0000, 16'h6123));
        5: table_read(1'b1, 12'd100, value);
        6: xlate_write(0, ete_model::make_entry(5'(8 * (round % 4)), 12'(200 + round), ACTION_PUSH, 2, 1'b0, 16'h7777, 16'h8888));
        default: table_read(1'b0, xlate_address(5'(8 * (round % 4)), 12'd100, 0), value);
      endcase
      round++;
    end
    note($sformatf("%0d table accesses during the traffic", round));
  endtask

  // Streams of a reference run, kept for comparing a later run of the same traffic
  stamp reference_out [SLICES][$];
  stamp reference_in  [SLICES][$];

  function automatic void keep_reference();
    for (int s = 0; s < SLICES; s++) begin
      reference_out[s] = out_stamps[s];
      reference_in[s] = in_stamps[s];
    end
  endfunction

  // Beats in and out against the reference run, cycle for cycle
  function automatic void compare_reference(string change);
    for (int s = 0; s < SLICES; s++) begin
      if (out_stamps[s].size() != reference_out[s].size() || in_stamps[s].size() != reference_in[s].size()) begin
        fail($sformatf("slice %0d: %0d/%0d beats in and out with %s, %0d/%0d without", s, in_stamps[s].size(),
                       out_stamps[s].size(), change, reference_in[s].size(), reference_out[s].size()));
        continue;
      end
      foreach (reference_in[s][n]) begin
        if (in_stamps[s][n].cycle != reference_in[s][n].cycle || in_stamps[s][n].digest != reference_in[s][n].digest) begin
          fail($sformatf("slice %0d: bm beat %0d taken in cycle %0d with %s, %0d without", s, n,
                         in_stamps[s][n].cycle, change, reference_in[s][n].cycle));
          break;
        end
      end
      foreach (reference_out[s][n]) begin
        if (out_stamps[s][n].cycle != reference_out[s][n].cycle || out_stamps[s][n].digest != reference_out[s][n].digest) begin
          fail($sformatf("slice %0d: mac beat %0d in cycle %0d with %s, %0d without", s, n,
                         out_stamps[s][n].cycle, change, reference_out[s][n].cycle));
          break;
        end
      end
      note($sformatf("slice %0d: %0d beats out, identical with and without %s", s, out_stamps[s].size(), change));
    end
  endfunction

  task automatic test_tables();
    // Without table accesses
    power_on();
    tables_config();
    tables_traffic();
    drain();
    recording = 1'b0;
    keep_reference();

    // Same traffic with table accesses
    pulse_core_reset(4);
    wait_ready();
    tables_config();
    tables_traffic();
    tables_accesses();
    drain();
    recording = 1'b0;
    compare_reference("table accesses");
    check_counters(0, 3);
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Short, errored, truncated and double-tagged frames

  task automatic test_corner();
    logic [11:0] collide = 12'd35 ^ 12'h202;

    power_on();

    // Port 8s+i uses VLAN 30+i
    for (int i = 0; i < 8; i++) begin
      logic [31:0] member = 32'hFFFF_FFFF;
      logic [31:0] untagged = 32'd0;
      if (i == 6) member = ~32'h4040_4040;
      if (i == 7) untagged = 32'h8080_8080;
      vlan_write(12'(30 + i), member, untagged);
    end
    vlan_write(collide, 32'hFFFF_FFFF, 32'd0);
    vlan_write(12'd38, 32'hFFFF_FFFF, 32'd0);
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 8; i++) slice_write(s, 'h08 + i, 30 + i);
      xlate_write(0, ete_model::make_entry(5'(8 * s), 12'd30, ACTION_POP, 2, 1'b0, 16'h0000, 16'h0000));
      xlate_write(1, ete_model::make_entry(5'(8 * s + 1), 12'd31, ACTION_SWAP, 2, 1'b0, 16'hE0AA, 16'h50BB));
      xlate_write(0, ete_model::make_entry(5'(8 * s + 2), 12'd32, ACTION_SWAP, 2, 1'b1, 16'h20CC, 16'h30DD));
      xlate_write(1, ete_model::make_entry(5'(8 * s + 3), 12'd33, ACTION_PUSH, 2, 1'b0, 16'h4321, 16'h8765));
      xlate_write(1, ete_model::make_entry(5'(8 * s + 7), 12'd37, ACTION_SWAP, 1, 1'b0, 16'h6E37, 16'h0000));
    end

    // Way 0 wins a double hit; a different key in way 0 falls through to way 1; an invalid entry misses
    xlate_write(0, ete_model::make_entry(5'd4, 12'd34, ACTION_SWAP, 1, 1'b1, 16'h0000, 16'hF034));
    xlate_write(1, ete_model::make_entry(5'd4, 12'd34, ACTION_POP, 1, 1'b0, 16'h0000, 16'h0000));
    xlate_write(0, ete_model::make_entry(5'd13, collide, ACTION_SWAP, 1, 1'b0, 16'h1221, 16'h0000));
    xlate_write(1, ete_model::make_entry(5'd13, 12'd35, ACTION_PUSH, 1, 1'b1, 16'h0000, 16'h9035));
    xlate_write(0, ete_model::make_entry(5'd22, 12'd38, ACTION_PUSH, 2, 1'b0, 16'h1, 16'h2) & ~(64'd1 << 63));

    for (int s = 0; s < SLICES; s++) begin
      // Untagged, single and double against POP 2 and SWAP 2, with gaps before beat 1
      for (int i = 0; i < 3; i++) begin
        for (int tags = 0; tags < 3; tags++) begin
          for (int n = 0; n < 3; n++) begin
            int          lengths[3] = '{60, 64, 77};
            logic [31:0] stack[$];
            if (tags > 0) stack.push_back(make_tag(pick_tpid(s), 12'(30 + i), 4'(rng.next32())));
            if (tags > 1) stack.push_back(make_tag(pick_tpid(s), 12'(rng.next32()), 4'(rng.next32())));
            send(s, build_frame(8 * s + i, lengths[n], stack), $sformatf("POP 2 / SWAP 2, %0d tags", tags));
          end
          for (int n = 0; n < 5; n++) begin
            int          gaps[5] = '{1, 2, 3, 5, 9};
            logic [31:0] stack[$];
            if (tags > 0) stack.push_back(make_tag(pick_tpid(s), 12'(30 + i), 4'(rng.next32())));
            if (tags > 1) stack.push_back(make_tag(pick_tpid(s), 12'(rng.next32()), 4'(rng.next32())));
            send(s, build_frame(8 * s + i, 64, stack), $sformatf("gap %0d before beat 1, %0d tags", gaps[n], tags),
                 0, gaps[n]);
          end
        end
      end

      // Membership answer before beat 1 on every port, tagged and untagged members and a non-member
      for (int i = 0; i < 8; i++) begin
        for (int n = 0; n < 4; n++) begin
          int          gaps[4] = '{2, 4, 7, 12};
          logic [31:0] stack[$];
          stack.push_back(make_tag(pick_tpid(s), 12'(30 + i), 4'(rng.next32())));
          if (n % 2 == 1) stack.push_back(make_tag(pick_tpid(s), 12'(rng.next32()), 4'(rng.next32())));
          send(s, build_frame(8 * s + i, 40 + 9 * n, stack), $sformatf("port %0d, gap %0d before beat 1", i, gaps[n]),
               0, gaps[n]);
        end
      end

      // Frames of 1 to 20 bytes on every port, with and without tags
      for (int length = 1; length <= 20; length++) begin
        for (int tags = 0; tags < 3; tags++) begin
          int          i = (length + tags) % 8;
          logic [31:0] stack[$];
          if (tags > 0) stack.push_back(make_tag(pick_tpid(s), 12'(30 + i), 4'(rng.next32())));
          if (tags > 1) stack.push_back(make_tag(pick_tpid(s), 12'(30 + i), 4'(rng.next32())));
          send(s, build_frame(8 * s + i, length, stack), $sformatf("%0d bytes, %0d tags", length, tags));
        end
      end

      // A TPID at bytes 12-13 or 16-17 with no room for its TCI
      for (int n = 0; n < 4; n++) begin
        int lengths[4] = '{14, 15, 18, 19};
        for (int i = 0; i < 4; i++) begin
          logic [31:0] stack[$];
          stack.push_back(make_tag(pick_tpid(s), 12'(30 + i), 4'd0));
          stack.push_back(make_tag(pick_tpid(s), 12'(30 + i), 4'd0));
          send(s, build_frame(8 * s + i, lengths[n], stack), $sformatf("%0d bytes, TPID without TCI", lengths[n]));
        end
      end

      // Errored frames
      for (int n = 0; n < 7; n++) begin
        int lengths[7] = '{12, 20, 48, 60, 64, 100, 161};
        for (int i = 0; i < 8; i++) begin
          logic [31:0] stack[$];
          if ((n + i) % 2 == 1) stack.push_back(make_tag(pick_tpid(s), 12'(30 + i), 4'(rng.next32())));
          send(s, build_frame(8 * s + i, lengths[n], stack, 16'h0800, 1'b1), "errored");
        end
      end

      // Way selection and the untagged port
      for (int n = 0; n < 12; n++) begin
        logic [31:0] stack[$];
        int          i = 4 + n % 4;
        logic [11:0] vid = (i == 5 && n >= 8) ? collide : (i == 6 && n >= 8) ? 12'd38 : 12'(30 + i);
        stack.push_back(make_tag(pick_tpid(s), vid, 4'(rng.next32())));
        if (n % 3 == 0) stack.push_back(make_tag(16'h8100, 12'd7, 4'd0));
        send(s, build_frame(8 * s + i, rng.range(40, 90), stack), "ways");
      end
      shuffle(s);
    end

    drain();
    check_counters();
  endtask

  // Output frames first to last, after the given first one, start a fixed number of cycles apart
  function automatic void check_line_rate(int s, int first, int last, int spacing);
    if (out_sop_cycles[s].size() <= last) begin
      fail($sformatf("slice %0d: only %0d frames for the line-rate check", s, out_sop_cycles[s].size()));
      return;
    end
    for (int n = first; n < last; n++) begin
      longint step = out_sop_cycles[s][n + 1] - out_sop_cycles[s][n];
      if (step != spacing) begin
        fail($sformatf("slice %0d: frames %0d and %0d start %0d cycles apart, not %0d (below line rate)", s, n,
                       n + 1, step, spacing));
        return;
      end
    end
  endfunction

  //--------------------------------------------------------------------------------------------------------------
  // mac_ready stalls, then five 48-byte frames and a run of 60-byte frames

  task automatic test_stalls();
    int stall_lengths[12] = '{1, 2, 3, 4, 5, 7, 10, 15, 25, 40, 70, 120};
    int checked_before;

    power_on();
    mixed_config();

    // Stalls of every length on every slice
    start_feed(PROFILE_MIXED);
    for (int round = 0; round < 24; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        int length = stall_lengths[(round + 3 * s) % 12];
        stall_until[s] = core_cycle + 1 + length;
      end
      wait_core(rng.range(60, 160));
    end
    checked_before = bound_checked;

    // Heavy random back-pressure
    for (int s = 0; s < SLICES; s++) ready_percent[s] = 40 + 15 * s;
    wait_core(1500);
    for (int s = 0; s < SLICES; s++) ready_percent[s] = 100;
    stop_feed();
    drain();
    note($sformatf("%0d frames checked for latency during the stalls", checked_before));
    if (checked_before < 100) fail("too few frames after the stalls were checked for latency");

    // Five 48-byte frames, then 60-byte frames, no push, at one beat per cycle
    require_long_bound = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      out_sop_cycles[s].delete();
      for (int n = 0; n < 5; n++) send(s, plain_frame(8 * s + 3, 48), "48 bytes");
      for (int n = 0; n < 40; n++) send(s, plain_frame(8 * s + 3, 60), "60 bytes after 48");
    end
    drain();
    for (int s = 0; s < SLICES; s++) check_line_rate(s, 10, 44, 4);

    // 72-byte frames with PUSH 2 keep their five beats, so they too leave at one beat per cycle
    for (int s = 0; s < SLICES; s++) begin
      out_sop_cycles[s].delete();
      for (int n = 0; n < 40; n++) send(s, plain_frame(8 * s, 72), "72 bytes, PUSH 2");
    end
    drain();
    for (int s = 0; s < SLICES; s++) check_line_rate(s, 5, 39, 5);

    // Longer frames whose pushed tags fit in the last beat, with PUSH 2 and PUSH 1
    for (int s = 0; s < SLICES; s++) begin
      xlate_write(1, ete_model::make_entry(5'(8 * s + 4), 12'd1, ACTION_PUSH, 1, 1'b1, 16'h0000, 16'h2044));
    end
    for (int n = 0; n < 5; n++) begin
      int lengths[5] = '{88, 104, 120, 76, 92};
      int ports[5] = '{0, 0, 0, 4, 4};
      for (int s = 0; s < SLICES; s++) begin
        out_sop_cycles[s].delete();
        for (int k = 0; k < 30; k++) send(s, plain_frame(8 * s + ports[n], lengths[n]), "pushed tags in the last beat");
      end
      drain();
      for (int s = 0; s < SLICES; s++) check_line_rate(s, 5, 29, (lengths[n] + 15) / 16);
    end

    require_long_bound = 1'b0;
    check_counters(0, 3);
    check_counters(8, 11);
    check_counters(16, 19);
    check_counters(24, 27);
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Random frames, tables and registers

  task automatic random_config();
    random_vids.delete();
    for (int n = 0; n < 10; n++) random_vids.push_back(12'(rng.range(1, 4095)));
    foreach (random_vids[n]) begin
      vlan_write(random_vids[n], rng.next32() | rng.next32() | rng.next32(), rng.next32() & rng.next32());
    end
    for (int s = 0; s < SLICES; s++) begin
      logic [15:0] choices[$];
      choices = '{16'h88A8, 16'h8100, 16'h9100, 16'h9200, 16'(rng.next32())};
      random_tpids[s] = choices;
      slice_write(s, 'h00, {choices[rng.range(0, 4)], rng.chance(70) ? 16'h8100 : choices[rng.range(0, 4)]});
      slice_write(s, 'h01, {16'(rng.next32()), choices[rng.range(0, 4)]});
      for (int i = 0; i < 8; i++) begin
        slice_write(s, 'h08 + i, {20'(rng.next32()), random_vids[rng.range(0, 9)]});
      end
      for (int n = 0; n < 2; n++) slice_write(s, 'h10 + rng.range(0, 15), rng.next32());
      for (int n = 0; n < 6; n++) begin
        logic [4:0]  port = 5'(8 * s + rng.range(0, 7));
        logic [11:0] vid = random_vids[rng.range(0, 9)];
        logic [63:0] entry = ete_model::make_entry(port, vid, rng.range(0, 3), rng.range(1, 2), rng.chance(50),
                                                   16'(rng.next32()), 16'(rng.next32()), 10'(rng.next32()));
        xlate_write(rng.range(0, 1), entry);
      end
    end
  endtask

  task automatic test_random();
    logic [63:0] value;

    power_on();
    for (int round = 0; round < 2; round++) begin
      random_config();
      start_feed(PROFILE_RANDOM);
      for (int phase = 0; phase < 6; phase++) begin
        for (int s = 0; s < SLICES; s++) begin
          ready_percent[s] = rng.chance(30) ? 100 : rng.range(50, 99);
          if (rng.chance(30)) stall_until[s] = core_cycle + rng.range(5, 60);
        end
        wait_core(rng.range(300, 700));
      end
      for (int s = 0; s < SLICES; s++) ready_percent[s] = 100;
      stop_feed();
      drain();
      check_counters();
      for (int n = 0; n < 3; n++) table_read(1'b1, random_vids[rng.range(0, 9)], value);
      table_read(1'b0, 12'(rng.next32()), value);
    end
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // APB access times, reset values, errors and counters

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] previous;
    logic [15:0] unmapped[$] = '{16'h0008, 16'h000C, 16'h0020, 16'h0FFC, 16'h1100, 16'h1FFC, 16'h2080, 16'h20FC,
                                 16'h2400, 16'h3000, 16'hFFFC};

    // Accesses while the core clears its tables are refused and have no effect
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
    apb_read(ADDR_ID, value);
    apb_expect_error(1'b1, ADDR_TBL_ADDR, 32'h0000_05A5);
    apb_expect_error(1'b1, slice_address(1, 'h08), 32'h0000_0777);
    apb_expect_error(1'b0, 16'h1004, 32'd0);
    apb_read(ADDR_STATUS, value);
    wait_ready();

    // Reset values
    apb_read(ADDR_ID, value);
    apb_read(ADDR_TBL_ADDR, value);
    apb_read(ADDR_TBL_LO, value);
    apb_read(ADDR_TBL_HI, value);
    apb_read(ADDR_TBL_CMD, value);
    for (int s = 0; s < SLICES; s++) begin
      for (int r = 0; r < 'h20; r++) apb_read(slice_address(s, r), value);
      apb_read(slice_address(s, 'h3F), value);
    end
    check_counters();
    foreach (unmapped[n]) begin
      apb_read(unmapped[n], value);
      apb_write(unmapped[n], 32'hFFFF_FFFF);
      apb_read(unmapped[n], value);
    end

    // Writes and read-back, read-only registers unchanged
    apb_write(ADDR_ID, 32'h1234_5678);
    apb_write(ADDR_STATUS, 32'd0);
    apb_write(16'h1000, 32'd55);
    apb_write(16'h10FC, 32'd55);
    apb_read(ADDR_ID, value);
    apb_read(ADDR_STATUS, value);
    apb_read(16'h1000, value);
    apb_read(16'h10FC, value);
    apb_write(ADDR_TBL_ADDR, 32'hFFFF_FFFF);
    apb_write(ADDR_TBL_LO, 32'hA5A5_5A5A);
    apb_write(ADDR_TBL_HI, 32'h0123_4567);
    apb_read(ADDR_TBL_ADDR, value);
    apb_read(ADDR_TBL_LO, value);
    apb_read(ADDR_TBL_HI, value);
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < 6; n++) begin
        int r = (n < 2) ? n : 'h08 + rng.range(0, 23);
        slice_write(s, r, rng.next32());
        apb_read(slice_address(s, r), value);
      end
      slice_write(s, 'h05, 32'hFFFF_FFFF);
      apb_read(slice_address(s, 'h05), value);
    end

    // Access times at many phases of apb_clk against core_clk
    for (int k = 0; k < 60; k++) begin
      wait_apb(6);
      apb_shift_ns = 0.29 * k;
      wait_apb(2);
      case (k % 5)
        0: apb_read(ADDR_ID, value);
        1: apb_write(ADDR_TBL_LO, rng.next32());
        2: apb_read(ADDR_TBL_LO, value);
        3: apb_write(slice_address(k % 4, 'h01), rng.next32());
        default: apb_read(slice_address(k % 4, 'h00), value);
      endcase
    end
    note($sformatf("APB cycles seen alone: APB domain %0d to %0d, top %0d to %0d, slice %0d to %0d",
                   access_low[0], access_high[0], access_low[1], access_high[1], access_low[2], access_high[2]));

    // Back to back
    for (int k = 0; k < 30; k++) begin
      case (k % 3)
        0: apb_read(ADDR_TBL_HI, value);
        1: apb_write(slice_address(3, 'h09), rng.next32());
        default: apb_read(slice_address(2, 'h10), value);
      endcase
    end
    note($sformatf("APB cycles overall: APB domain %0d to %0d, top %0d to %0d, slice %0d to %0d",
                   access_low[0], access_high[0], access_low[1], access_high[1], access_low[2], access_high[2]));

    // Tables, command read-back and ignored operations
    vlan_write(12'd77, 32'h1234_5678, 32'h0011_0022);
    vlan_write(12'd4095, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    xlate_write(0, ete_model::make_entry(5'd9, 12'd77, ACTION_SWAP, 2, 1'b1, 16'hABCD, 16'h1234, 10'h3A5));
    xlate_write(1, ete_model::make_entry(5'd30, 12'd4000, ACTION_POP, 1, 1'b0, 16'hFFFF, 16'h0001, 10'h05A));
    begin
      logic [63:0] entry;
      table_read(1'b1, 12'd77, entry);
      table_read(1'b1, 12'd4095, entry);
      table_read(1'b1, 12'd78, entry);
      table_read(1'b0, xlate_address(5'd9, 12'd77, 0), entry);
      table_read(1'b0, xlate_address(5'd30, 12'd4000, 1), entry);
      table_read(1'b0, xlate_address(5'd30, 12'd4000, 0), entry);
    end
    apb_write(ADDR_TBL_CMD, 32'h0000_0100);
    wait_table();
    apb_write(ADDR_TBL_CMD, 32'h0000_0003);
    wait_table();
    apb_read(ADDR_TBL_LO, value);

    // Walking-one indices and VIDs: every table address bit selects its own word
    for (int s = 0; s < SLICES; s++) begin
      for (int way = 0; way < 2; way++) begin
        for (int b = -1; b < 9; b++) begin
          logic [8:0]  index = (b < 0) ? 9'd0 : 9'(1 << b);
          logic [63:0] entry = {1'b0, 5'(8 * s), 12'(index), 2'(way), 44'(rng.next64())};
          table_write(1'b0, {2'(s), 1'(way), index}, entry);
        end
      end
    end
    for (int b = -1; b < 12; b++) vlan_write((b < 0) ? 12'd0 : 12'(1 << b), rng.next32(), rng.next32());
    for (int s = 0; s < SLICES; s++) begin
      for (int way = 0; way < 2; way++) begin
        for (int b = -1; b < 9; b++) begin
          logic [63:0] entry;
          table_read(1'b0, {2'(s), 1'(way), (b < 0) ? 9'd0 : 9'(1 << b)}, entry);
        end
      end
    end
    for (int b = -1; b < 12; b++) begin
      logic [63:0] entry;
      table_read(1'b1, (b < 0) ? 12'd0 : 12'(1 << b), entry);
    end

    // Table register writes while busy: refused without effect, or taken if busy has cleared
    for (int k = 0; k < 6; k++) begin
      apb_write(ADDR_TBL_ADDR, 32'(100 + k));
      apb_write(ADDR_TBL_LO, 32'hFFFF_FFFF);
      apb_write(ADDR_TBL_HI, 32'hFFFF_FFFF);
      apb_write(ADDR_TBL_CMD, 32'h0000_0101);
      case (k % 3)
        0: apb_write(ADDR_TBL_ADDR, 32'd200);
        1: apb_write(ADDR_TBL_LO, 32'd0);
        default: apb_write(ADDR_TBL_CMD, 32'h0000_0002);
      endcase
      apb_read(ADDR_TBL_ADDR, value);
      apb_read(ADDR_TBL_LO, value);
      wait_table();
      apb_read(ADDR_TBL_CMD, value);
    end

    // Same with a fast APB clock, which can reach the core while busy is still set; access times are not checked
    vlan_write(12'd1, 32'hFFFF_FFFF, 32'd0);
    for (int s = 0; s < SLICES; s++) begin
      slice_write(s, 'h08, 32'd1);
      slice_write(s, 'h09, 32'd1);
    end
    apb_half_ns = 2.0;
    start_feed(PROFILE_WORKLOAD);
    for (int k = 0; k < 24; k++) begin
      apb_write(ADDR_TBL_ADDR, 32'(300 + k));
      apb_write(ADDR_TBL_CMD, (k % 2 == 0) ? 32'h0000_0101 : 32'h0000_0001);
      apb_write(ADDR_TBL_ADDR, 32'(400 + k));
      apb_write(ADDR_TBL_HI, 32'(k));
      apb_read(ADDR_TBL_ADDR, value);
      apb_read(ADDR_TBL_HI, value);
      wait_table();
    end
    for (int k = 0; k < 8; k++) begin
      logic [63:0] entry;
      table_read(1'b1, (k % 2 == 0) ? 12'd77 : 12'd4095, entry);
      table_read(1'b0, xlate_address(5'd9, 12'd77, 0), entry);
    end
    stop_feed();
    drain();
    apb_half_ns = 10.0;
    note($sformatf("%0d table register writes refused while busy", busy_refusals));

    // Counter reads that meet increments
    vlan_write(12'd1, 32'h0000_00FF, 32'd0);
    xlate_write(0, ete_model::make_entry(5'd0, 12'd1, ACTION_PUSH, 1, 1'b0, 16'h0005, 16'h0000));
    slice_write(0, 'h09, 32'd2);
    for (int n = 0; n < 150; n++) begin
      send(0, plain_frame(0, 60), "edited");
      send(0, plain_frame(1, 60), "discarded");
    end
    previous = 0;
    for (int n = 0; n < 200 && !traffic_idle(); n++) begin
      apb_read(16'h1004, value);
      if (value < previous) fail($sformatf("EDIT_CNT[0] went back from %0d to %0d", previous, value));
      previous = value;
      apb_read(16'h1008, value);
    end
    drain();
    check_counters(0, 1);

    // Core reset: an access in its first cycles is refused, registers and tables return to reset values
    mixed_config();
    pulse_core_reset(4);
    apb_expect_error(1'b1, ADDR_TBL_LO, 32'h1357_9BDF);
    apb_expect_error(1'b0, slice_address(0, 'h00), 32'd0);
    wait_ready();
    apb_read(ADDR_TBL_LO, value);
    apb_read(slice_address(0, 'h00), value);
    apb_read(slice_address(3, 'h09), value);
    check_tables_clear();
    check_counters(0, 1);
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Resets

  // Frames offered when a core reset starts: the one in progress goes on or is dropped, and a fresh one follows
  task automatic core_reset_in_traffic(int cycles, bit abandon);
    abandon_on_reset = abandon;
    @(posedge core_clk);
    #(core_period_ns * (0.1 + 0.8 * real'(rng.range(0, 99)) / 100.0));
    core_rst_n = 1'b0;
    feed_stop = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      if (!abandon && drive_item[s] != null && drive_beat[s] > 0) tails_at_reset++;
      send_queue[s].delete();
      send(s, plain_frame(8 * s + 4 + rng.range(0, 3), rng.range(12, 90)), "first after reset");
    end
    repeat (cycles) @(posedge core_clk);
    #(core_period_ns * (0.1 + 0.8 * real'(rng.range(0, 99)) / 100.0));
    core_rst_n = 1'b1;
    abandon_on_reset = 1'b0;
  endtask

  // Core reset at each point of a register write; the register is at its reset value afterwards
  task automatic core_reset_sweep(int steps);
    int refused = 0;
    int completed = 0;
    int earlier = 0;
    for (int k = 0; k < steps; k++) begin
      apb_result_t result;
      logic [15:0] address = (k % 2 == 0) ? slice_address(k % 4, 'h08 + k % 8) : ADDR_TBL_LO;
      logic [31:0] value = 32'h0000_0F00 | 32'(k);
      logic [31:0] seen;
      bit          write = k % 3 != 2;
      fork
        apb_call(write, address, value, 1'b1, result);
        begin
          @(posedge apb_psel);
          #(core_period_ns * 0.9 * real'(k));
          core_rst_n = 1'b0;
          repeat (4) @(posedge core_clk);
          #(core_period_ns * 0.5);
          core_rst_n = 1'b1;
        end
      join
      if (result.slverr) refused++;
      else if (result.resets_met) completed++;
      else earlier++;
      wait_ready();
      apb_read(address, seen);
    end
    note($sformatf("core reset across an access: %0d refused, %0d completed while it met the reset, %0d done before it",
                   refused, completed, earlier));
    if (refused == 0 || earlier == 0) fail("the core reset sweep did not reach both outcomes");
  endtask

  task automatic test_reset_core();
    power_on();
    mixed_config();
    for (int s = 0; s < SLICES; s++) ready_percent[s] = 85;
    start_feed(PROFILE_MIXED);

    for (int round = 0; round < 6; round++) begin
      wait_core(rng.range(100, 400));
      core_reset_in_traffic((round % 2 == 0) ? 4 : rng.range(5, 30), round % 3 == 0);
      apb_expect_error(1'b0, ADDR_TBL_ADDR, 32'd0);
      wait_ready();
      apb_read(slice_address(round % 4, 'h00), value_sink);
      if (round < 2) check_tables_clear();
      drain();
      check_counters(8 * (round % 4), 8 * (round % 4) + 7);
      mixed_config();
      start_feed(PROFILE_MIXED);
    end
    stop_feed();
    drain();
    check_counters();
    note($sformatf("%0d frame tails offered after a core reset", tails_at_reset));
    if (tails_at_reset == 0) fail("no core reset met a frame in progress");

    for (int s = 0; s < SLICES; s++) ready_percent[s] = 100;
    core_reset_sweep(36);
  endtask

  // APB reset at each point of a register write; the write is done completely or not at all
  task automatic apb_reset_sweep(int steps);
    int kept = 0;
    int taken = 0;
    for (int k = 0; k < steps; k++) begin
      apb_result_t result;
      int          kind = k % 3;
      int          s = k % 4;
      logic [15:0] address = (kind == 0) ? slice_address(s, 'h0F) : (kind == 1) ? ADDR_TBL_LO : ADDR_TBL_CMD;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] mask;
      logic [63:0] old_entry = model.table_read(1'b1, 12'd3000);
      logic [63:0] new_entry;
      logic [63:0] entry;

      if (kind == 2) begin
        apb_write(ADDR_TBL_ADDR, 32'd3000);
        apb_write(ADDR_TBL_LO, 32'(k));
        apb_write(ADDR_TBL_HI, 32'(k) << 16);
      end
      new_entry = {tbl_hi, tbl_lo};
      old_value = (kind == 0) ? model.slice_read(s, 'h0F) : (kind == 1) ? tbl_lo : {23'd0, tbl_cmd};
      new_value = (kind == 0) ? 32'(100 + k) : (kind == 1) ? ~32'(k) : 32'h0000_0101;
      mask = (kind == 0) ? 32'h0000_0FFF : (kind == 1) ? 32'hFFFF_FFFF : 32'h0000_0103;
      fork
        apb_call(1'b1, address, new_value, 1'b1, result);
        begin
          @(posedge apb_psel);
          #(20.0 * real'(k / 3) + 3.0 + 2.0 * real'(k % 3));
          apb_rst_n = 1'b0;
          repeat (4) @(posedge apb_clk);
          #(7.0);
          apb_rst_n = 1'b1;
        end
      join

      // First cycle after the reset ends
      apb_call(1'b0, address, 32'd0, 1'b0, result);
      if (result.slverr || result.abandoned) fail($sformatf("APB read %04x after the APB reset failed", address));
      if (((result.rdata ^ old_value) & mask) != 0 && ((result.rdata ^ new_value) & mask) != 0) begin
        fail($sformatf("APB reset in a write to %04x left %08x, neither %08x nor %08x", address,
                       result.rdata, old_value, new_value));
      end
      if (((result.rdata ^ new_value) & mask) == 0) taken++;
      else kept++;
      if (kind == 0) model.slice_write(s, 'h0F, result.rdata);
      if (kind == 1) tbl_lo = result.rdata;
      if (kind == 2) begin
        bit written = ((result.rdata ^ new_value) & mask) == 0 && ((old_value ^ new_value) & mask) != 0;
        tbl_cmd = {result.rdata[8], 6'd0, result.rdata[1:0]};
        tbl_busy_until = core_cycle + BUSY_CYCLES;
        wait_table();
        apb_write(ADDR_TBL_CMD, 32'h0000_0102);
        wait_table();
        apb_call(1'b0, ADDR_TBL_LO, 32'd0, 1'b0, result);
        entry[31:0] = result.rdata;
        apb_call(1'b0, ADDR_TBL_HI, 32'd0, 1'b0, result);
        entry[63:32] = result.rdata;
        if (entry !== old_entry && entry !== new_entry) begin
          fail($sformatf("APB reset in a table write left %016x, neither %016x nor %016x", entry, old_entry,
                         new_entry));
        end
        if (written && entry !== new_entry) fail("TBL_CMD shows the write but the table does not hold it");
        model.table_write(1'b1, 12'd3000, entry);
        {tbl_hi, tbl_lo} = entry;
      end
    end
    note($sformatf("APB reset across a write: %0d writes taken, %0d not taken", taken, kept));
    if (taken == 0 || kept == 0) fail("the APB reset sweep did not reach both outcomes");
  endtask

  task automatic test_reset_apb();
    power_on();
    mixed_config();
    for (int s = 0; s < SLICES; s++) ready_percent[s] = 90;
    start_feed(PROFILE_MIXED);

    apb_reset_sweep(39);

    // APB resets alone while frames stream, with an access in the first cycle after each
    for (int round = 0; round < 4; round++) begin
      wait_core(rng.range(50, 200));
      pulse_apb_reset(4 + round);
      if (round % 2 == 0) apb_read(ADDR_ID, value_sink);
      else apb_read(slice_address(round, 'h00), value_sink);
    end
    stop_feed();
    drain();
    check_counters();
  endtask

  // Both resets, in the given order, then the state of a power-on reset
  task automatic both_resets(int order);
    real core_at;
    real apb_at;
    int  core_cycles = (order == 3) ? 20 : 4;
    int  apb_cycles = (order == 3) ? 9 : 4;

    feed_stop = 1'b1;
    case (order)
      0: begin core_at = 0.0; apb_at = 0.0; end
      1: begin core_at = 0.0; apb_at = 30.0; end
      2: begin core_at = 45.0; apb_at = 0.0; end
      default: begin core_at = 3.0; apb_at = 3.0; end
    endcase
    fork
      begin
        #(core_at);
        core_rst_n = 1'b0;
        for (int s = 0; s < SLICES; s++) begin
          send_queue[s].delete();
          send(s, plain_frame(8 * s + 5, 60), "first after reset");
        end
        repeat (core_cycles) @(posedge core_clk);
        #(1.3);
        core_rst_n = 1'b1;
      end
      begin
        #(apb_at);
        apb_rst_n = 1'b0;
        repeat (apb_cycles) @(posedge apb_clk);
        #(2.1);
        apb_rst_n = 1'b1;
      end
    join

    // An access in the first cycle after both end, then the power-on state
    apb_expect_error(1'b0, ADDR_TBL_CMD, 32'd0);
    wait_ready();
    apb_read(ADDR_TBL_ADDR, value_sink);
    apb_read(ADDR_TBL_LO, value_sink);
    apb_read(ADDR_TBL_HI, value_sink);
    apb_read(ADDR_TBL_CMD, value_sink);
    for (int r = 0; r < 'h20; r++) apb_read(slice_address(order % 4, r), value_sink);
    check_tables_clear();
    drain();
    for (int s = 0; s < SLICES; s++) check_counters(8 * s, 8 * s + 5);
  endtask

  task automatic test_reset_both();
    // Arbitrary start: frames stream into the design before its first reset, and nothing is judged until then;
    // both resets are then asserted together at their minimum length
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    for (int s = 0; s < SLICES; s++) ready_percent[s] = 70;
    start_feed(PROFILE_MIXED);
    wait_core(300);
    feed_stop = 1'b1;
    #(2.0);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    for (int s = 0; s < SLICES; s++) send_queue[s].delete();
    wait_core(2);
    checking = 1'b1;
    wait_core(2);
    #(1.0);
    core_rst_n = 1'b1;
    wait_apb(1);
    apb_rst_n = 1'b1;
    wait_ready();
    drain();

    for (int order = 0; order < 4; order++) begin
      mixed_config();
      for (int s = 0; s < SLICES; s++) ready_percent[s] = 80 + 5 * s;
      start_feed(PROFILE_MIXED);
      wait_core(rng.range(150, 300));
      if (order == 3) begin
        // In the middle of an APB access
        apb_result_t result;
        fork
          apb_call(1'b1, slice_address(2, 'h0A), 32'h0000_0ABC, 1'b1, result);
          begin
            @(posedge apb_psel);
            #(47.0);
            both_resets(order);
          end
        join
      end else begin
        both_resets(order);
      end
    end
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Resets from a random start state, and both resets across a register transfer

  localparam int  RESET_MIN_CYCLES = 4;
  localparam int  ALONE_START      = 6500;
  localparam int  ALONE_FRAMES     = 70;
  localparam int  TRANSFER_POINTS  = 36;
  localparam real TRANSFER_STEP_NS = 8.1;

  logic [11:0] start_entries[$];

  // Translation entries that the model holds
  function automatic void list_entries();
    start_entries.delete();
    for (int s = 0; s < SLICES; s++) begin
      for (int way = 0; way < 2; way++) begin
        for (int index = 0; index < 512; index++) begin
          if (model.xlate[s][way][index] != '0) start_entries.push_back({2'(s), 1'(way), 9'(index)});
        end
      end
    end
  endfunction

  // Random tables and registers, then random frames and back-pressure for a random time
  task automatic random_start();
    random_config();
    list_entries();
    for (int s = 0; s < SLICES; s++) ready_percent[s] = rng.chance(40) ? 100 : rng.range(60, 99);
    start_feed(PROFILE_RANDOM);
    wait_core(rng.range(100, 600));
  endtask

  // Some entries and VLANs of the random configuration, read back against the model
  task automatic check_start_tables();
    logic [63:0] entry;
    for (int n = 0; n < 4 && start_entries.size() > 0; n++) begin
      table_read(1'b0, start_entries[rng.range(0, start_entries.size() - 1)], entry);
    end
    for (int n = 0; n < 3; n++) table_read(1'b1, random_vids[rng.range(0, random_vids.size() - 1)], entry);
  endtask

  task automatic check_registers(int s);
    for (int r = 0; r < 'h20; r++) apb_read(slice_address(s, r), value_sink);
    apb_read(ADDR_TBL_ADDR, value_sink);
    apb_read(ADDR_TBL_LO, value_sink);
    apb_read(ADDR_TBL_HI, value_sink);
    apb_read(ADDR_TBL_CMD, value_sink);
  endtask

  // A random point of a core_clk cycle, away from its edges
  task automatic random_core_phase();
    @(posedge core_clk);
    #(core_period_ns * (0.05 + 0.009 * real'(rng.range(0, 100))));
  endtask

  // The chosen resets asserted now, each released after its minimum length
  task automatic minimum_resets(bit core, bit apb);
    if (core) core_rst_n = 1'b0;
    if (apb) apb_rst_n = 1'b0;
    fork
      if (core) #(real'(RESET_MIN_CYCLES) * core_period_ns) core_rst_n = 1'b1;
      if (apb) #(real'(RESET_MIN_CYCLES) * 2.0 * apb_half_ns) apb_rst_n = 1'b1;
    join
  endtask

  // From the first cycle after the core reset has ended (and the APB reset, when both were asserted): an access
  // in that cycle, the core ready again in time, reset values, cleared tables and counters
  task automatic after_core_reset(int round);
    case (round % 3)
      0: apb_expect_error(1'b1, ADDR_TBL_LO, rng.next32());
      1: apb_expect_error(1'b0, slice_address(round % 4, 'h08 + round % 8), 32'd0);
      default: apb_read(ADDR_STATUS, value_sink);
    endcase
    apb_read(ADDR_ID, value_sink);
    wait_ready();
    check_registers(round % 4);
    check_start_tables();
    stop_feed();
    drain();
    check_counters();
  endtask

  // From the first cycle after an APB reset alone: an access in that cycle, then the configuration, tables and
  // counters that the core kept
  task automatic after_apb_reset(int round);
    case (round % 3)
      0: apb_read(slice_address(round % 4, 'h08 + round % 8), value_sink);
      1: apb_read(16'h1000 + 16'(8 * rng.range(0, 31)), value_sink);
      default: apb_read(ADDR_ID, value_sink);
    endcase
    check_registers(round % 4);
    check_start_tables();
    stop_feed();
    drain();
    check_counters();
  endtask

  // APB resets alone in random traffic from a random configuration. The core does not see them, so the beats
  // in and out must match, cycle for cycle, a run of the same traffic without them. An access starts shortly
  // before each reset, and another in the first cycle after it.
  task automatic apb_resets_against_reference();
    int config_seed = int'(rng.next32());
    for (int pass = 0; pass < 2; pass++) begin
      int  points[3];
      int  lengths[3];
      int  leads[3];
      real phases[3];
      int  stall_points[4];
      int  stall_lengths[4];

      pulse_core_reset(RESET_MIN_CYCLES);
      wait_ready();
      rng = new(config_seed);
      random_config();
      if (core_cycle - core_release_cycle > ALONE_START - 4) begin
        fail($sformatf("configuration ended %0d cycles after the reset, later than the start at %0d",
                       core_cycle - core_release_cycle, ALONE_START));
      end
      while (core_cycle - core_release_cycle < ALONE_START) @(posedge core_clk);

      feed_profile = PROFILE_RANDOM;
      for (int s = 0; s < SLICES; s++) begin
        ready_percent[s] = 100;
        out_stamps[s].delete();
        in_stamps[s].delete();
        for (int n = 0; n < ALONE_FRAMES; n++) queue_traffic(s);
      end
      for (int k = 0; k < 3; k++) begin
        points[k] = 40 + 160 * k + rng.range(0, 80);
        lengths[k] = rng.range(RESET_MIN_CYCLES, 10);
        leads[k] = rng.range(0, 10);
        phases[k] = 1.0 + 0.18 * real'(rng.range(0, 100));
      end
      for (int k = 0; k < 4; k++) begin
        stall_points[k] = 30 + 130 * k + rng.range(0, 60);
        stall_lengths[k] = rng.range(1, 40);
      end
      record_base = core_cycle;
      recording = 1'b1;

      fork
        for (int k = 0; k < 4; k++) begin
          while (core_cycle - record_base < stall_points[k]) @(posedge core_clk);
          stall_until[k] = core_cycle + 1 + stall_lengths[k];
        end
        for (int k = 0; k < 3; k++) begin
          while (core_cycle - record_base < points[k]) @(posedge core_clk);
          fork
            apb_read(slice_address(k, 'h10 + k), value_sink);
          join_none
          wait_apb(leads[k]);
          #(phases[k]);
          if (pass == 1) apb_rst_n = 1'b0;
          #(real'(lengths[k]) * 2.0 * apb_half_ns);
          apb_rst_n = 1'b1;
          case (k)
            0: apb_read(ADDR_TBL_LO, value_sink);
            1: apb_read(16'h1004 + 16'(8 * rng.range(0, 31)), value_sink);
            default: apb_read(ADDR_ID, value_sink);
          endcase
        end
      join
      drain();
      recording = 1'b0;
      if (pass == 0) keep_reference();
      else compare_reference("APB resets");
    end

    for (int s = 0; s < SLICES; s++) check_registers(s);
    list_entries();
    check_start_tables();
    check_counters();
  endtask

  // Each reset alone, at random lengths, from random start states
  task automatic test_reset_alone();
    power_on();
    for (int round = 0; round < 3; round++) begin
      random_start();
      abandon_on_reset = rng.chance(50);
      random_core_phase();
      core_rst_n = 1'b0;
      #(core_period_ns * (real'(rng.range(RESET_MIN_CYCLES, 40)) + 0.01 * real'(rng.range(0, 99))));
      core_rst_n = 1'b1;
      abandon_on_reset = 1'b0;
      after_core_reset(round);
    end
    apb_resets_against_reference();
  endtask

  // Both resets at their minimum length, alone and together, from random start states
  task automatic test_reset_minimum();
    bit cleared = 1'b1;
    power_on();
    for (int round = 0; round < 6; round++) begin
      int order = round % 3;
      if (cleared) begin
        random_start();
      end else begin
        for (int s = 0; s < SLICES; s++) ready_percent[s] = rng.chance(40) ? 100 : rng.range(60, 99);
        start_feed(PROFILE_RANDOM);
        wait_core(rng.range(100, 600));
      end
      abandon_on_reset = rng.chance(50);
      random_core_phase();
      minimum_resets(order != 1, order != 0);
      abandon_on_reset = 1'b0;
      if (order == 1) after_apb_reset(round);
      else after_core_reset(round);
      cleared = order != 1;
    end
  endtask

  // Both resets at their minimum length, asserted together at every point of a register transfer between the
  // clocks (setup, access and the return of the handshake to rest), in frame traffic. The next transfer, in the
  // first cycle after the resets, is refused while the core clears; the interrupted register is then at its
  // reset value and transfers work again. The slice registers used (PVID and remap of ports 4 to 7) belong to
  // ports without traffic, so that the frames do not depend on when a write lands.
  task automatic test_reset_transfer();
    int abandoned = 0;
    int completed = 0;

    power_on();
    vlan_write(12'd1, 32'hFFFF_FFFF, 32'd0);
    for (int s = 0; s < SLICES; s++) ready_percent[s] = 90;
    start_feed(PROFILE_MIXED);

    for (int target = 0; target < 2; target++) begin
      for (int k = 0; k < TRANSFER_POINTS; k++) begin
        apb_result_t result;
        int          s = k % 4;
        bit          write = k % 2 == 0;
        logic [15:0] address = (target == 0) ? slice_address(s, (k % 4 < 2) ? 'h0C + k % 4 : 'h18 + k % 8) :
                               write ? ADDR_TBL_LO : ADDR_TBL_ADDR;
        logic [31:0] value = 32'h0000_0F00 | 32'(k);

        wait_apb(4);
        fork
          apb_call(write, address, value, 1'b1, result);
          begin
            // Never in the time step in which apb_psel rises: Verilator was once seen to leave the asynchronous
            // reset of the kit's reset synchronizer cells until the next clock edge there
            @(posedge apb_psel);
            #(TRANSFER_STEP_NS * real'(k) + 0.1);
            minimum_resets(1'b1, 1'b1);
          end
        join
        if (result.abandoned) abandoned++;
        else completed++;

        apb_expect_error(!write, address, value);
        wait_ready();
        apb_read(address, value_sink);
        apb_write(address, ~value);
        apb_read(address, value_sink);

        // The bench's model follows a table write only when its access ends, so frames wait for it
        stop_feed();
        drain();
        vlan_write(12'd1, 32'hFFFF_FFFF, 32'd0);
        start_feed(PROFILE_MIXED);
      end
    end
    stop_feed();
    drain();
    check_counters();
    note($sformatf("both resets across a transfer: %0d transfers abandoned, %0d completed before the resets",
                   abandoned, completed));
    if (abandoned == 0 || completed == 0) fail("the sweep did not reach both sides of apb_pready");
  endtask
