// The decision turns the translation result and the parsed tags into the frame's edit, a
// count of original tags to remove and of new tags to insert at byte 12. We plan and build the
// edit for both values of the untagged bit before the membership response arrives, so the
// response only picks one. Frames wait in order for their response, and decisions then wait
// in order for the rewriter.
module ete_decision (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              lookup_done,
  input  logic              lookup_hit,
  input  logic [1:0]        lookup_action,
  input  logic              lookup_double,
  input  logic              lookup_select,
  input  logic [15:0]       lookup_s_tci,
  input  logic [15:0]       lookup_c_tci,

  input  logic              parse_done,
  input  logic [4:0]        parse_port,
  input  logic [31:0]       parse_outer,
  input  logic [31:0]       parse_inner,
  input  logic              parse_outer_found,
  input  logic              parse_inner_found,
  input  logic              parse_short,

  input  logic [15:0]       s_tpid,
  input  logic [15:0]       c_tpid,
  input  logic [7:0][63:0]  remap,

  input  logic              mbr_req_valid,
  input  logic              mbr_rsp_valid,
  input  logic              mbr_rsp_member,
  input  logic              mbr_rsp_untagged,

  output logic              decision_valid,
  output logic              decision_discard,
  output logic [4:0]        decision_port,
  output logic signed [2:0] decision_shift,
  output logic [1:0]        decision_insert,
  output logic [31:0]       decision_tag0,
  output logic [31:0]       decision_tag1,
  input  logic              decision_read,

  output logic              evt_valid,
  output logic [2:0]        evt_port,
  output logic              evt_discard,
  output logic              evt_edit,

  output logic [1:0]        requests
);

  localparam logic [1:0] ACTION_PUSH = 2'd1;
  localparam logic [1:0] ACTION_POP  = 2'd2;
  localparam logic [1:0] ACTION_SWAP = 2'd3;

  localparam logic [1:0] SOURCE_S     = 2'd0;
  localparam logic [1:0] SOURCE_C     = 2'd1;
  localparam logic [1:0] SOURCE_OUTER = 2'd2;
  localparam logic [1:0] SOURCE_INNER = 2'd3;

  // a frame's parse and lookup results, complete
  logic lookup_pending;
  logic arrive;

  assign arrive = (lookup_pending || lookup_done) && parse_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_pending <= 1'b0;
    end else begin
      lookup_pending <= (lookup_pending || lookup_done) && !arrive;
    end
  end

  // A result waits here while the plan stage is full, because the next frame's parse and lookup
  // load over the inputs. The plan stage is full only while the build waits for its response, and
  // responses come in order, so the build, plan and waiting frames all have requests outstanding.
  // With three outstanding at most, one waiting result is enough.
  localparam int RESULT_WIDTH = 109;

  logic [RESULT_WIDTH-1:0] result_in;
  logic [RESULT_WIDTH-1:0] result;
  logic [RESULT_WIDTH-1:0] waiting_result;
  logic                    waiting;
  logic                    wait_load;
  logic                    wait_clock;
  logic                    plan_valid;
  logic                    build_valid;
  logic                    plan_load;
  logic                    build_load;
  logic                    decide;

  assign result_in  = {lookup_hit, lookup_action, lookup_double, lookup_select, lookup_s_tci, lookup_c_tci,
                       parse_port, parse_outer, parse_inner, parse_outer_found, parse_inner_found, parse_short};
  assign result     = waiting ? waiting_result : result_in;
  assign plan_load  = (waiting || arrive) && (!plan_valid || build_load);
  assign build_load = plan_valid && (!build_valid || decide);
  assign wait_load  = arrive && (waiting || !plan_load);

  ete_clock_gate u_wait_gate (
    .clk     (clk),
    .en      (wait_load),
    .test_en (scan_en),
    .gclk    (wait_clock)
  );

  always_ff @(posedge wait_clock) begin
    waiting_result <= result_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= wait_load || (waiting && !plan_load);
    end
  end

  // plan stage, the action on the parsed tags
  logic              frame_hit;
  logic [1:0]        frame_action;
  logic              frame_double;
  logic              frame_select;
  logic [15:0]       frame_s_tci;
  logic [15:0]       frame_c_tci;
  logic [4:0]        frame_port;
  logic [31:0]       frame_outer;
  logic [31:0]       frame_inner;
  logic              frame_outer_found;
  logic              frame_inner_found;
  logic              frame_short;

  assign {frame_hit, frame_action, frame_double, frame_select, frame_s_tci, frame_c_tci,
          frame_port, frame_outer, frame_inner, frame_outer_found, frame_inner_found, frame_short} = result;

  logic [1:0] tags_in;
  logic [1:0] action;
  logic [1:0] count;
  logic [1:0] limited;
  logic [1:0] removed;
  logic [1:0] added;
  logic [1:0] first_new;
  logic [2:0] remaining;
  logic [1:0] selected_tag;

  assign tags_in      = 2'(frame_outer_found) + 2'(frame_inner_found);
  assign action       = frame_hit ? frame_action : 2'd0;
  assign count        = frame_double ? 2'd2 : 2'd1;
  assign limited      = count < tags_in ? count : tags_in;
  assign selected_tag = frame_select ? SOURCE_C : SOURCE_S;

  always_comb begin
    removed   = 2'd0;
    added     = 2'd0;
    first_new = selected_tag;
    case (action)
      ACTION_PUSH: begin
        added     = count;
        first_new = frame_double ? SOURCE_S : selected_tag;
      end
      ACTION_POP: begin
        removed = limited;
      end
      ACTION_SWAP: begin
        removed   = limited;
        added     = limited;
        first_new = limited == 2'd2 ? SOURCE_S : selected_tag;
      end
      default: begin
      end
    endcase
  end

  assign remaining = 3'(added) + 3'(tags_in) - 3'(removed);

  // then the untagged rule and the remap of the first tag, for each untagged value
  logic [1:0][1:0] plan_remove;
  logic [1:0][1:0] plan_insert;
  logic [1:0][1:0] plan_source;

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      logic [1:0] remove;
      logic [1:0] insert;
      logic [1:0] source;
      logic       left;

      remove = removed;
      insert = added;
      source = first_new;
      left   = remaining != 3'd0;

      if (u == 1 && remaining != 3'd0) begin
        left = remaining != 3'd1;
        if (added != 2'd0) begin
          insert = added - 2'd1;
          source = SOURCE_C;
        end else begin
          remove = removed + 2'd1;
        end
      end

      if (left && insert == 2'd0) begin
        source = remove == 2'd0 ? SOURCE_OUTER : SOURCE_INNER;
        remove = remove + 2'd1;
        insert = 2'd1;
      end

      if (frame_short) begin
        remove = 2'd0;
        insert = 2'd0;
      end

      plan_remove[u] = remove;
      plan_insert[u] = insert;
      plan_source[u] = source;
    end
  end

  // tag and VID of the candidates against the outer tag
  logic same_s_outer;
  logic same_c_outer;
  logic same_c_inner;

  assign same_s_outer = {s_tpid, frame_s_tci[11:0]} == {frame_outer[31:16], frame_outer[11:0]};
  assign same_c_outer = {c_tpid, frame_c_tci[11:0]} == {frame_outer[31:16], frame_outer[11:0]};
  assign same_c_inner = {c_tpid, frame_c_tci} == frame_inner;

  logic [1:0][1:0] plan_remove_q;
  logic [1:0][1:0] plan_insert_q;
  logic [1:0][1:0] plan_source_q;
  logic [1:0]      plan_same_q;
  logic            plan_same_inner_q;
  logic [4:0]      plan_port_q;
  logic [63:0]     plan_remap_q;
  logic [15:0]     plan_s_tci_q;
  logic [15:0]     plan_c_tci_q;
  logic [31:0]     plan_outer_q;
  logic [31:0]     plan_inner_q;
  logic            plan_clock;

  ete_clock_gate u_plan_gate (
    .clk     (clk),
    .en      (plan_load),
    .test_en (scan_en),
    .gclk    (plan_clock)
  );

  // The port's remap row is taken with the plan, a cycle before the build indexes it. Selected in the build
  // cycle, the port's three bits fanned out to 128 multiplexers and missed setup after routing.
  always_ff @(posedge plan_clock) begin
    plan_remove_q     <= plan_remove;
    plan_insert_q     <= plan_insert;
    plan_source_q     <= plan_source;
    for (int u = 0; u < 2; u++) begin
      plan_same_q[u] <= plan_source[u] == SOURCE_OUTER
                     || (plan_source[u] == SOURCE_S && same_s_outer)
                     || (plan_source[u] == SOURCE_C && same_c_outer);
    end
    plan_same_inner_q <= same_c_inner;
    plan_port_q       <= frame_port;
    plan_remap_q      <= remap[frame_port[2:0]];
    plan_s_tci_q      <= frame_s_tci;
    plan_c_tci_q      <= frame_c_tci;
    plan_outer_q      <= frame_outer;
    plan_inner_q      <= frame_inner;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
    end else if (plan_load || build_load) begin
      plan_valid <= plan_load;
    end
  end

  // build stage, the first new tag with its remapped PCP and DEI
  logic [1:0][31:0]       build_tag0;
  logic [1:0]             build_edit;
  logic [1:0][2:0]        build_shift;
  logic [1:0][15:0]       source_tci;
  logic [1:0][15:0]       source_tpid;
  logic [1:0][3:0]        remapped;

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      case (plan_source_q[u])
        SOURCE_S: begin
          source_tci[u]  = plan_s_tci_q;
          source_tpid[u] = s_tpid;
        end
        SOURCE_C: begin
          source_tci[u]  = plan_c_tci_q;
          source_tpid[u] = c_tpid;
        end
        SOURCE_OUTER: begin
          source_tci[u]  = plan_outer_q[15:0];
          source_tpid[u] = plan_outer_q[31:16];
        end
        default: begin
          source_tci[u]  = plan_inner_q[15:0];
          source_tpid[u] = plan_inner_q[31:16];
        end
      endcase
    end
  end

  for (genvar u = 0; u < 2; u++) begin : g_remap
    logic [15:0] tci;

    assign tci = source_tci[u];

    ete_remap u_remap (
      .row         (plan_remap_q),
      .pcp_dei_in  (tci[15:12]),
      .pcp_dei_out (remapped[u])
    );
  end

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      logic        same_first;
      logic [15:0] tci;

      tci            = source_tci[u];
      same_first     = plan_same_q[u] && remapped[u] == plan_outer_q[15:12];
      build_tag0[u]  = {source_tpid[u], remapped[u], tci[11:0]};
      build_shift[u] = 3'(plan_insert_q[u]) - 3'(plan_remove_q[u]);
      build_edit[u]  = plan_remove_q[u] != plan_insert_q[u]
                    || (plan_insert_q[u] != 2'd0 && !same_first)
                    || (plan_insert_q[u] == 2'd2 && !plan_same_inner_q);
    end
  end

  logic [1:0][31:0] build_tag0_q;
  logic [1:0]       build_edit_q;
  logic [1:0][2:0]  build_shift_q;
  logic [1:0][1:0]  build_insert_q;
  logic [31:0]      build_tag1_q;
  logic [4:0]       build_port_q;
  logic             build_clock;

  ete_clock_gate u_build_gate (
    .clk     (clk),
    .en      (build_load),
    .test_en (scan_en),
    .gclk    (build_clock)
  );

  always_ff @(posedge build_clock) begin
    build_tag0_q   <= build_tag0;
    build_edit_q   <= build_edit;
    build_shift_q  <= build_shift;
    build_insert_q <= plan_insert_q;
    build_tag1_q   <= {c_tpid, plan_c_tci_q};
    build_port_q   <= plan_port_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_valid <= 1'b0;
    end else if (build_load || decide) begin
      build_valid <= build_load;
    end
  end

  // Requests outstanding at the top, three at most since the flow control waits on this count.
  // A response with none outstanding is ignored, so a response still in flight from before a
  // reset of the slice alone cannot shift the order.
  logic response;

  assign response = mbr_rsp_valid && requests != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requests <= '0;
    end else begin
      requests <= requests + 2'(mbr_req_valid) - 2'(response);
    end
  end

  // membership responses that came before their frame's build
  logic [1:0] stored;
  logic [1:0] stored_member;
  logic [1:0] stored_untagged;
  logic       member;
  logic       untagged;
  logic       from_store;

  assign from_store = stored != 2'd0;
  assign decide     = build_valid && (from_store || response);
  assign member     = from_store ? stored_member[0] : mbr_rsp_member;
  assign untagged   = from_store ? stored_untagged[0] : mbr_rsp_untagged;

  logic keep_response;
  logic pop_response;

  assign keep_response = response && !(decide && !from_store);
  assign pop_response  = decide && from_store;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored          <= '0;
      stored_member   <= '0;
      stored_untagged <= '0;
    end else begin
      if (pop_response) begin
        stored_member[0]   <= stored_member[1];
        stored_untagged[0] <= stored_untagged[1];
      end
      if (keep_response) begin
        if (stored == 2'd0 || (stored == 2'd1 && pop_response)) begin
          stored_member[0]   <= mbr_rsp_member;
          stored_untagged[0] <= mbr_rsp_untagged;
        end else begin
          stored_member[1]   <= mbr_rsp_member;
          stored_untagged[1] <= mbr_rsp_untagged;
        end
      end
      stored <= stored + 2'(keep_response) - 2'(pop_response);
    end
  end

  // decision queue, one entry per frame in the hold buffer
  localparam int ENTRIES = 4;
  localparam int WIDTH   = 75;

  logic [WIDTH-1:0] queue_in;
  logic [WIDTH-1:0] queue [ENTRIES];
  logic [1:0]       write_index;
  logic [1:0]       read_index;
  logic [2:0]       queued;

  assign queue_in = {!member, build_port_q, build_shift_q[untagged], build_insert_q[untagged],
                     build_tag0_q[untagged], build_tag1_q};

  for (genvar i = 0; i < ENTRIES; i++) begin : g_queue
    logic             entry_clock;
    logic [WIDTH-1:0] entry_q;

    ete_clock_gate u_gate (
      .clk     (clk),
      .en      (decide && write_index == 2'(i)),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= queue_in;
    end

    assign queue[i] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      queued      <= '0;
    end else begin
      if (decide) begin
        write_index <= write_index + 2'd1;
      end
      if (decision_read) begin
        read_index <= read_index + 2'd1;
      end
      queued <= queued + 3'(decide) - 3'(decision_read);
    end
  end

  assign decision_valid = queued != 3'd0;
  assign {decision_discard, decision_port, decision_shift, decision_insert, decision_tag0, decision_tag1}
      = queue[read_index];

  // counter event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid   <= 1'b0;
      evt_port    <= '0;
      evt_discard <= 1'b0;
      evt_edit    <= 1'b0;
    end else begin
      evt_valid   <= decide;
      evt_discard <= decide && !member;
      evt_edit    <= decide && member && build_edit_q[untagged];
      if (decide) begin
        evt_port <= build_port_q[2:0];
      end
    end
  end

endmodule
