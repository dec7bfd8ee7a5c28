// Lock machine unit test

module rxa_lock_machine_tb;

  import rxa_pkg::*;

  localparam int MARKER_GROUPS = 2;
  localparam int PERIOD = MARKER_GROUPS * GROUP_WORDS;
  localparam int FIRST_MARKER = 37;
  localparam int LOSS_LIMIT = 2;
  localparam int TRUE_OFFSET = 45;
  localparam int TRUE_LANE = 2;
  localparam int TRUE_GROUP = TRUE_OFFSET / SEARCH_OFFSETS;
  localparam int FALSE_OFFSET = TRUE_GROUP * SEARCH_OFFSETS + (TRUE_OFFSET + 5) % SEARCH_OFFSETS;

  logic                         clk;
  logic                         reset_n;
  logic                         window_valid;
  logic [1:0]                   windows_in_flight;
  logic                         search_enable;
  logic [SEARCH_GROUP_BITS-1:0] search_group;
  logic [SEARCH_UNIT_BITS-1:0]  target_unit;
  logic [5:0]                   offset;
  logic                         result_valid;
  logic                         result_searched;
  logic                         found;
  logic [5:0]                   found_offset;
  logic [1:0]                   found_lane;
  logic                         target_match;
  logic [63:0]                  aligned_word;
  logic [63:0]                  lane_data;
  logic                         lane_valid;
  logic                         lane_start;
  logic [1:0]                   lane_phase;
  logic                         lane_marker;
  logic [1:0]                   lane_number;
  logic                         lane_lock;
  logic                         lane_hunt;
  logic                         lane_confirm;
  logic                         lock_entered;
  logic                         lock_lost;
  logic                         marker_error;

  // Search stand-in, staged as the real search
  int  window_count;
  int  entered_index;
  int  counted_index;
  int  matched_index;
  int  result_index;
  int  output_index;
  int  last_result;
  int  counted_group;
  int  matched_group;
  bit  counted_valid;
  bit  matched_valid;
  bit  counted_searched;
  bit  matched_searched;

  // Plan, filled in as the run goes
  int  lock_marker[$];
  int  loss_marker[$];
  int  false_index;
  int  confirm_group;
  bit  corrupt;

  int  errors;
  int  outputs;
  int  searched_outside;
  int  periods_outside;
  int  entered_count;
  int  lost_count;
  int  error_count;

  rxa_lock_machine dut (
    .clk(clk),
    .reset_n(reset_n),
    .marker_groups(16'(MARKER_GROUPS)),
    .loss_limit(4'(LOSS_LIMIT)),
    .window_valid(window_valid),
    .windows_in_flight(windows_in_flight),
    .search_enable(search_enable),
    .search_group(search_group),
    .target_unit(target_unit),
    .offset(offset),
    .result_valid(result_valid),
    .result_searched(result_searched),
    .found(found),
    .found_offset(found_offset),
    .found_lane(found_lane),
    .target_match(target_match),
    .aligned_word(aligned_word),
    .lane_data(lane_data),
    .lane_valid(lane_valid),
    .lane_start(lane_start),
    .lane_phase(lane_phase),
    .lane_marker(lane_marker),
    .lane_number(lane_number),
    .lane_lock(lane_lock),
    .lane_hunt(lane_hunt),
    .lane_confirm(lane_confirm),
    .lock_entered(lock_entered),
    .lock_lost(lock_lost),
    .marker_error(marker_error)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  // Give up if the plan stalls
  initial begin
    #200000;
    $display("FAIL rxa_lock_machine: no end after 100000 cycles");
    $finish;
  end

  function automatic bit is_marker(input int index);
    return index >= FIRST_MARKER && (index - FIRST_MARKER) % PERIOD == 0;
  endfunction

  // Markers counted from the first lock: the second is bad, the fourth
  // carries another lane, the fifth is bad again and ends lock, and the
  // eleventh and twelfth end the second lock
  function automatic int since_lock(input int index);
    if (lock_marker.size() == 0 || index < lock_marker[0]) begin
      return -1;
    end
    return (index - lock_marker[0]) / PERIOD;
  endfunction

  function automatic bit pattern_good(input int index);
    int marker_count;

    marker_count = since_lock(index);
    return !is_marker(index) || !(marker_count inside {2, 5, 11, 12});
  endfunction

  function automatic int lane_at(input int index);
    return since_lock(index) == 4 ? TRUE_LANE ^ 1 : TRUE_LANE;
  endfunction

  function automatic logic [63:0] word_at(input int index, input int held_offset);
    int lane;

    lane = lane_at(index);
    if (is_marker(index) && held_offset == TRUE_OFFSET) begin
      return {~{6'd0, 2'(lane)}, 6'd0, 2'(lane), MARKER_PATTERN};
    end
    return {32'hDA7A_0000, 32'(index)};
  endfunction

  // Offsets of the tested group that the window matches
  function automatic bit unit_matches(input int index, input int test_group, input int unit);
    int tested;

    tested = test_group * SEARCH_OFFSETS + unit;
    if (is_marker(index) && pattern_good(index) && tested == TRUE_OFFSET) begin
      return 1'b1;
    end
    return index == false_index && tested == FALSE_OFFSET;
  endfunction

  // The stand-in searches only the windows that enter with the enable, and
  // gives an empty result for the others
  assign windows_in_flight = 2'(counted_valid) + 2'(matched_valid);

  always @(posedge clk) begin
    if (!reset_n) begin
      window_count <= 0;
      counted_valid <= 1'b0;
      matched_valid <= 1'b0;
      result_valid <= 1'b0;
      counted_searched <= 1'b0;
      matched_searched <= 1'b0;
      result_searched <= 1'b0;
    end else begin
      if (window_valid) begin
        window_count <= window_count + 1;
      end
      counted_valid <= window_valid;
      counted_searched <= window_valid && search_enable;
      counted_index <= window_count;
      counted_group <= int'(search_group);
      matched_valid <= counted_valid;
      matched_searched <= counted_searched;
      matched_index <= counted_index;
      matched_group <= counted_group;
      result_valid <= matched_valid;
      result_searched <= matched_searched;
      result_index <= matched_index;
      if (matched_valid) begin
        last_result <= matched_index;
      end
      found <= 1'b0;
      found_offset <= '0;
      found_lane <= matched_searched ? 2'(lane_at(matched_index)) : 2'd0;
      for (int unit = SEARCH_OFFSETS - 1; unit >= 0; unit--) begin
        if (matched_searched && unit_matches(matched_index, matched_group, unit)) begin
          found <= 1'b1;
          found_offset <= 6'(matched_group * SEARCH_OFFSETS + unit);
        end
      end
      target_match <= matched_searched && unit_matches(matched_index, matched_group, int'(target_unit));
      aligned_word <= word_at(matched_index, int'(offset));
    end
    output_index <= result_index;
  end

  // Count the windows searched in confirm and lock, and the marker periods
  // judged there
  always @(posedge clk) begin
    if (reset_n && !lane_hunt) begin
      searched_outside += int'(window_valid && search_enable);
      periods_outside += int'(dut.marker_seen);
    end
  end

  // Check each output word against the plan as it is recorded
  function automatic bit in_lock(input int index);
    for (int n = 0; n < lock_marker.size(); n++) begin
      if (index >= lock_marker[n] && (n >= loss_marker.size() || index < loss_marker[n])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (reset_n) begin
      int position;
      bit want_start;
      int want_phase;

      position = (output_index - FIRST_MARKER) % GROUP_WORDS;
      want_start = position inside {0, 21, 42, 63};
      want_phase = position / CODEWORD_WORDS;

      entered_count += int'(lock_entered);
      lost_count += int'(lock_lost);
      error_count += int'(marker_error);

      // Record lock and loss, and plant a false candidate after the second loss
      if (lock_entered) begin
        lock_marker.push_back(output_index);
        $display("  lock at window %0d (marker %0d)", output_index, (output_index - FIRST_MARKER) / PERIOD);
      end
      if (lock_lost) begin
        loss_marker.push_back(output_index);
        $display("  loss at window %0d", output_index);
        if (loss_marker.size() == 2) begin
          false_index = output_index + 20;
        end
      end

      if (lane_valid) begin
        outputs++;
        if (!lane_lock || !in_lock(output_index)
            || lane_data !== word_at(output_index, TRUE_OFFSET)
            || lane_marker !== is_marker(output_index)
            || lane_start !== want_start
            || (want_start && lane_phase !== 2'(want_phase))
            || lane_number !== 2'(TRUE_LANE)) begin
          errors++;
          if (errors <= 5) begin
            $display("FAIL window %0d: data %h marker %b start %b phase %0d lane %0d lock %b",
                     output_index, lane_data, lane_marker, lane_start, lane_phase, lane_number, lane_lock);
          end
        end
      end else if (lane_data !== '0 || lane_marker || lane_start || lane_phase !== '0) begin
        errors++;
        $display("FAIL window %0d: outputs not cleared without lane_valid", output_index);
      end

      if (lane_hunt + lane_confirm + lane_lock != 1) begin
        errors++;
        $display("FAIL states hunt %b confirm %b lock %b", lane_hunt, lane_confirm, lane_lock);
      end
    end
  end

  initial begin
    int first_lock;
    int expected_outputs;
    int waited;

    errors = 0;
    outputs = 0;
    searched_outside = 0;
    periods_outside = 0;
    entered_count = 0;
    lost_count = 0;
    error_count = 0;
    false_index = -1;
    corrupt = $test$plusargs("corrupt");
    reset_n = 1'b0;
    window_valid = 1'b0;
    repeat (4) @(posedge clk);
    reset_n <= 1'b1;

    $display("lock machine with %0d groups, marker every %0d words, true offset %0d",
             SEARCH_GROUPS, PERIOD, TRUE_OFFSET);

    // Feed windows at about the lane rate until the plan has run
    fork
      forever begin
        @(posedge clk);
        window_valid <= $urandom_range(0, 99) < 64;
      end
      begin
        wait (false_index >= 0);
        wait (result_index == false_index + 2);
        @(posedge clk);
        if (!lane_confirm || int'(offset) != FALSE_OFFSET) begin
          errors++;
          $display("FAIL false candidate at window %0d not taken", false_index);
        end
        confirm_group = int'(search_group);
        wait (result_index == false_index + PERIOD + 2);
        @(posedge clk);
        $display("  false candidate dropped, search group %0d", search_group);
        if (!lane_hunt || int'(search_group) != (confirm_group + 1) % SEARCH_GROUPS) begin
          errors++;
          $display("FAIL failed confirmation left hunt %b group %0d", lane_hunt, search_group);
        end
        waited = 0;
        while (lock_marker.size() < 3 && waited < 20 * PERIOD) begin
          @(posedge clk);
          waited++;
        end
      end
    join_any
    disable fork;
    window_valid <= 1'b0;
    repeat (8) @(posedge clk);

    // Compare lock times, words handed out and events with the plan
    if (lock_marker.size() != 3 || loss_marker.size() != 2) begin
      errors++;
      $display("FAIL %0d locks and %0d losses, want 3 and 2", lock_marker.size(), loss_marker.size());
    end else begin
      first_lock = (lock_marker[0] - FIRST_MARKER) / PERIOD;
      if (first_lock > SEARCH_GROUPS) begin
        errors++;
        $display("FAIL first lock after %0d periods, want at most %0d", first_lock, SEARCH_GROUPS);
      end
      if (lock_marker[1] != loss_marker[0] + 2 * PERIOD) begin
        errors++;
        $display("FAIL relock at window %0d, want %0d", lock_marker[1], loss_marker[0] + 2 * PERIOD);
      end
      if (loss_marker[0] != lock_marker[0] + 5 * PERIOD || loss_marker[1] != lock_marker[0] + 12 * PERIOD) begin
        errors++;
        $display("FAIL losses at windows %0d and %0d", loss_marker[0], loss_marker[1]);
      end
      expected_outputs = loss_marker[0] - lock_marker[0] + loss_marker[1] - lock_marker[1];
      expected_outputs += last_result + 1 - lock_marker[2];
      if (corrupt) begin
        expected_outputs++;
      end
      if (outputs != expected_outputs) begin
        errors++;
        $display("FAIL %0d words handed out, want %0d", outputs, expected_outputs);
      end
    end
    if (entered_count != 3 || lost_count != 2 || error_count != 5) begin
      errors++;
      $display("FAIL events: %0d locks, %0d losses, %0d bad markers, want 3, 2, 5",
               entered_count, lost_count, error_count);
    end

    // Expect at most four windows searched for each marker judged outside
    // the hunt
    $display("%0d windows searched over %0d marker periods in confirm and lock", searched_outside, periods_outside);
    if (periods_outside == 0 || searched_outside > 4 * periods_outside) begin
      errors++;
      $display("FAIL %0d windows searched in confirm and lock, want at most %0d", searched_outside,
               4 * periods_outside);
    end

    $display("%0d words handed out", outputs);
    if (errors == 0) begin
      $display("PASS rxa_lock_machine");
    end else begin
      $display("FAIL rxa_lock_machine: %0d errors", errors);
    end
    $finish;
  end

endmodule
