// ----------------------------------------------------------------------
// scan_shift_sim.sv    Shifts random data through every scan chain
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module scan_shift_sim_tb;

  localparam int CHAINS  = 8;
  localparam int CYCLES  = 2600;
  localparam int MAX_LAG = 1800;
  localparam int PERIOD  = 10000;

  logic               clock = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  logic [CHAINS-1:0]  sent [CYCLES];
  logic [CHAINS-1:0]  seen [CYCLES];

  // Tester view: one clock on both clock pins, shift held, resets off
  pssch dut (
    .core_clk   (clock),
    .fe_clk     (clock),
    .core_rst_n (1'b1),
    .fe_rst_n   (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  // Drive and sample at the falling edge, away from the capture edge
  initial begin
    int flops;
    int total;
    int lag [CHAINS];
    int shortest;
    int longest;
    bit failed;

    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN SHIFT FAIL no +flops count given");
      $finish;
    end

    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clock);
      seen[t] = scan_out;
      sent[t] = $urandom;
      scan_in = sent[t];
    end

    // Each SDFH inverts, so a chain of n flops returns the data after n
    // cycles, inverted when n is odd.
    failed = 1'b0;
    total  = 0;
    for (int k = 0; k < CHAINS; k++) begin
      lag[k] = 0;
      for (int n = 1; n <= MAX_LAG && lag[k] == 0; n++) begin
        bit match;
        match = 1'b1;
        for (int t = n; t < CYCLES && match; t++) begin
          if (seen[t][k] !== (sent[t - n][k] ^ n[0])) match = 1'b0;
        end
        if (match) lag[k] = n;
      end
      if (lag[k] == 0) begin
        $display("FAIL scan chain %0d: scan_out[%0d] does not return scan_in[%0d] within %0d cycles",
                 k, k, k, MAX_LAG);
        failed = 1'b1;
      end else begin
        $display("Scan chain %0d: %0d flops", k, lag[k]);
      end
      total += lag[k];
    end

    shortest = lag[0];
    longest  = lag[0];
    foreach (lag[k]) begin
      if (lag[k] < shortest) shortest = lag[k];
      if (lag[k] > longest)  longest  = lag[k];
    end

    if (total != flops) begin
      $display("FAIL scan chains hold %0d flops, the netlist has %0d scan flops", total, flops);
      failed = 1'b1;
    end
    if (shortest == 0 || longest * 100 > shortest * 105) begin
      $display("FAIL scan chain lengths %0d to %0d differ by more than 5%%", shortest, longest);
      failed = 1'b1;
    end

    if (failed) $display("SCAN SHIFT FAIL");
    else        $display("SCAN SHIFT PASS %0d chains, %0d flops", CHAINS, total);
    $finish;
  end

endmodule
