// Reference model checks

module rxa_model_check;
  import rxa_model_pkg::*;

  int failures = 0;
  int checks = 0;
  bit inject_fault = 0;

  task automatic expect_equal(string what, logic [511:0] seen, logic [511:0] wanted);
    checks++;
    if (seen !== wanted) begin
      failures++;
      $display("MODEL FAIL %s: got %h, expected %h", what, seen, wanted);
    end
  endtask

  // Markers and the match rule
  task automatic check_markers();
    logic [1:0] number;
    word_t window;
    expect_equal("marker of lane 2", marker_word(2'd2), 64'hFD02_9D71_C4A2_E35B);
    expect_equal("marker of lane 0", marker_word(2'd0), 64'hFF00_9D71_C4A2_E35B);
    expect_equal("exact marker matches", marker_match(marker_word(2'd3), 0, number), 1);
    expect_equal("lane number", number, 2'd3);
    window = marker_word(2'd1) ^ 64'h0000_8000_0100_1001;
    expect_equal("four errors match at 4", marker_match(window, 4, number), 1);
    expect_equal("four errors fail at 3", marker_match(window, 3, number), 0);
    window = marker_word(2'd1) ^ 64'h0000_8000_0100_1003;
    expect_equal("five errors fail at 4", marker_match(window, 4, number), 0);
    window = marker_word(2'd1) ^ 64'h0100_0000_0000_0000;
    expect_equal("broken complement fails", marker_match(window, 4, number), 0);
    window = marker_word(2'd1) ^ 64'h0404_0000_0000_0000;
    expect_equal("upper lane bits fail", marker_match(window, 4, number), 0);
    window = marker_word(2'd1) ^ 64'h0303_0000_0000_0000;
    expect_equal("other valid number matches", marker_match(window, 4, number), 1);
    expect_equal("other valid number", number, 2'd2);
  endtask

  // Search over every slip offset of consecutive windows, lowest offset first
  function automatic int find_marker(lane_stream lane, longint first_rx, int span,
                                     output longint found_rx);
    logic [1:0] number;
    for (longint j = first_rx; j < first_rx + span; j++) begin
      logic [127:0] window = {lane.rx_word(j + 1), lane.rx_word(j)};
      for (int offset = 0; offset < 64; offset++) begin
        if (marker_match(window[offset +: 64], 0, number)) begin
          found_rx = j;
          return offset;
        end
      end
    end
    found_rx = -1;
    return -1;
  endfunction

  // Cutting the line stream at a bit shift
  task automatic check_slip();
    longint shifts[$] = '{0, 1, 63, 64, 65, -1, -64, -200, 5000, 13};
    foreach (shifts[i]) begin
      lane_stream lane = new(0, 2'd1, 64'h1234, 2, shifts[i]);
      int offset = lane.slip_offset();
      longint found_rx;
      int found;
      for (longint j = 3; j < 8; j++) begin
        logic [127:0] window = {lane.rx_word(j + 1), lane.rx_word(j)};
        longint word_index = floor_div(j * 64 + shifts[i] + offset, 64);
        expect_equal($sformatf("aligned word, shift %0d", shifts[i]), window[offset +: 64],
                     lane.line_word(word_index));
        expect_equal($sformatf("complete word, shift %0d", shifts[i]),
                     lane.rx_index_of(lane.complete_word(j)) <= j, 1);
        expect_equal($sformatf("first rx word, shift %0d", shifts[i]),
                     lane.complete_word(lane.rx_index_of(word_index)), word_index);
      end
      found = find_marker(lane, 0, 400, found_rx);
      expect_equal($sformatf("search finds the slip offset, shift %0d", shifts[i]), found, offset);
    end
  endtask

  // Codeword starts in an 85-word group
  task automatic check_framing();
    int starts[$] = '{0, 21, 42, 63};
    logic [1:0] phase;
    int count = 0;
    for (int w = -85; w < 170; w++) if (codeword_start(w, phase)) count++;
    expect_equal("starts in three groups", count, 12);
    foreach (starts[i]) begin
      expect_equal($sformatf("start at word %0d", starts[i]), codeword_start(starts[i] + 85, phase), 1);
      expect_equal($sformatf("phase at word %0d", starts[i]), phase, i);
    end
    expect_equal("no start at word 64", codeword_start(64, phase), 0);
    expect_equal("codeword size", CODEWORD_LANE_BITS * 4, 5440);
    expect_equal("group size", GROUP_WORDS * WORD_BITS, 4 * CODEWORD_LANE_BITS);
  endtask

  // Beats in logical lane order
  task automatic check_port();
    port_stream port = new(1, 3);
    int physical_of[4] = '{2, 0, 3, 1};
    cw_beat_t beat;
    for (int k = 0; k < 4; k++) port.lanes[physical_of[k]] = new(1, 2'(k), 64'h77, 3, 64 * k + 5);
    port.map_lanes();
    beat = port.beat(255);
    for (int l = 0; l < 4; l++) expect_equal($sformatf("marker beat lane %0d", l), beat.data[64*l +: 64],
                                             marker_word(2'(l)));
    expect_equal("marker flag", {beat.marker, beat.start, beat.phase}, 4'b1100);
    beat = port.beat(255 + 21);
    expect_equal("second codeword", {beat.marker, beat.start, beat.phase}, 4'b0101);
    expect_equal("lane 2 data", beat.data[128 +: 64], port.lanes[3].line_word(276));
    beat = port.beat(255 + 85);
    expect_equal("group start without marker", {beat.marker, beat.start, beat.phase}, 4'b0100);
  endtask

  // Transcode reversal against the vector file
  task automatic check_transcode(string path);
    logic [520:0] vectors[64];
    $readmemh(path, vectors);
    for (int i = 0; i < 64; i++) begin
      expect_equal($sformatf("transcode vector %0d", i), transcode(vectors[i][256:0]),
                   inject_fault && i == 5 ? ~vectors[i][520:257] : vectors[i][520:257]);
    end
    expect_equal("last vector read", vectors[63] != '0, 1);
  endtask

  // Encoding and reversal round trip
  task automatic check_encode();
    for (int n = 0; n < 200; n++) begin
      mac_block_t blocks[4];
      mac_beat_t beat;
      for (int i = 0; i < 4; i++) begin
        logic [63:0] payload = {$urandom, $urandom};
        bit control = ($urandom % 3) == 0;
        if (control) payload[7:0] = block_type(4'(1 + $urandom % 15));
        blocks[i] = {payload, control ? SYNC_CONTROL : SYNC_DATA};
      end
      for (int i = 0; i < 4; i++) beat[66*i +: 66] = blocks[i];
      expect_equal($sformatf("round trip %0d", n), transcode(encode(blocks)), beat);
    end
  endtask

  // Ordered set runs
  task automatic check_primitives();
    primitive_check check = new();
    mac_block_t os_a = {56'h11_2233_4455_6677, TYPE_ORDERED_SET, SYNC_CONTROL};
    mac_block_t os_b = {56'h11_2233_4455_6678, TYPE_ORDERED_SET, SYNC_CONTROL};
    mac_block_t data = {64'h4B4B_4B4B_4B4B_4B4B, SYNC_DATA};
    logic [11:0] flags;
    flags = {check.step(os_a), check.step(os_a), check.step(os_a)};
    expect_equal("third ordered set", flags[2:0], 3'b001);
    flags = {check.step(os_a), check.step(os_b), check.step(os_b), check.step(os_b)};
    expect_equal("payload change restarts", flags[3:0], 4'b1001);
    flags = {check.step(data), check.step(os_b), check.step(os_b), check.step(error_block()),
             check.step(os_b)};
    expect_equal("other blocks break runs", flags[4:0], 5'b00000);
    check.clear();
    flags = {check.step(os_b), check.step(os_b), check.step(os_b)};
    expect_equal("clear restarts", flags[2:0], 3'b001);
    expect_equal("sequences counted", check.sequences, 3);
    expect_equal("beat order", check.step_beat({data, os_a, os_a, os_a}), 4'b0100);
  endtask

  task automatic check_lock_bound();
    expect_equal("bound at 64", lock_bound_periods(64), 1);
    expect_equal("bound at 32", lock_bound_periods(32), 2);
    expect_equal("bound at 16", lock_bound_periods(16), 4);
    expect_equal("group of offset 47 at 16", search_group(47, 16), 2);
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/transcode_vectors.hex";
    inject_fault = $test$plusargs("inject_fault");
    $display("model check: markers");
    check_markers();
    $display("model check: slip and search");
    check_slip();
    $display("model check: codeword framing and lane order");
    check_framing();
    check_port();
    $display("model check: transcode");
    check_transcode(path);
    check_encode();
    $display("model check: primitives and lock bound");
    check_primitives();
    check_lock_bound();
    if (failures == 0) $display("MODEL PASS (%0d checks)", checks);
    else $display("MODEL FAIL (%0d of %0d checks)", failures, checks);
    $finish;
  end

endmodule
