// Lane partition test

module rxa_lane_tb;

  import rxa_pkg::*;

  localparam int LANE_ID = 3;
  localparam int MARKER_GROUPS = 2;
  localparam int PERIOD = MARKER_GROUPS * GROUP_WORDS;
  localparam int MARKER_PHASE = 101;
  localparam int LANE_NUMBER = 1;
  localparam int LOSS_LIMIT = 3;

  logic        rx_clk;
  logic        rx_rst_n;
  logic [63:0] rx_data;
  logic        core_clk;
  logic        core_rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;
  logic [63:0] lane_data;
  logic        lane_valid;
  logic        lane_start;
  logic [1:0]  lane_phase;
  logic        lane_marker;
  logic [1:0]  lane_number;
  logic        lane_lock;
  logic        lane_hunt;
  logic        ring_in_valid;
  logic        ring_in_write;
  logic [7:0]  ring_in_addr;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic [7:0]  ring_out_addr;
  logic [31:0] ring_out_data;

  // Line words, indexed from the start of the stream
  logic [63:0] line[int];
  int          bit_offset;
  int          sent;
  int          flips[int];
  bit          corrupt;

  int          errors;
  int          expected_index;
  int          words_checked;
  int          markers_seen;
  bit          slipped;

  rxa_lane dut (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_data(rx_data),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .lane_id(3'(LANE_ID)),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .lane_data(lane_data),
    .lane_valid(lane_valid),
    .lane_start(lane_start),
    .lane_phase(lane_phase),
    .lane_marker(lane_marker),
    .lane_number(lane_number),
    .lane_lock(lane_lock),
    .lane_hunt(lane_hunt),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data)
  );

  // Clocks: core 709 ps, receive 1107 ps, ring 5 ns
  initial begin
    core_clk = 1'b0;
    forever #354.5 core_clk = !core_clk;
  end

  initial begin
    rx_clk = 1'b0;
    #200;
    forever #553.5 rx_clk = !rx_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #2500 ring_clk = !ring_clk;
  end

  // Give up if lock never comes
  initial begin
    #20000000;
    $display("FAIL rxa_lane: no end after 20 us");
    $finish;
  end

  // Make line word k, with markers every period and planned bit errors
  function automatic logic [63:0] line_word(input int index);
    logic [63:0] word;
    int          position;

    if (!line.exists(index)) begin
      if (index % PERIOD == MARKER_PHASE) begin
        word = {~{6'd0, 2'(LANE_NUMBER)}, 6'd0, 2'(LANE_NUMBER), MARKER_PATTERN};
        if (flips.exists(index / PERIOD)) begin
          for (int n = 0; n < flips[index / PERIOD]; n++) begin
            position = (7 * n + 3) % 48;
            word[position] = !word[position];
          end
        end
      end else begin
        word = {$urandom, $urandom};
      end
      line[index] = word;
    end
    return line[index];
  endfunction

  // Cut the stream into receive words at the bit offset. An offset of 64
  // or more delays the stream by whole words as well.
  always @(posedge rx_clk) begin
    int shift;
    int delay;

    shift = bit_offset % 64;
    delay = bit_offset / 64;
    if (shift == 0) begin
      rx_data <= line_word(sent - delay);
    end else begin
      rx_data <= (line_word(sent - delay) << shift) | (line_word(sent - delay - 1) >> (64 - shift));
    end
    sent <= sent + 1;
  end

  // Check every word handed out against the line, except those between a
  // slip and the loss of lock that it causes
  always @(posedge core_clk) begin
    if (lane_valid && !slipped) begin
      int position;

      if (expected_index < 0) begin
        if (!lane_marker) begin
          errors++;
          $display("FAIL first word after lock is no marker");
        end
        for (int k = sent; k >= 0; k--) begin
          if (line.exists(k) && line[k] == lane_data && k % PERIOD == MARKER_PHASE) begin
            expected_index = k;
            break;
          end
        end
        $display("  first locked word is line word %0d", expected_index);
      end
      position = (expected_index - MARKER_PHASE) % GROUP_WORDS;
      words_checked++;
      markers_seen += int'(lane_marker);
      if (lane_data !== line_word(expected_index)
          || lane_marker !== (expected_index % PERIOD == MARKER_PHASE)
          || lane_start !== (position inside {0, 21, 42, 63})
          || (lane_start && lane_phase !== 2'(position / CODEWORD_WORDS))
          || lane_number !== 2'(LANE_NUMBER)
          || !lane_lock) begin
        errors++;
        if (errors <= 5) begin
          $display("FAIL word %0d: data %h marker %b start %b phase %0d", expected_index, lane_data,
                   lane_marker, lane_start, lane_phase);
        end
      end
      expected_index++;
    end
    if (!lane_lock) begin
      expected_index = -1;
      slipped = 0;
    end
  end

  // Ring transactions, driven and sampled on the falling edge
  task automatic ring_access(input bit write, input int register, input logic [31:0] data,
                             output logic [31:0] answer);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr = {4'(LANE_ID), 4'(register)};
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    if (!ring_out_valid || ring_out_addr !== {4'(LANE_ID), 4'(register)} || ring_out_write !== write) begin
      errors++;
      $display("FAIL ring transaction to register %0d did not pass", register);
    end
    answer = ring_out_data;
  endtask

  task automatic ring_write(input int register, input logic [31:0] data);
    logic [31:0] answer;
    ring_access(1'b1, register, data, answer);
  endtask

  task automatic expect_register(input string name, input int register, input logic [31:0] want);
    logic [31:0] answer;

    repeat (20) @(posedge ring_clk);
    ring_access(1'b0, register, 32'hFFFF_FFFF, answer);
    if (corrupt && register == 3) begin
      want = want + 1;
    end
    $display("  %s = 0x%0h", name, answer);
    if (answer !== want) begin
      errors++;
      $display("FAIL %s = 0x%0h, want 0x%0h", name, answer, want);
    end
  endtask

  // Wait for lock and count marker periods from the first marker
  task automatic await_lock(input string what, input int most_periods);
    int start_word;
    int periods;

    start_word = sent;
    wait (lane_lock);
    periods = (sent - start_word) / PERIOD;
    $display("  %s: lock after about %0d marker periods", what, periods);
    if (periods > most_periods) begin
      errors++;
      $display("FAIL %s: lock took %0d periods, allowed %0d", what, periods, most_periods);
    end
  endtask

  // Wait a bounded time for lock, in marker periods from now
  task automatic await_lock_within(input string what, input int most_periods);
    int start_word;

    start_word = sent;
    while (!lane_lock && sent < start_word + most_periods * PERIOD + GROUP_WORDS) begin
      @(posedge rx_clk);
    end
    if (!lane_lock) begin
      errors++;
      $display("FAIL %s: no lock within %0d marker periods", what, most_periods);
    end else begin
      $display("  %s: lock after %0d words", what, sent - start_word);
    end
  endtask

  // Slip the line by some bits, then wait for the loss and the relock
  task automatic slip_line(input string what, input int bits, input int most_periods);
    slipped = 1;
    bit_offset += bits;
    $display("  %s: line slipped by %0d bits at line word %0d", what, bits, sent);
    wait (!lane_lock);
    $display("  %s: lock lost at line word %0d", what, sent);
    await_lock(what, most_periods);
    expect_register("STATUS after the slip", 2, {21'd0, 1'b0, 6'(bit_offset), 2'(LANE_NUMBER), 1'b0, 1'b1});
  endtask

  initial begin
    logic [31:0] status_locked;
    int          bits;
    int          hunt_start;

    errors = 0;
    words_checked = 0;
    markers_seen = 0;
    expected_index = -1;
    sent = 0;
    corrupt = $test$plusargs("corrupt");
    bit_offset = $urandom_range(0, 63);
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
    $display("lane of %0d offsets, bit offset %0d, marker every %0d words", SEARCH_OFFSETS, bit_offset, PERIOD);

    // Bring up the ring and set a short marker spacing
    repeat (20) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (4) @(posedge ring_clk);
    expect_register("ID", 6, {17'd0, 7'(SEARCH_OFFSETS), 5'd0, 3'(LANE_ID)});
    expect_register("CONFIG", 0, 32'h0504);
    ring_write(1, MARKER_GROUPS);
    ring_write(0, {20'd0, 4'(LOSS_LIMIT), 2'd0, 6'd4});
    expect_register("MARKER_GROUPS", 1, MARKER_GROUPS);
    expect_register("STATUS in reset", 2, 32'h002);

    // Lock with bit errors below the threshold
    flips[3] = 4;
    flips[4] = 2;
    core_rst_n <= 1'b1;
    rx_rst_n <= 1'b1;
    await_lock("first lock", SEARCH_GROUPS + 1);
    status_locked = {21'd0, 1'b0, 6'(bit_offset), 2'(LANE_NUMBER), 1'b0, 1'b1};
    expect_register("STATUS", 2, status_locked);
    expect_register("LOCK_COUNT", 3, 1);

    // Lose lock after the loss limit of bad markers
    for (int k = sent / PERIOD + 2; k < sent / PERIOD + 2 + LOSS_LIMIT; k++) begin
      flips[k] = 5;
    end
    wait (!lane_lock);
    $display("  lock lost at line word %0d", sent);
    await_lock("relock", SEARCH_GROUPS + 1);
    expect_register("LOSS_COUNT", 4, 1);
    expect_register("MARKER_ERRORS", 5, LOSS_LIMIT);
    expect_register("LOCK_COUNT", 3, 2);

    // A receive reset drops lock and keeps the counters
    repeat (100) @(posedge core_clk);
    rx_rst_n <= 1'b0;
    repeat (20) @(posedge rx_clk);
    if (lane_lock || !lane_hunt) begin
      errors++;
      $display("FAIL lane still locked in receive reset");
    end
    rx_rst_n <= 1'b1;
    await_lock("lock after receive reset", SEARCH_GROUPS + 1);
    expect_register("LOCK_COUNT", 3, 3);
    expect_register("LOSS_COUNT", 4, 1);

    // A core reset clears the counters
    core_rst_n <= 1'b0;
    repeat (20) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (2) @(posedge core_clk);
    expect_register("LOCK_COUNT after core reset", 3, 0);
    await_lock("lock after core reset", SEARCH_GROUPS + 1);
    expect_register("MARKER_GROUPS kept", 1, MARKER_GROUPS);
    expect_register("CONFIG kept", 0, {20'd0, 4'(LOSS_LIMIT), 2'd0, 6'd4});
    repeat (2 * PERIOD) @(posedge rx_clk);

    // Move the marker to an offset of 56 to 63, then slip 8 bits so that it
    // falls into the next window. That window is still in the pipeline when
    // the lock is lost, so a single search group finds it at once and the
    // lane relocks one period after the loss.
    bits = (56 + $urandom_range(0, 7) - bit_offset % 64 + 64) % 64;
    if (bits != 0) begin
      slip_line("slip to a high offset", bits, SEARCH_GROUPS + 1);
    end
    repeat (2 * PERIOD) @(posedge rx_clk);
    slip_line("slip across the word border", 8, SEARCH_GROUPS == 1 ? 1 : SEARCH_GROUPS + 1);
    repeat (2 * PERIOD) @(posedge rx_clk);

    // Hunt at 6 groups from an offset in the second half of the search
    // groups, and write the lane's own spacing back while the hunt's span
    // count is in group 3 to 5, past the new last group
    rx_rst_n <= 1'b0;
    repeat (20) @(posedge rx_clk);
    ring_write(1, 6);
    bit_offset = (bit_offset / 64) * 64 + 32 + $urandom_range(0, 31);
    repeat (4) @(posedge rx_clk);
    rx_rst_n <= 1'b1;
    hunt_start = sent;
    wait (sent == hunt_start + 330);
    ring_write(1, MARKER_GROUPS);
    $display("  spacing %0d written %0d words into a hunt at 6 groups, offset %0d", MARKER_GROUPS, sent - hunt_start,
             bit_offset % 64);
    await_lock_within("lock after a spacing written below the span count", SEARCH_GROUPS + 2);
    expect_register("STATUS after the spacing in the hunt", 2,
                    {21'd0, 1'b0, 6'(bit_offset), 2'(LANE_NUMBER), 1'b0, 1'b1});
    expect_register("MARKER_GROUPS after the hunt", 1, MARKER_GROUPS);
    repeat (2 * PERIOD) @(posedge rx_clk);

    $display("%0d words checked, %0d markers", words_checked, markers_seen);
    if (errors == 0 && words_checked > 4 * PERIOD && markers_seen >= 4) begin
      $display("PASS rxa_lane");
    end else begin
      $display("FAIL rxa_lane: %0d errors", errors);
    end
    $finish;
  end

endmodule
