// Primitive check unit test

module rxa_primitive_check_tb;

  import rxa_unit_pkg::*;

  localparam int CYCLES = 60000;

  logic         clk;
  logic         reset_n;
  logic         flush;
  logic         run_clear;
  logic         block_valid;
  logic [256:0] block;
  logic [3:0]   primitive_flag;
  logic [15:0]  primitive_count;

  // What the test drove in each cycle
  logic [3:0][65:0] driven_blocks [CYCLES];
  bit               driven_valid [CYCLES];
  bit               driven_flush [CYCLES];
  bit               driven_clear [CYCLES];
  int               count_after [CYCLES];

  // Reference run state
  int          run_length;
  logic [55:0] run_payload;
  int          expected_count;
  int          next_beat;
  int          errors;
  int          checks;
  int          flagged;
  bit          corrupt;

  rxa_primitive_check dut (
    .clk(clk),
    .reset_n(reset_n),
    .flush(flush),
    .run_clear(run_clear),
    .block_valid(block_valid),
    .block(block),
    .primitive_flag(primitive_flag),
    .primitive_count(primitive_count)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Draw a block from a small alphabet so that runs form often
  function automatic logic [65:0] random_block();
    int kind;

    kind = $urandom_range(0, 99);
    if (kind < 55) begin
      return control_block(ORDERED_SET_TYPE, {54'd0, 2'($urandom_range(0, 1))});
    end else if (kind < 65) begin
      return control_block(ORDERED_SET_TYPE, {$urandom, $urandom});
    end else if (kind < 80) begin
      return control_block(8'h1E, 56'd0);
    end else if (kind < 85) begin
      return control_block(BLOCK_TYPES[$urandom_range(0, 14)], {$urandom, $urandom});
    end
    return data_block({$urandom, $urandom});
  endfunction

  // Step the reference over the beat that entered in cycle s
  task automatic reference_beat(input int s, output logic [3:0] expected_flags, output bit dropped);
    expected_flags = 4'd0;
    dropped = 1'b0;

    // A clear in cycle x restarts the runs of beats from cycle x on; a
    // flush in cycle x drops the beats of cycles x-2 to x
    for (int x = next_beat; x <= s; x++) begin
      if (driven_clear[x] || driven_flush[x]) begin
        run_length = 0;
      end
    end
    next_beat = s + 1;
    for (int x = s; x <= s + 2; x++) begin
      if (driven_flush[x]) begin
        dropped = 1'b1;
      end
    end
    if (!driven_valid[s] || dropped) begin
      return;
    end

    for (int i = 0; i < 4; i++) begin
      logic [65:0] b;

      b = driven_blocks[s][i];
      if (is_ordered_set(b)) begin
        if (run_length > 0 && b[65:10] == run_payload) begin
          run_length++;
        end else begin
          run_length = 1;
        end
        run_payload = b[65:10];
        expected_flags[i] = run_length >= 3;
        if (run_length == 3) begin
          expected_count++;
        end
      end else begin
        run_length = 0;
      end
    end
  endtask

  initial begin
    logic [3:0][65:0] beat;
    logic [3:0]       expected_flags;
    bit               dropped;
    int               cycle;

    errors = 0;
    checks = 0;
    flagged = 0;
    run_length = 0;
    expected_count = 0;
    next_beat = 0;
    corrupt = $test$plusargs("corrupt");
    for (int c = 0; c < CYCLES; c++) begin
      driven_valid[c] = 1'b0;
      driven_flush[c] = 1'b0;
      driven_clear[c] = 1'b0;
    end

    reset_n = 1'b0;
    flush = 1'b0;
    run_clear = 1'b0;
    block_valid = 1'b0;
    block = '0;
    repeat (4) @(negedge clk);
    reset_n = 1'b1;

    $display("random beats with gaps, flushes and clears");
    for (cycle = 0; cycle < CYCLES - 8; cycle++) begin
      @(negedge clk);

      // Draw the next beat; the reference needs this cycle's flush
      for (int i = 0; i < 4; i++) begin
        beat[i] = random_block();
      end
      driven_blocks[cycle] = beat;
      driven_valid[cycle] = $urandom_range(0, 99) < 70;
      driven_flush[cycle] = $urandom_range(0, 999) < 3;
      driven_clear[cycle] = $urandom_range(0, 999) < 3;

      // Check the flags of the beat that entered two cycles ago
      if (cycle >= 2) begin
        reference_beat(cycle - 2, expected_flags, dropped);
        count_after[cycle - 2] = expected_count;
        if (driven_valid[cycle - 2] && !dropped) begin
          checks++;
          if (corrupt && checks == 1000) begin
            expected_flags[0] = !expected_flags[0];
          end
          flagged += $countones(expected_flags);
          if (primitive_flag !== expected_flags) begin
            errors++;
            if (errors <= 5) begin
              $display("FAIL cycle %0d: flags %b, want %b", cycle - 2, primitive_flag, expected_flags);
            end
          end
        end
      end

      // Check the count, which trails the flags by a cycle
      if (cycle >= 3 && primitive_count != 16'(count_after[cycle - 3])) begin
        errors++;
        if (errors <= 5) begin
          $display("FAIL cycle %0d: count %0d, want %0d", cycle, primitive_count, count_after[cycle - 3]);
        end
      end

      // Drive it
      block_valid = driven_valid[cycle];
      flush = driven_flush[cycle];
      run_clear = driven_clear[cycle];
      block = encode(beat);
    end

    // Let the last beats drain
    block_valid = 1'b0;
    flush = 1'b0;
    run_clear = 1'b0;
    for (int c = cycle - 2; c < cycle; c++) begin
      reference_beat(c, expected_flags, dropped);
    end
    repeat (4) @(negedge clk);

    if (primitive_count != 16'(expected_count)) begin
      errors++;
      $display("FAIL count %0d, want %0d", primitive_count, expected_count);
    end
    if (flagged < 1000 || expected_count < 1000) begin
      errors++;
      $display("FAIL too few primitive sequences to judge: %0d flags, %0d runs", flagged, expected_count);
    end

    if (errors != 0) begin
      $display("FAIL rxa_primitive_check_tb: %0d errors in %0d beats", errors, checks);
      $fatal(1);
    end
    $display("PASS rxa_primitive_check_tb: %0d beats, %0d flags, %0d sequences", checks, flagged, expected_count);
    $finish;
  end

endmodule
