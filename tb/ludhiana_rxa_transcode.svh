// Standard blocks through the transcode reversal

  // Block types in the order of their low nibble, the 4-bit code
  localparam logic [7:0] STANDARD_TYPES[15] = '{
    8'hE1, 8'hD2, 8'h33, 8'hB4, 8'h55, 8'h66, 8'h87, 8'h78, 8'h99, 8'hAA, 8'h4B, 8'hCC, 8'h2D, 8'h1E, 8'hFF
  };

  bit          mac_collect[2];
  mac_beat_t   mac_collected[2][$];
  logic [3:0]  prim_collected[2][$];

  always @(negedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (mac_collect[p] && mac_valid[p]) begin
        mac_collected[p].push_back(mac_data[p]);
        prim_collected[p].push_back(mac_prim[p]);
      end
    end
  end

  // Corrected block as a clause 91 transmitter builds it. The first control
  // block keeps only the first four bits sent of its type, bits 5 to 2 of
  // the 66-bit block, which are the type's low nibble.
  function automatic corrected_block_t standard_block(mac_block_t blocks[4]);
    corrected_block_t b = '0;
    int position = 5;
    bit seen_control = 0;
    bit all_data = 1;
    for (int i = 0; i < 4; i++) if (blocks[i][1:0] != SYNC_DATA) all_data = 0;
    if (all_data) begin
      b[0] = 1'b1;
      for (int i = 0; i < 4; i++) b[64*i+1 +: 64] = blocks[i][65:2];
      return b;
    end
    for (int i = 0; i < 4; i++) begin
      b[1+i] = blocks[i][1];
      if (!seen_control && blocks[i][1:0] == SYNC_CONTROL) begin
        b[position +: 4] = blocks[i][5:2];
        b[position+4 +: 56] = blocks[i][65:10];
        position += 60;
        seen_control = 1;
      end else begin
        b[position +: 64] = blocks[i][65:2];
        position += 64;
      end
    end
    return b;
  endfunction

  function automatic mac_block_t control_of(logic [7:0] block_type, logic [55:0] payload);
    return {payload, block_type, SYNC_CONTROL};
  endfunction

  function automatic string block_text(mac_block_t block);
    if (block[1:0] == SYNC_CONTROL) return $sformatf("%h (control, type %h)", block, block[9:2]);
    return $sformatf("%h", block);
  endfunction

  // Offer beats built by a standard transmitter on port p and compare what
  // leaves on mac with the blocks that went in, bit for bit
  task automatic send_standard(int p, mac_beat_t beats[$], logic [3:0] prims[$], string what);
    int wrong = 0;
    bit was_paused = decoders[p].paused;
    decoders[p].paused = 1;
    while (!decoders[p].idle()) wait_core(1);
    wait_core(8);
    mac_collected[p].delete();
    prim_collected[p].delete();
    mac_collect[p] = 1;
    foreach (beats[n]) begin
      mac_block_t blocks[4];
      for (int i = 0; i < 4; i++) blocks[i] = beats[n][66*i +: 66];
      decoders[p].overrides.push_back(standard_block(blocks));
    end
    while (decoders[p].overrides.size() > 0) wait_core(1);
    wait_core(12);
    mac_collect[p] = 0;
    decoders[p].paused = was_paused;

    check(mac_collected[p].size() == beats.size(), $sformatf("port %0d, %s: %0d beats on mac for %0d blocks offered", p,
                                                            what, mac_collected[p].size(), beats.size()));
    foreach (beats[n]) begin
      if (n >= mac_collected[p].size()) break;
      for (int i = 0; i < 4; i++) begin
        mac_block_t got = mac_collected[p][n][66*i +: 66];
        mac_block_t wanted = beats[n][66*i +: 66];
        if (got !== wanted) begin
          wrong++;
          if (wrong <= 3) fail($sformatf("port %0d, %s: beat %0d block %0d is %s, expected %s", p, what, n, i,
                                         block_text(got), block_text(wanted)));
        end
      end
      if (n < prims.size() && prim_collected[p][n] !== prims[n]) begin
        wrong++;
        if (wrong <= 3) fail($sformatf("port %0d, %s: beat %0d mac prim %b, expected %b", p, what, n,
                                       prim_collected[p][n], prims[n]));
      end
    end
    check(wrong <= 3, $sformatf("port %0d, %s: %0d wrong blocks or prim flags in all", p, what, wrong));
    note($sformatf("port %0d: %0d standard beats checked (%s)", p, beats.size(), what));
  endtask

  task automatic test_transcode();
    mac_block_t blocks[4];
    mac_beat_t beats[$];
    logic [3:0] prims[$];
    logic [55:0] payload;
    logic [31:0] earlier_count;
    logic [31:0] later_count;
    build_lanes(4, 100, 0);

    // Hold back the decoder's own traffic, so that only the standard blocks reach mac
    decoders[0].paused = 1;
    decoders[1].paused = 1;
    start_run(1);

    note("an ordered set in block 0 and data in blocks 1 to 3");
    blocks[0] = control_of(TYPE_ORDERED_SET, {$urandom, $urandom});
    for (int i = 1; i < 4; i++) blocks[i] = decoder::data_block();
    beats.push_back({blocks[3], blocks[2], blocks[1], blocks[0]});
    prims.push_back(4'b0000);
    send_standard(1, beats, prims, "ordered set first");

    note("every block type as the first control block, at each position");
    for (int p = 0; p < 2; p++) begin
      beats.delete();
      prims.delete();
      for (int first = 0; first < 4; first++) begin
        foreach (STANDARD_TYPES[t]) begin
          for (int i = 0; i < 4; i++) begin
            if (i < first) blocks[i] = decoder::data_block();
            else if (i == first) blocks[i] = control_of(STANDARD_TYPES[t], {$urandom, $urandom});
            else if ($urandom % 2 == 0) blocks[i] = decoder::data_block();
            else blocks[i] = control_of(STANDARD_TYPES[$urandom % 15], {$urandom, $urandom});
          end
          beats.push_back({blocks[3], blocks[2], blocks[1], blocks[0]});
          prims.push_back(4'b0000);
        end
      end
      send_standard(p, beats, prims, "every type");
    end

    note("three equal ordered sets make a primitive sequence");
    for (int p = 0; p < 2; p++) begin
      decoders[p].paused = 1;
      while (!decoders[p].idle()) wait_core(1);
      wait_ring(40);
      ring_read(port_address(p, REG_PRIMITIVES), earlier_count);
      payload = {$urandom, $urandom};
      beats.delete();
      prims.delete();
      for (int i = 0; i < 4; i++) blocks[i] = i == 0 ? decoder::data_block() : control_of(TYPE_ORDERED_SET, payload);
      beats.push_back({blocks[3], blocks[2], blocks[1], blocks[0]});
      prims.push_back(4'b1000);
      for (int i = 0; i < 4; i++) blocks[i] = i < 2 ? control_of(TYPE_ORDERED_SET, payload) : decoder::data_block();
      beats.push_back({blocks[3], blocks[2], blocks[1], blocks[0]});
      prims.push_back(4'b0011);
      send_standard(p, beats, prims, "ordered sets");
      wait_ring(40);
      ring_read(port_address(p, REG_PRIMITIVES), later_count);
      check(later_count[15:0] == earlier_count[15:0] + 16'd1, $sformatf("port %0d PRIMITIVES %0d after one sequence of standard ordered sets, %0d before",
                                                           p, later_count[15:0], earlier_count[15:0]));
    end

    decoders[0].paused = 0;
    decoders[1].paused = 0;
    run_beats(2 * int'(period_words));
    check_all_status("after the standard blocks");
  endtask
