// Marker search unit test

module rxa_marker_search_tb;

  import rxa_pkg::*;

  localparam int WINDOWS = 20000;

  typedef struct {
    bit       found;
    int       offset;
    int       lane;
    bit [63:0] unit_match;
    int       group;
  } result_t;

  logic                         clk;
  logic                         reset_n;
  logic [5:0]                   threshold;
  logic [SEARCH_GROUP_BITS-1:0] group;
  logic [SEARCH_UNIT_BITS-1:0]  target_unit;
  logic [126:0]                 window;
  logic                         window_valid;
  logic                         result_valid;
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
  bit      corrupt;

  rxa_marker_search dut (
    .clk(clk),
    .reset_n(reset_n),
    .threshold(threshold),
    .group(group),
    .target_unit(target_unit),
    .window(window),
    .window_valid(window_valid),
    .result_valid(result_valid),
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

  // Judge each window as the search takes it, then check its result
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_n && window_valid) begin
      expected.push_back(reference(window, int'(group), int'(threshold)));
      entered.push_back(cycle);
    end
    if (result_valid) begin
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
        if (found !== want.found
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

  // Drive windows with gaps, changing the settings between bursts
  initial begin
    errors = 0;
    checks = 0;
    found_count = 0;
    several_count = 0;
    cycle = 0;
    corrupt = $test$plusargs("corrupt");
    reset_n = 1'b0;
    window_valid = 1'b0;
    window = '0;
    group = '0;
    threshold = 6'd4;
    target_unit = '0;
    repeat (4) @(posedge clk);
    reset_n <= 1'b1;

    $display("search of %0d offsets in %0d groups, %0d windows", SEARCH_OFFSETS, SEARCH_GROUPS, WINDOWS);
    for (int n = 0; n < WINDOWS; n++) begin
      if (n % 1000 == 0) begin
        window_valid <= 1'b0;
        repeat (SEARCH_LATENCY + 1) @(posedge clk);
        threshold <= ($urandom_range(0, 9) == 0) ? 6'($urandom_range(40, 63)) : 6'($urandom_range(0, 6));
        target_unit <= SEARCH_UNIT_BITS'($urandom_range(0, SEARCH_OFFSETS - 1));
        @(posedge clk);
        if (n % 5000 == 0) begin
          $display("  window %0d: threshold %0d, target unit %0d", n, threshold, target_unit);
        end
      end
      window_valid <= $urandom_range(0, 2) != 0;
      window <= random_window();
      group <= SEARCH_GROUP_BITS'($urandom_range(0, SEARCH_GROUPS - 1));
      @(posedge clk);
    end
    window_valid <= 1'b0;
    repeat (SEARCH_LATENCY + 2) @(posedge clk);

    $display("%0d windows checked, %0d with a match, %0d with several", checks, found_count, several_count);
    if (expected.size() != 0) begin
      errors++;
      $display("FAIL %0d windows without a result", expected.size());
    end
    if (errors == 0 && checks > WINDOWS / 2 && found_count > 0 && several_count > 0) begin
      $display("PASS rxa_marker_search");
    end else begin
      $display("FAIL rxa_marker_search: %0d errors", errors);
    end
    $finish;
  end

endmodule
