// Transcode reversal unit test

module rxa_transcode_tb;

  import rxa_unit_pkg::*;

  logic [256:0]     block;
  logic [263:0]     blocks;
  logic [3:0][65:0] expected;
  int               errors;
  int               checks;
  bit               corrupt;

  rxa_transcode dut (
    .block(block),
    .blocks(blocks)
  );

  // Compare the outputs with the expected blocks
  task automatic check(input string what);
    logic [263:0] want;

    want = expected;
    if (corrupt) begin
      want[5] = !want[5];
    end
    #1;
    checks++;
    if (blocks !== want) begin
      errors++;
      if (errors <= 5) begin
        $display("FAIL %s: block %h", what, block);
        $display("  got  %h", blocks);
        $display("  want %h", want);
      end
    end
  endtask

  // Draw a block of random kind, mostly valid
  function automatic logic [65:0] random_block();
    logic [63:0] payload;

    payload = {$urandom, $urandom};
    if ($urandom_range(0, 1) == 0) begin
      return data_block(payload);
    end
    return control_block(BLOCK_TYPES[$urandom_range(0, 14)], payload[55:0]);
  endfunction

  initial begin
    logic [3:0][65:0] original;

    errors = 0;
    checks = 0;
    corrupt = $test$plusargs("corrupt");

    // Round trip every pattern of data and control blocks
    $display("round trip of encoded blocks");
    for (int n = 0; n < 20000; n++) begin
      for (int i = 0; i < 4; i++) begin
        original[i] = random_block();
        if (n < 16) begin
          original[i] = n[i] ? data_block({$urandom, $urandom})
                             : control_block(BLOCK_TYPES[$urandom_range(0, 14)], {$urandom, $urandom});
        end
      end
      block = encode(original);
      expected = original;
      check("round trip");
    end

    // Blocks laid out by hand as a clause 91 transmitter does, with the
    // type's low nibble as the code of the first control block
    $display("type codes of a standard transmitter");
    for (int first = 0; first < 4; first++) begin
      for (int t = 0; t < 15; t++) begin
        block = '0;
        for (int i = 0; i < 4; i++) begin
          original[i] = i == first ? control_block(BLOCK_TYPES[t], {$urandom, $urandom}) : data_block({$urandom, $urandom});
          block[1+i] = i != first;
          if (i < first) begin
            block[64*i+5 +: 64] = original[i][65:2];
          end else if (i == first) begin
            block[64*i+5 +: 4] = BLOCK_TYPES[t][3:0];
            block[64*i+9 +: 56] = original[i][65:10];
          end else begin
            block[64*i+1 +: 64] = original[i][65:2];
          end
        end
        expected = original;
        check($sformatf("type %h at block %0d", BLOCK_TYPES[t], first));
      end
    end

    // Invalid header and invalid code
    $display("invalid blocks");
    for (int n = 0; n < 2000; n++) begin
      block = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 1'b0};
      block[4:1] = 4'hF;
      expected = {4{ERROR_BLOCK}};
      check("all flags set");

      for (int i = 0; i < 4; i++) begin
        original[i] = random_block();
      end
      original[$urandom_range(0, 3)] = control_block(8'h1E, {$urandom, $urandom});
      block = encode(original);
      for (int i = 0; i < 4; i++) begin
        if (!block[1+i]) begin
          block[64*i+5 +: 4] = 4'h0;
          break;
        end
      end
      expected = {4{ERROR_BLOCK}};
      check("code 0");
    end

    // Raw random blocks against the table reading
    $display("random 257-bit blocks");
    for (int n = 0; n < 20000; n++) begin
      block = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom_range(0, 3) == 0};
      expected = decode(block);
      check("random");
    end

    if (errors != 0) begin
      $display("FAIL rxa_transcode_tb: %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
    $display("PASS rxa_transcode_tb: %0d checks", checks);
    $finish;
  end

endmodule
