// ----------------------------------------------------------------------------
// scan_shift_driver.sv : shift clock, random scan data and chain compare
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_driver #(
  parameter int  CHAINS    = 4,
  parameter real PERIOD_NS = 40.0
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Outputs are strobed at 40% of the period and inputs change at 60%, so a
  // falling-edge flip-flop at the end of a chain is seen in the cycle after
  // its rising-edge neighbour, like every other flip-flop
  localparam real STROBE_NS = 0.4 * PERIOD_NS;
  localparam real DRIVE_NS  = 0.6 * PERIOD_NS;

  int          lengths[CHAINS];
  int          margin;
  int          cycles;
  string       report_path;
  string       level;
  int          report;
  int unsigned random_state;
  logic        applied[CHAINS][];
  logic        observed[CHAINS][];
  int          failures;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Mismatches of a chain's output against its input delayed by delay cycles
  function automatic int mismatches(input int chain, input int delay);
    int count;
    count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== applied[chain][cycle - delay]) begin
        count++;
      end
    end
    return count;
  endfunction

  // The delay at which the output repeats the input over at least margin
  // cycles, or -1
  function automatic int measured_delay(input int chain);
    for (int delay = 1; delay <= cycles - margin; delay++) begin
      if (mismatches(chain, delay) == 0) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int seed;
    int longest;
    int wrong;
    int delay;

    clk     = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("margin=%d", margin)) margin = 256;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("report=%s", report_path)) report_path = "scan_shift.rpt";
    if (!$value$plusargs("level=%s", level)) level = "design";
    random_state = 32'h2545f491 ^ unsigned'(seed);

    // Chain lengths of the flow's scan report
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), lengths[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    if ($value$plusargs($sformatf("chain_length_%0d=%%d", CHAINS), longest)) begin
      $fatal(1, "the scan report has more chains than the %0d scan ports", CHAINS);
    end
    cycles = longest + margin;
    for (int chain = 0; chain < CHAINS; chain++) begin
      applied[chain]  = new[cycles];
      observed[chain] = new[cycles];
    end

    // Shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk = 1'b1;
      #(STROBE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      #(PERIOD_NS / 2.0 - STROBE_NS);
      clk = 1'b0;
      #(DRIVE_NS - PERIOD_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        applied[chain][cycle] = random_next() >> 31;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = applied[chain][cycle];
      end
      #(PERIOD_NS - DRIVE_NS);
    end

    // Compare
    report = $fopen(report_path, "w");
    if (report == 0) begin
      $fatal(1, "cannot write %s", report_path);
    end
    $fdisplay(report, "Scan shift of %s: %0d cycles at %0.1f ns, %0d compared beyond the longest chain",
              level, cycles, PERIOD_NS, margin);
    $fdisplay(report, "");
    $fdisplay(report, "%5s %8s %8s %10s %7s", "chain", "length", "delay", "mismatches", "result");
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = mismatches(chain, lengths[chain]);
      delay = wrong == 0 ? lengths[chain] : measured_delay(chain);
      $fdisplay(report, "%5d %8d %8s %10d %7s", chain, lengths[chain],
                delay < 0 ? "none" : $sformatf("%0d", delay), wrong, wrong == 0 ? "PASS" : "FAIL");
      $display("scan-shift %s chain %0d: length %0d, delay %s, %0d mismatches, %s", level, chain,
               lengths[chain], delay < 0 ? "none" : $sformatf("%0d", delay), wrong,
               wrong == 0 ? "PASS" : "FAIL");
      if (wrong != 0) begin
        failures++;
        $error("chain %0d does not repeat scan_in after %0d cycles", chain, lengths[chain]);
      end
    end
    $fclose(report);
    $display("scan-shift %s: %0d of %0d chains failed", level, failures, CHAINS);
    $finish;
  end

endmodule
