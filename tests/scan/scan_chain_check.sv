// Scan chain check

module scan_chain_check #(
  parameter int CHAINS = 6,
  parameter int EXTRA_BITS = 256
) (
  input  logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_LENGTH = 4096;

  int lengths[CHAINS];
  bit driven[CHAINS][MAX_LENGTH + EXTRA_BITS];
  int checked[CHAINS];
  int wrong[CHAINS];
  int unknown[CHAINS];
  string lengths_file;
  int longest;
  int failed;

  initial begin
    scan_in = '0;

    // Read the chain lengths
    if (!$value$plusargs("chains=%s", lengths_file)) begin
      $fatal(1, "scan: no +chains=FILE given");
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $fatal(1, "scan: chain %0d has no usable length in %s", chain, lengths_file);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    $display("scan: %0d chains, the longest %0d flops, %0d cycles", CHAINS, longest, longest + EXTRA_BITS);

    // Shift random bits in and compare what leaves each chain
    // The bit taken at edge k leaves a chain of n flops after edge k + n - 1,
    // inverted once for each QN on the way.
    for (int edge_index = 1; edge_index <= longest + EXTRA_BITS; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        driven[chain][edge_index] = 1'($urandom_range(1));
        scan_in[chain] = driven[chain][edge_index];
      end
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        logic expected;
        first = edge_index - lengths[chain] + 1;
        if (first < 1 || checked[chain] >= EXTRA_BITS) begin
          continue;
        end
        expected = driven[chain][first] ^ lengths[chain][0];
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end else if (scan_out[chain] !== expected) begin
          wrong[chain]++;
        end
      end
      if (edge_index % 200 == 0) begin
        $display("scan: %0d cycles shifted", edge_index);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] == EXTRA_BITS && wrong[chain] == 0 && unknown[chain] == 0) begin
        $display("PASS chain %0d: %0d flops, %0d bits out as shifted in", chain, lengths[chain], checked[chain]);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %0d bits checked, %0d wrong, %0d unknown",
                 chain, lengths[chain], checked[chain], wrong[chain], unknown[chain]);
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0) begin
      $error("scan: %0d chains broken", failed);
    end
    $finish;
  end

endmodule
