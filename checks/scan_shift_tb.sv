// Scan shift bench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_dut.svh"

  // Bits past each chain's length that are shifted out and compared
  localparam int MARGIN = 64;

  // Bits sent, one word a cycle with a bit a chain
  logic [CHAINS-1:0] sent [$];
  int          length [CHAINS];
  bit          flushed [CHAINS];
  bit          inverting [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  string       seen_bits [CHAINS];
  string       expected_bits [CHAINS];
  logic [31:0] lfsr [CHAINS];
  int          unsteady;
  int          failures;

  // Run one scan_clk cycle: rise, fall, new scan inputs, then sample the outputs
  // The chains end on latches that open at the falling edge, so the outputs
  // are read late in the low phase.
  task automatic shift_cycle(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] sample);
    scan_clock = 1'b1;
    #5;
    scan_clock = 1'b0;
    #1;
    scan_in_bits = value;
    #3;
    sample = scan_out_bits;
    #1;
  endtask

  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  initial begin
    logic [CHAINS-1:0] sample;
    logic [CHAINS-1:0] previous;
    logic [CHAINS-1:0] value;
    int done;
    int cycle;
    string how;

    $display("scan: %0d chains, flush of %0d cycles", CHAINS, BOUND);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
    end

    // Flush every chain with zeros, and see its output settle
    for (cycle = 0; cycle < BOUND; cycle++) begin
      shift_cycle('0, sample);
      if (cycle > BOUND - 16 && sample !== previous) unsteady |= 1;
      if (cycle > BOUND - 16 && $isunknown(sample)) unsteady |= 2;
      previous = sample;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      flushed[chain] = previous[chain];
      $display("scan: chain %0d flushed, output %b", chain, previous[chain]);
    end
    if (unsteady != 0) begin
      $display("scan: outputs still changing or unknown at the end of the flush");
      failures++;
    end

    // Shift a one, then a pseudo-random pattern, and find it at each output
    done = 0;
    for (cycle = 0; cycle < 2 * BOUND + MARGIN && done < CHAINS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        value[chain] = cycle == 0 ? 1'b1 : next_bit(chain);
      end
      sent.push_back(value);
      shift_cycle(value, sample);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0) begin
          if (sample[chain] !== flushed[chain] && cycle < BOUND) begin
            length[chain] = cycle;
            inverting[chain] = sample[chain] ^ sent[0][chain];
            how = "not inverting";
            if (inverting[chain]) how = "inverting";
            $display("scan: chain %0d shifts through %0d cycles, %s", chain, cycle, how);
          end else if (cycle == BOUND) begin
            $display("scan: chain %0d never passed the marker in %0d cycles", chain, BOUND);
            done++;
            failures++;
          end
        end else if (compared[chain] < length[chain] + MARGIN) begin
          if (compared[chain] < 48) begin
            seen_bits[chain] = {seen_bits[chain], sample[chain] ? "1" : "0"};
            expected_bits[chain] = {expected_bits[chain], (sent[cycle - length[chain]][chain] ^ inverting[chain]) ? "1" : "0"};
          end
          if (sample[chain] !== (sent[cycle - length[chain]][chain] ^ inverting[chain])) begin
            if (mismatches[chain] < 5) begin
              $display("scan: chain %0d bit %0d out as %b, sent as %b", chain, cycle - length[chain],
                       sample[chain], sent[cycle - length[chain]][chain]);
            end
            mismatches[chain]++;
          end
          compared[chain]++;
          if (compared[chain] == length[chain] + MARGIN) begin
            $display("scan: chain %0d gave %0d pattern bits back, %0d wrong", chain, compared[chain],
                     mismatches[chain]);
            if (mismatches[chain] > 0) begin
              $display("scan: chain %0d first bits out      %s", chain, seen_bits[chain]);
              $display("scan: chain %0d first bits expected %s", chain, expected_bits[chain]);
            end
            done++;
          end
        end
      end
    end

    // Report each chain on one line for the check
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN_CHAIN %0d length %0d inverting %0d compared %0d mismatches %0d", chain, length[chain],
               inverting[chain], compared[chain], mismatches[chain]);
      if (length[chain] < 0 || mismatches[chain] > 0 || compared[chain] < length[chain] + MARGIN) failures++;
    end
    $display("SCAN_BENCH_END failures %0d", failures);
    $finish;
  end

endmodule
