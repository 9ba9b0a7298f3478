// Scan shift through every chain: a shift, a capture window and a second shift
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam int SCAN_EN_HOLD = 16;
  localparam int DIAGNOSED_CHAINS = 8;
  localparam int DIAGNOSIS_BITS = 32;

  logic clk = 1'b1;
  logic axi_clk = 1'b1;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_en = 1'b1;

  `include "scan_level.svh"

  // Both clocks at 100 MHz, in phase
  always #(CLK_PERIOD / 2) clk = !clk;
  always #(CLK_PERIOD / 2) axi_clk = !axi_clk;

  // Schedule in falling edges of clk
  // Each shift is twice the longest chain, so that the pattern fills every
  // chain and then leaves it. The first shift runs with both resets asserted
  // and the second with both released.
  localparam int SHIFT_CYCLES = 2 * LONGEST;
  localparam int MAX_CAPTURE_CYCLES = 1000;
  localparam int RECORD_SIZE = 2 * SHIFT_CYCLES + MAX_CAPTURE_CYCLES + 1;
  int capture_cycles;
  int second_shift;
  int last_edge;
  integer seed;

  initial begin
    if (!$value$plusargs("capture_cycles=%d", capture_cycles)) capture_cycles = 20;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (capture_cycles < 1 || capture_cycles > MAX_CAPTURE_CYCLES) begin
      $display("SCAN-SHIFT FAIL capture window of %0d cycles is outside 1 to %0d", capture_cycles, MAX_CAPTURE_CYCLES);
      $finish;
    end
    second_shift = SHIFT_CYCLES + capture_cycles;
    last_edge = second_shift + SHIFT_CYCLES;
    scan_in = '0;
  end

  // Watchdog
  initial begin
    #(CLK_PERIOD * (RECORD_SIZE + 10));
    $display("SCAN-SHIFT FAIL watchdog: the schedule did not end");
    $finish;
  end

  // Scan enable hold and the shift run
  // shift_run counts the rising edges in a row that shifted, the latest
  // included.
  logic scan_en_last;
  int scan_en_held = 0;
  int shift_run = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (scan_en_held > 0 && scan_en !== scan_en_last) begin
      if (scan_en_held < SCAN_EN_HOLD) begin
        $display("SCAN-SHIFT FAIL scan_en changed to %b after %0d clk cycles, fewer than %0d",
                 scan_en, scan_en_held, SCAN_EN_HOLD);
        errors++;
      end
      scan_en_held = 0;
    end
    scan_en_last = scan_en;
    scan_en_held++;
    shift_run = scan_en ? shift_run + 1 : 0;
  end

  // Records and counts per chain
  logic [CHAINS-1:0] applied [RECORD_SIZE];
  logic [CHAINS-1:0] observed [RECORD_SIZE];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
  end

  function automatic bit expected_inversion(input int chain);
    return chain_inverting(chain) && chain_length(chain) % 2 == 1;
  endfunction

  // Check, then drive
  // The bit driven at falling edge n is taken at rising edge n + 1 and
  // reaches scan_out after the chain's length in rising edges, all of which
  // must have shifted.
  int edge_count = 0;

  always @(negedge clk) begin
    observed[edge_count] = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shift_run >= chain_length(chain)) begin
        checked[chain]++;
        if (scan_out[chain] !== (applied[edge_count - chain_length(chain)][chain] ^ expected_inversion(chain))) begin
          wrong[chain]++;
          if (first_wrong[chain] < 0) begin
            first_wrong[chain] = edge_count;
          end
        end
      end
    end

    if (edge_count == last_edge) begin
      report();
      $finish;
    end

    if (edge_count == SHIFT_CYCLES) begin
      scan_en = 1'b0;
    end
    if (edge_count == second_shift) begin
      scan_en = 1'b1;
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = $random(seed);
    end
    applied[edge_count] = scan_in;
    edge_count++;
  end

  // Depth and polarity at which a chain's output repeats its input over the
  // first shift, for the failure message, judged on at least DIAGNOSIS_BITS
  // bits
  function automatic string follows(input int chain);
    bit same;
    string polarity;
    for (int delay = 1; delay <= SHIFT_CYCLES - DIAGNOSIS_BITS; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        same = 1'b1;
        for (int edge_index = delay; edge_index <= SHIFT_CYCLES && same; edge_index++) begin
          same = observed[edge_index][chain] === (applied[edge_index - delay][chain] ^ inverted[0]);
        end
        if (same) begin
          polarity = inverted ? "inverted" : "not inverted";
          return $sformatf("scan_out[%0d] repeats scan_in[%0d] after %0d stages, %s", chain, chain, delay, polarity);
        end
      end
    end
    return $sformatf("scan_out[%0d] does not repeat scan_in[%0d] at any depth from 1 to %0d stages", chain, chain,
                     SHIFT_CYCLES - DIAGNOSIS_BITS);
  endfunction

  task automatic report();
    int failed = 0;
    int bits = 0;
    int expected_checks;
    string kind;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_checks = 2 * (SHIFT_CYCLES - chain_length(chain) + 1);
      bits += checked[chain];
      kind = chain_inverting(chain) ? "inverting" : "non-inverting";
      if (wrong[chain] > 0 || checked[chain] != expected_checks) begin
        failed++;
        $display("SCAN-SHIFT FAIL chain %0d (length %0d, %0s): %0d of %0d bits wrong, first at falling edge %0d%0s",
                 chain, chain_length(chain), kind, wrong[chain], checked[chain], first_wrong[chain],
                 checked[chain] != expected_checks ? $sformatf(", %0d checks expected", expected_checks) : "");
        if (failed <= DIAGNOSED_CHAINS) begin
          $display("  chain %0d: %s", chain, follows(chain));
        end
      end
    end
    if (failed > 0 || errors > 0) begin
      $display("SCAN-SHIFT FAIL %0d of %0d chains wrong, %0d scan_en errors", failed, CHAINS, errors);
    end else begin
      $display("SCAN-SHIFT PASS %0d chains, longest %0d, %0d bits checked in two shifts around %0d capture cycles",
               CHAINS, LONGEST, bits, capture_cycles);
    end
  endtask

endmodule
