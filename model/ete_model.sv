// Balkhash-ETE reference model: frame editing, tables, registers and counters
package ete_model_pkg;

  localparam logic [31:0] ID_VALUE = 32'h4554_4501;

  localparam int ACTION_NONE = 0;
  localparam int ACTION_PUSH = 1;
  localparam int ACTION_POP  = 2;
  localparam int ACTION_SWAP = 3;

  // Frame as seen at a bm or mac port
  class ete_frame;
    logic [7:0] data[$];
    logic [4:0] port;
    logic       err;

    function new(logic [4:0] port_value = 5'd0, logic err_value = 1'b0);
      port = port_value;
      err  = err_value;
    endfunction

    function int beats();
      return (data.size() + 15) / 16;
    endfunction

    function ete_frame copy();
      ete_frame other = new(port, err);
      other.data = data;
      return other;
    endfunction

    function string describe();
      string text;
      text = $sformatf("port %0d, %0d bytes, err %0d:", port, data.size(), err);
      for (int n = 0; n < data.size() && n < 24; n++) begin
        text = {text, $sformatf(" %02x", data[n])};
      end
      if (data.size() > 24) text = {text, " ..."};
      return text;
    endfunction
  endclass

  // Outcome of one frame
  class ete_result;
    bit       discard;
    bit       edited;
    int       tags_in;
    int       tags_out;
    bit       hit;
    ete_frame out;
  endclass

  // Seeded generator, so that a run's stimulus depends on its seed alone
  class ete_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h5851_F42D, seed};
      repeat (4) void'(next64());
    endfunction

    function logic [63:0] next64();
      logic [63:0] z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function logic [31:0] next32();
      logic [63:0] value = next64();
      return value[63:32];
    endfunction

    // Uniform in lo..hi, both included
    function int range(int lo, int hi);
      logic [63:0] value;
      if (hi <= lo) return lo;
      value = next64();
      return lo + int'(value[62:31] % 32'(hi - lo + 1));
    endfunction

    // True with the given percentage
    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  class ete_model;

    // Slice registers
    logic [15:0] s_tpid [4];
    logic [15:0] c_tpid [4];
    logic [15:0] x_tpid [4];
    logic [11:0] pvid   [32];
    logic [3:0]  remap  [32][16];

    // Tables
    logic [63:0] xlate  [4][2][512];
    logic [63:0] vlan   [4096];

    // Counters
    logic [31:0] disc_count [32];
    logic [31:0] edit_count [32];

    function new();
      core_reset();
    endfunction

    // Core reset: registers to reset values, tables and counters cleared
    function void core_reset();
      for (int s = 0; s < 4; s++) begin
        s_tpid[s] = 16'h88A8;
        c_tpid[s] = 16'h8100;
        x_tpid[s] = 16'h9100;
        for (int w = 0; w < 2; w++) begin
          for (int n = 0; n < 512; n++) xlate[s][w][n] = '0;
        end
      end
      for (int p = 0; p < 32; p++) begin
        pvid[p] = 12'd1;
        for (int e = 0; e < 16; e++) remap[p][e] = 4'(e);
        disc_count[p] = '0;
        edit_count[p] = '0;
      end
      for (int v = 0; v < 4096; v++) vlan[v] = '0;
    endfunction

    // Hash functions of the two ways
    static function logic [8:0] hash0(logic [4:0] port, logic [11:0] vid);
      return vid[8:0] ^ {port, vid[11:8]};
    endfunction

    static function logic [8:0] hash1(logic [4:0] port, logic [11:0] vid);
      return {vid[4:0], vid[8:5]} ^ {vid[11:9], port, 1'b0};
    endfunction

    static function logic [8:0] hash(int way, logic [4:0] port, logic [11:0] vid);
      return (way == 0) ? hash0(port, vid) : hash1(port, vid);
    endfunction

    static function logic [63:0] make_entry(logic [4:0] port, logic [11:0] vid, int action, int count,
                                            bit select, logic [15:0] s_tci, logic [15:0] c_tci,
                                            logic [9:0] spare = '0);
      logic [63:0] entry;
      entry[63]    = 1'b1;
      entry[62:58] = port;
      entry[57:46] = vid;
      entry[45:44] = 2'(action);
      entry[43]    = (count == 2);
      entry[42]    = select;
      entry[41:32] = spare;
      entry[31:16] = s_tci;
      entry[15:0]  = c_tci;
      return entry;
    endfunction

    // Slice register file
    function logic [31:0] slice_read(int s, int r);
      if (r == 'h00) return {s_tpid[s], c_tpid[s]};
      if (r == 'h01) return {16'd0, x_tpid[s]};
      if (r >= 'h08 && r <= 'h0F) return {20'd0, pvid[8 * s + r - 'h08]};
      if (r >= 'h10 && r <= 'h1F) begin
        logic [31:0] value;
        int port = 8 * s + (r - 'h10) / 2;
        int base = (r[0] == 1'b0) ? 0 : 8;
        for (int e = 0; e < 8; e++) value[4 * e +: 4] = remap[port][base + e];
        return value;
      end
      return '0;
    endfunction

    function void slice_write(int s, int r, logic [31:0] value);
      if (r == 'h00) begin
        s_tpid[s] = value[31:16];
        c_tpid[s] = value[15:0];
      end else if (r == 'h01) begin
        x_tpid[s] = value[15:0];
      end else if (r >= 'h08 && r <= 'h0F) begin
        pvid[8 * s + r - 'h08] = value[11:0];
      end else if (r >= 'h10 && r <= 'h1F) begin
        int port = 8 * s + (r - 'h10) / 2;
        int base = (r[0] == 1'b0) ? 0 : 8;
        for (int e = 0; e < 8; e++) remap[port][base + e] = value[4 * e +: 4];
      end
    endfunction

    // Indirect table access, addressed as in TBL_ADDR
    function void table_write(bit membership, logic [11:0] address, logic [63:0] data);
      if (membership) vlan[address] = data;
      else xlate[address[11:10]][address[9]][address[8:0]] = data;
    endfunction

    function logic [63:0] table_read(bit membership, logic [11:0] address);
      if (membership) return vlan[address];
      return xlate[address[11:10]][address[9]][address[8:0]];
    endfunction

    function bit member(logic [11:0] vid, logic [4:0] port);
      return vlan[vid][port];
    endfunction

    function bit untagged(logic [11:0] vid, logic [4:0] port);
      return vlan[vid][32 + port];
    endfunction

    function bit is_tag(ete_frame frame, int offset);
      int s = frame.port[4:3];
      logic [15:0] tpid;
      if (offset + 4 > frame.data.size()) return 1'b0;
      tpid = {frame.data[offset], frame.data[offset + 1]};
      return tpid == s_tpid[s] || tpid == c_tpid[s] || tpid == x_tpid[s];
    endfunction

    // Translation entry that a lookup of (port, vid) selects; way 0 wins a double hit
    function bit lookup(logic [4:0] port, logic [11:0] vid, output logic [63:0] entry);
      int s = port[4:3];
      for (int w = 0; w < 2; w++) begin
        logic [63:0] candidate = xlate[s][w][hash(w, port, vid)];
        if (candidate[63] && candidate[62:58] == port && candidate[57:46] == vid) begin
          entry = candidate;
          return 1'b1;
        end
      end
      entry = '0;
      return 1'b0;
    endfunction

    static function bit same_bytes(ete_frame first, ete_frame second);
      if (first.data.size() != second.data.size()) return 1'b0;
      foreach (first.data[n]) begin
        if (first.data[n] !== second.data[n]) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Frame editing without counting
    function ete_result edit(ete_frame frame);
      ete_result   result = new();
      int          s = frame.port[4:3];
      int          length = frame.data.size();
      int          tags_in = 0;
      logic [31:0] stack[$];
      logic [11:0] vid;
      logic [63:0] entry;
      logic [31:0] s_tag;
      logic [31:0] c_tag;
      logic [31:0] selected;
      int          action;
      int          count;
      int          taken;
      ete_frame    out;

      // Parsing
      if (is_tag(frame, 12)) begin
        tags_in = 1;
        if (is_tag(frame, 16)) tags_in = 2;
      end
      for (int t = 0; t < tags_in; t++) begin
        int n = 12 + 4 * t;
        stack.push_back({frame.data[n], frame.data[n + 1], frame.data[n + 2], frame.data[n + 3]});
      end
      vid = (tags_in > 0) ? stack[0][11:0] : pvid[frame.port];
      result.tags_in = tags_in;

      // Membership
      if (!member(vid, frame.port)) begin
        result.discard = 1'b1;
        return result;
      end

      out = frame.copy();
      result.out = out;
      if (length < 12) begin
        result.tags_out = 0;
        return result;
      end

      // Translation
      result.hit = lookup(frame.port, vid, entry);
      action = result.hit ? int'(entry[45:44]) : ACTION_NONE;
      count = entry[43] ? 2 : 1;
      taken = (count < tags_in) ? count : tags_in;
      s_tag = {s_tpid[s], entry[31:16]};
      c_tag = {c_tpid[s], entry[15:0]};
      selected = entry[42] ? c_tag : s_tag;

      case (action)
        ACTION_PUSH: begin
          if (count == 2) begin
            stack.push_front(c_tag);
            stack.push_front(s_tag);
          end else begin
            stack.push_front(selected);
          end
        end
        ACTION_POP: begin
          repeat (taken) void'(stack.pop_front());
        end
        ACTION_SWAP: begin
          if (taken == 2) begin
            stack.delete();
            stack.push_back(s_tag);
            stack.push_back(c_tag);
          end else if (taken == 1) begin
            stack[0] = selected;
          end
        end
        default: ;
      endcase

      // Untagged ports lose the outer tag
      if (untagged(vid, frame.port) && stack.size() > 0) void'(stack.pop_front());

      // PCP and DEI remap of the outer tag
      if (stack.size() > 0) stack[0][15:12] = remap[frame.port][stack[0][15:12]];

      // Rebuild
      out.data.delete();
      for (int n = 0; n < 12; n++) out.data.push_back(frame.data[n]);
      foreach (stack[t]) begin
        for (int k = 3; k >= 0; k--) out.data.push_back(stack[t][8 * k +: 8]);
      end
      for (int n = 12 + 4 * tags_in; n < length; n++) out.data.push_back(frame.data[n]);
      result.tags_out = stack.size();
      result.edited = !same_bytes(out, frame);
      return result;
    endfunction

    // Frame editing with its counter event
    function ete_result process(ete_frame frame);
      ete_result result = edit(frame);
      if (result.discard) disc_count[frame.port] = disc_count[frame.port] + 1;
      else if (result.edited) edit_count[frame.port] = edit_count[frame.port] + 1;
      return result;
    endfunction

  endclass

endpackage
