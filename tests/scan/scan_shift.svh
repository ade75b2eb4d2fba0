// Shift sequence of the generated scan testbench, included in its module

  localparam real HALF_NS = 25.0;

  int errors = 0;
  int reset_cycles = 0;

  // Every reset and set pin stays inactive in every shift cycle
  task automatic check_resets(int cycle);
    if (reset_pin !== {WATCHED{1'b1}}) begin
      reset_cycles++;
      for (int index = 0; index < WATCHED; index++) begin
        if (reset_pin[index] !== 1'b1) begin
          if (reset_cycles <= 10) $display("ERROR: shift cycle %0d: reset pin net %s is %b", cycle, pin_name(index), reset_pin[index]);
          break;
        end
      end
    end
    for (int index = 0; index < PIPELINE; index++) begin
      if (pipe_q[index] === 1'b0) pipe_zero[index] = 1'b1;
      if (pipe_q[index] === 1'b1) pipe_one[index] = 1'b1;
    end
  endtask

  // Cycles after which a chain's input pattern appears at its output, or -1
  function automatic int delay_of(int chain);
    int found;
    int differ;
    found = -1;
    for (int delay = 1; delay < CYCLES - 32; delay++) begin
      if (found < 0) begin
        differ = 0;
        for (int cycle = delay; cycle <= CYCLES; cycle++) begin
          if (seen[chain][cycle] !== logic'(sent[chain][cycle - delay])) differ++;
        end
        if (differ == 0) found = delay;
      end
    end
    return found;
  endfunction

  initial begin
    bit [31:0] state;
    int        mismatches;
    int        delay;
    int        both;

    // Patterns: 0011, then a pseudo-random sequence of its own for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9E37_79B9);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < 4) begin
          sent[chain][cycle] = cycle >= 2;
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          sent[chain][cycle] = state[7];
        end
      end
    end
    pipe_zero = '0;
    pipe_one = '0;

    // Shift mode, resets inactive at the ports
    hold_inputs();
    scan_in = '0;
    clocks(1'b0);
    #(HALF_NS);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent[chain][cycle];
      #(HALF_NS);
      clocks(1'b1);
      #(HALF_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle + 1] = scan_out[chain];
      check_resets(cycle + 1);
      #(HALF_NS / 2.0);
      clocks(1'b0);
    end

    // Each pattern appears after exactly the chain's length
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      for (int cycle = length[chain]; cycle <= CYCLES; cycle++) begin
        if (seen[chain][cycle] !== logic'(sent[chain][cycle - length[chain]])) mismatches++;
      end
      if (mismatches == 0) begin
        $display("chain %0d (%s): pattern at scan_out after %0d cycles, as its length", chain, domain[chain], length[chain]);
      end else begin
        delay = delay_of(chain);
        errors++;
        if (delay < 0) $display("ERROR: chain %0d (%s): the pattern never appears at scan_out (%0d of %0d bits differ)", chain,
                                domain[chain], mismatches, CYCLES + 1 - length[chain]);
        else $display("ERROR: chain %0d (%s): the pattern appears after %0d cycles, the chain has %0d registers", chain,
                      domain[chain], delay, length[chain]);
      end
    end

    if (reset_cycles > 0) begin
      errors++;
      $display("ERROR: a reset pin was active in %0d shift cycles", reset_cycles);
    end
    if (CHECK_PIPELINE) begin
      both = 0;
      for (int index = 0; index < PIPELINE; index++) begin
        if (pipe_zero[index] && pipe_one[index]) both++;
        else begin
          errors++;
          $display("ERROR: reset pipeline register %s did not hold both values", pipeline_name(index));
        end
      end
      $display("%0d reset pipeline registers held both 0 and 1", both);
    end
    $display("%0d reset pins inactive in all %0d shift cycles", WATCHED, CYCLES);

    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end
