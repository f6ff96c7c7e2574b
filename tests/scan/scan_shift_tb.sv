`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_level::*;

  localparam realtime PERIOD = 10.0;
  localparam int WINDOW = 64;
  localparam int LIMIT = FLOPS + WINDOW;
  // With several clocks each phase lets a different clock rise first. A
  // chain that crosses clocks then measures one stage shorter in one phase
  // than in the other, or one shorter in both if it returns to its clock.
  localparam int PHASES = CLOCKS;
  localparam int TICKS = 4 * CLOCKS;
  localparam realtime TICK = PERIOD / TICKS;

  logic [CLOCKS-1:0] clocks;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clocks   (clocks),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  bit [30:0]         prbs [CHAINS];
  bit                sent [CHAINS][$];
  logic [WINDOW-1:0] opening [CHAINS];
  logic [WINDOW-1:0] recent [CHAINS];
  int                length [PHASES][CHAINS];
  bit                inverted [PHASES][CHAINS];
  bit                clean [PHASES][CHAINS];
  int                checked [CHAINS];
  int                mismatches [CHAINS];
  int                first_mismatch [CHAINS];
  int                errors;

  function automatic bit next_bit(int chain);
    bit feedback;
    feedback = prbs[chain][30] ^ prbs[chain][27];
    prbs[chain] = {prbs[chain][29:0], feedback};
    return feedback;
  endfunction

  function automatic string first_clock(int phase);
    return CLOCK_NAMES[(CLOCKS - phase) % CLOCKS];
  endfunction

  // One cycle starts one tick after the first rising edge, where inputs
  // change and outputs are sampled away from every edge.
  task automatic shift_cycle(int phase);
    for (int step = 1; step <= TICKS; step++) begin
      int tick;
      #(TICK);
      tick = (step + 1) % TICKS;
      for (int clock = 0; clock < CLOCKS; clock++) begin
        int rise;
        rise = 4 * ((clock + phase) % CLOCKS);
        if (tick == rise) begin
          clocks[clock] = 1'b1;
        end
        if (tick == (rise + TICKS / 2) % TICKS) begin
          clocks[clock] = 1'b0;
        end
      end
    end
  endtask

  task automatic run_phase(int phase);
    bit done;
    int cycle;

    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = 31'h1234567 + 31'(chain * 7919) + 31'(phase * 104729);
      sent[chain].delete();
      recent[chain] = 'x;
      length[phase][chain] = -1;
      inverted[phase][chain] = 1'b0;
      clean[phase][chain] = 1'b0;
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      for (int index = 0; index < WINDOW; index++) begin
        sent[chain].push_back(next_bit(chain));
        opening[chain][WINDOW - 1 - index] = sent[chain][index];
      end
    end

    clocks = '0;
    #(PERIOD);
    cycle = 0;
    done = 1'b0;
    while (!done) begin
      done = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic out;
        out = scan_out[chain];
        recent[chain] = {recent[chain][WINDOW-2:0], out};

        // lock on the opening bits, either polarity
        if (length[phase][chain] < 0) begin
          if (cycle >= WINDOW - 1 && !$isunknown(recent[chain])) begin
            if (recent[chain] === opening[chain] || recent[chain] === ~opening[chain]) begin
              length[phase][chain] = cycle - (WINDOW - 1);
              inverted[phase][chain] = recent[chain] === ~opening[chain];
            end
          end
          if (length[phase][chain] < 0 && cycle < LIMIT) begin
            done = 1'b0;
          end

        // every later bit, until the chain has been refilled twice
        end else begin
          if (out !== (sent[chain][cycle - length[phase][chain]] ^ inverted[phase][chain])) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
          checked[chain]++;
          if (checked[chain] <= 2 * length[phase][chain]) begin
            done = 1'b0;
          end
        end

        if (cycle >= sent[chain].size()) begin
          sent[chain].push_back(next_bit(chain));
        end
        scan_in[chain] = sent[chain][cycle];
      end
      shift_cycle(phase);
      cycle++;
    end

    // results of the phase
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[phase][chain] < 0) begin
        $error("scan: chain %0d never returned its pattern within %0d cycles (%s first)",
               chain, LIMIT, first_clock(phase));
        errors++;
      end else if (length[phase][chain] == 0) begin
        $error("scan: chain %0d passes scan_in to scan_out without a flop", chain);
        errors++;
      end else if (mismatches[chain] > 0) begin
        $error("scan: chain %0d lost the pattern %0d times in %0d cycles, first at cycle %0d (%s first)",
               chain, mismatches[chain], checked[chain], first_mismatch[chain], first_clock(phase));
        errors++;
      end else begin
        clean[phase][chain] = 1'b1;
      end
    end
    $display("scan: phase %0d, %s first, %0d shift cycles", phase, first_clock(phase), cycle);
  endtask

  initial begin
    int total;
    bit good;

    errors = 0;
    clocks = '0;
    scan_en = 1'b1;
    scan_in = '0;

    for (int phase = 0; phase < PHASES; phase++) begin
      run_phase(phase);
    end

    // lengths agree between phases and cover every scan flop
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      good = clean[0][chain];
      for (int phase = 1; phase < PHASES; phase++) begin
        good &= clean[phase][chain];
        if (length[phase][chain] != length[0][chain]) begin
          $error("scan: chain %0d is %0d long with %s first and %0d with %s first, so it crosses clocks",
                 chain, length[0][chain], first_clock(0), length[phase][chain], first_clock(phase));
          errors++;
          good = 1'b0;
        end
      end
      if (length[0][chain] > 0) begin
        total += length[0][chain];
      end
      $display("scan: chain %0d length %0d %s %s", chain, length[0][chain],
               inverted[0][chain] ? "inverting" : "non-inverting", good ? "pass" : "FAIL");
    end
    if (total != FLOPS) begin
      $error("scan: the chains hold %0d flops, the netlist has %0d scan flops, so a flop is left out or a chain crosses clocks",
             total, FLOPS);
      errors++;
    end

    if (errors == 0) begin
      $display("scan: PASS, %0d chains, %0d flops", CHAINS, total);
    end else begin
      $display("scan: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
