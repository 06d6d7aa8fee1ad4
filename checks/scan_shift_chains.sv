// ----------------------------------------------------------------------------
// scan_shift_chains.sv: shift and measure scan chains per clock
// ----------------------------------------------------------------------------
`timescale 1ns/10ps

module scan_shift_chains #(
  parameter int  CHAINS  = 5,
  parameter int  CLOCKS  = 2,
  parameter int  LIMIT   = 65536,
  parameter int  CONFIRM = 256,
  parameter real PERIOD  = 40.0,
  // Four bits per chain, chain 0 lowest: the index of the clock that shifts it
  parameter bit [4*CHAINS-1:0] CHAIN_CLOCK = '0
) (
  output logic [CLOCKS-1:0] clocks,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic history [CHAINS][LIMIT];
  int   length  [CHAINS];
  int   matched [CHAINS];
  int   errors  [CHAINS];
  int   limit;

  function automatic int clock_of(int chain);
    return int'(CHAIN_CLOCK[4*chain +: 4]);
  endfunction

  // One clock pulses at a time, so that a chain wired to another domain's
  // clock or port stands still and shows up as a failure
  task automatic shift_clock(int clock);
    int   chains_left;
    bit   done [CHAINS];
    logic bit_out;

    chains_left = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      done[chain] = clock_of(chain) != clock;
      if (!done[chain]) begin
        chains_left++;
        length[chain]  = -1;
        matched[chain] = 0;
        errors[chain]  = 0;
      end
    end

    for (int cycle = 0; cycle < limit && chains_left > 0; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock_of(chain) == clock) begin
          history[chain][cycle] = $urandom_range(1);
          scan_in[chain]        = history[chain][cycle];
        end
      end

      #(PERIOD / 2);

      // Before edge N the last flop of an L-flop chain holds the bit driven
      // before edge N - L. Every flop starts unknown, so the first known bit
      // gives L.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (done[chain]) begin
          continue;
        end
        bit_out = scan_out[chain];
        if (length[chain] < 0 && !$isunknown(bit_out)) begin
          length[chain] = cycle;
        end
        if (length[chain] >= 0) begin
          if (bit_out === history[chain][cycle - length[chain]]) begin
            matched[chain]++;
          end else begin
            errors[chain]++;
          end
          if (matched[chain] + errors[chain] == CONFIRM) begin
            done[chain] = 1;
            chains_left--;
          end
        end
      end

      clocks[clock] = 1'b1;
      #(PERIOD / 2);
      clocks[clock] = 1'b0;
    end
  endtask

  initial begin
    clocks  = '0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end
    if (!$value$plusargs("limit=%d", limit) || limit > LIMIT) begin
      limit = LIMIT;
    end

    #(PERIOD);
    for (int clock = 0; clock < CLOCKS; clock++) begin
      shift_clock(clock);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d clock %0d length %0d matched %0d of %0d",
               chain, clock_of(chain), length[chain], matched[chain], CONFIRM);
    end
    $display("scan_shift: done");
    $finish;
  end

endmodule
