// Marker search unit test

module rxa_marker_search_tb;

  import rxa_pkg::*;

  localparam int WINDOWS = 20000;

  typedef struct {
    bit       searched;
    bit       found;
    int       offset;
    int       lane;
    bit [63:0] unit_match;
    int       group;
  } result_t;

  logic                         clk;
  logic                         reset_n;
  logic                         scan_en;
  logic [5:0]                   threshold;
  logic [SEARCH_GROUP_BITS-1:0] group;
  logic [SEARCH_UNIT_BITS-1:0]  target_unit;
  logic [126:0]                 window;
  logic                         window_valid;
  logic                         enable;
  logic [1:0]                   windows_in_flight;
  logic                         result_valid;
  logic                         searched;
  logic                         found;
  logic [5:0]                   found_offset;
  logic [1:0]                   found_lane;
  logic                         target_match;

  result_t expected[$];
  int      cycle;
  int      entered[$];
  int      errors;
  int      checks;
  int      found_count;
  int      several_count;
  int      skipped_count;
  bit      corrupt;
  int      idle_edges;
  int      reset_edges;

  rxa_marker_search dut (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .threshold(threshold),
    .group(group),
    .target_unit(target_unit),
    .window(window),
    .window_valid(window_valid),
    .enable(enable),
    .windows_in_flight(windows_in_flight),
    .result_valid(result_valid),
    .searched(searched),
    .found(found),
    .found_offset(found_offset),
    .found_lane(found_lane),
    .target_match(target_match)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  // Judge one window as the specification reads
  function automatic result_t reference(input logic [126:0] bits, input int test_group, input int limit);
    result_t     result;
    logic [63:0] candidate;
    int          distance;
    bit          field_ok;

    result.searched = 1'b1;
    result.found = 1'b0;
    result.offset = 0;
    result.lane = 0;
    result.unit_match = '0;
    result.group = test_group;
    for (int unit = 0; unit < SEARCH_OFFSETS; unit++) begin
      candidate = bits[test_group*SEARCH_OFFSETS + unit +: 64];
      distance = 0;
      for (int k = 0; k < 48; k++) begin
        distance += int'(candidate[k] != MARKER_PATTERN[k]);
      end
      field_ok = candidate[55:50] == 6'd0 && candidate[63:56] == ~candidate[55:48];
      if (field_ok && distance <= limit) begin
        result.unit_match[unit] = 1'b1;
        if (!result.found) begin
          result.found = 1'b1;
          result.offset = test_group * SEARCH_OFFSETS + unit;
          result.lane = int'(candidate[49:48]);
        end
      end
    end
    return result;
  endfunction

  // Build a marker with some pattern bits flipped
  function automatic logic [63:0] marker(input int lane, input int flips, input bit bad_field);
    logic [63:0] word;
    int          position;

    word = {~{6'd0, 2'(lane)}, 6'd0, 2'(lane), MARKER_PATTERN};
    for (int n = 0; n < flips; n++) begin
      position = $urandom_range(0, 47);
      word[position] = !word[position];
    end
    if (bad_field) begin
      position = $urandom_range(48, 63);
      word[position] = !word[position];
    end
    return word;
  endfunction

  // Draw a window, mostly with markers near the threshold
  function automatic logic [126:0] random_window();
    logic [126:0] bits;
    int           markers;
    int           position;

    bits = 127'({$urandom, $urandom, $urandom, $urandom});
    markers = $urandom_range(0, 2);
    for (int n = 0; n < markers; n++) begin
      position = $urandom_range(0, 63);
      bits[position +: 64] = marker($urandom_range(0, 3), $urandom_range(0, 7), $urandom_range(0, 7) == 0);
    end
    return bits;
  endfunction

  // Judge each window as the search takes it, then check its result. A
  // window that enters while the search is idle must give an empty result.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_n && windows_in_flight !== 2'(expected.size() - int'(result_valid === 1'b1))) begin
      errors++;
      $display("FAIL %0d windows in flight at cycle %0d, want %0d", windows_in_flight, cycle,
               expected.size() - int'(result_valid === 1'b1));
    end
    if (reset_n && window_valid) begin
      result_t entry;
      entry = reference(window, int'(group), int'(threshold));
      entry.searched = enable;
      expected.push_back(entry);
      entered.push_back(cycle);
    end
    if (result_valid && expected.size() > 0 && !expected[0].searched) begin
      void'(expected.pop_front());
      void'(entered.pop_front());
      checks++;
      skipped_count++;
      if (searched !== 1'b0 || found !== 1'b0 || found_offset !== '0 || found_lane !== '0 || target_match !== 1'b0) begin
        errors++;
        if (errors <= 5) begin
          $display("FAIL idle window shows searched %b found %b offset %0d lane %0d target %b",
                   searched, found, found_offset, found_lane, target_match);
        end
      end
    end else if (result_valid) begin
      result_t want;
      bit      want_target;
      int      latency;

      if (expected.size() == 0) begin
        errors++;
        $display("FAIL result without a window at cycle %0d", cycle);
      end else begin
        want = expected.pop_front();
        latency = cycle - entered.pop_front();
        want_target = want.unit_match[target_unit];
        if (corrupt) begin
          want.found = !want.found;
        end
        checks++;
        if (latency != SEARCH_LATENCY) begin
          errors++;
          $display("FAIL latency %0d, want %0d", latency, SEARCH_LATENCY);
        end
        if (searched !== 1'b1 || found !== want.found
            || (want.found && (found_offset !== 6'(want.offset) || found_lane !== 2'(want.lane)))
            || target_match !== want_target) begin
          errors++;
          if (errors <= 5) begin
            $display("FAIL group %0d: found %b offset %0d lane %0d target %b, want %b %0d %0d %b",
                     want.group, found, found_offset, found_lane, target_match,
                     want.found, want.offset, want.lane, want_target);
          end
        end
        found_count += int'(want.found);
        several_count += int'($countones(want.unit_match) > 1);
      end
    end
  end

  // The counted stage's gate opens only for a searched window, in reset and
  // in scan shift. An edge for a window that is idle or not valid would
  // clock the search outside the hunt, which no result shows.
  always @(posedge dut.counted_clk) begin
    if (!reset_n) reset_edges++;
    else if (!scan_en && !(window_valid && enable)) idle_edges++;
  end

  // Drive windows with gaps, changing the settings between bursts. Inputs
  // change on the falling edge, because the simulator takes a change made
  // on the rising edge into the stages behind the clock gates.
  initial begin
    errors = 0;
    checks = 0;
    found_count = 0;
    several_count = 0;
    skipped_count = 0;
    idle_edges = 0;
    reset_edges = 0;
    cycle = 0;
    corrupt = $test$plusargs("corrupt");
    reset_n = 1'b0;
    scan_en = 1'b0;
    enable = 1'b1;
    window_valid = 1'b0;
    window = '0;
    group = '0;
    threshold = 6'd4;
    target_unit = '0;
    repeat (4) @(negedge clk);
    reset_n <= 1'b1;

    $display("search of %0d offsets in %0d groups, %0d windows", SEARCH_OFFSETS, SEARCH_GROUPS, WINDOWS);
    for (int n = 0; n < WINDOWS; n++) begin
      if (n % 1000 == 0) begin
        window_valid <= 1'b0;
        repeat (SEARCH_LATENCY + 1) @(negedge clk);
        threshold <= ($urandom_range(0, 9) == 0) ? 6'($urandom_range(40, 63)) : 6'($urandom_range(0, 6));
        target_unit <= SEARCH_UNIT_BITS'($urandom_range(0, SEARCH_OFFSETS - 1));
        scan_en <= $urandom_range(0, 4) == 0;
        @(negedge clk);
        if (n % 5000 == 0) begin
          $display("  window %0d: threshold %0d, target unit %0d", n, threshold, target_unit);
        end
      end
      // Leave the search idle on some windows, mostly in runs as in lock
      if (n % 100 == 0) begin
        enable <= $urandom_range(0, 1);
      end else if ($urandom_range(0, 9) == 0) begin
        enable <= !enable;
      end
      window_valid <= $urandom_range(0, 2) != 0;
      window <= random_window();
      group <= SEARCH_GROUP_BITS'($urandom_range(0, SEARCH_GROUPS - 1));
      @(negedge clk);
    end
    window_valid <= 1'b0;
    repeat (SEARCH_LATENCY + 2) @(negedge clk);

    $display("%0d windows checked, %0d with a match, %0d with several, %0d idle", checks, found_count, several_count,
             skipped_count);
    if (expected.size() != 0) begin
      errors++;
      $display("FAIL %0d windows without a result", expected.size());
    end
    if (idle_edges != 0 || reset_edges == 0) begin
      errors++;
      $display("FAIL the counted stage was clocked %0d times for idle windows and %0d times in reset", idle_edges,
               reset_edges);
    end
    if (errors == 0 && checks > WINDOWS / 2 && found_count > 0 && several_count > 0 && skipped_count > 0) begin
      $display("PASS rxa_marker_search");
    end else begin
      $display("FAIL rxa_marker_search: %0d errors", errors);
    end
    $finish;
  end

endmodule
