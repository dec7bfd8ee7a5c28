// Deskew unit test

module rxa_deskew_tb;

  import rxa_model_pkg::align_error_counted;
  import rxa_model_pkg::lane_loss_counted;
  import rxa_model_pkg::align_error_count;

  // Three groups between markers keep skews up to 120 words unambiguous
  localparam int PERIOD = 3 * 85;

  logic             clk;
  logic             reset_n;
  logic             port_enable;
  logic [3:0][63:0] lane_data;
  logic [3:0]       lane_valid;
  logic [3:0]       lane_start;
  logic [3:0][1:0]  lane_phase;
  logic [3:0]       lane_marker;
  logic [3:0][1:0]  lane_number;
  logic [3:0]       lane_lock;
  logic [3:0]       lane_enable;
  logic [3:0][63:0] read_data;
  logic             read_valid;
  logic             read_marker;
  logic             read_start;
  logic [1:0]       read_phase;
  logic             drop;
  logic             aligned;
  logic [3:0][1:0]  lane_map;
  logic [15:0]      align_errors;

  int  cycle;

  // Lane behaviour: each lane gives 0.64 words a cycle from its own
  // accumulator, so the lanes keep their skew in words within a word or two
  int  next_index [4];
  int  accumulator [4];
  int  number [4];
  bit  locked [4];
  bit  enabled [4];
  int  stall [4];
  bit  slow [4];
  int  spurious_marker_at [4];
  int  missing_start_at [4];

  // Lock losses placed on a cycle: at a drive cycle, a number of cycles
  // after a missing start is driven, or with the next beat out of step
  int  lock_drop_cycle [4];
  int  port_off_cycle;
  int  loss_lane;
  int  loss_after_start;
  int  step_loss_lane;

  // Checker state
  bit  expect_marker;
  int  last_index;
  int  beats;
  int  errors;
  bit  corrupt;
  string            case_name;
  int               case_errors;
  bit               count_differs;
  bit               lost_before;
  bit [3:0]         reached;
  align_error_count reference;

  rxa_deskew dut (
    .clk(clk),
    .reset_n(reset_n),
    .port_enable(port_enable),
    .lane_data(lane_data),
    .lane_valid(lane_valid),
    .lane_start(lane_start),
    .lane_phase(lane_phase),
    .lane_marker(lane_marker),
    .lane_number(lane_number),
    .lane_lock(lane_lock),
    .lane_enable(lane_enable),
    .read_data(read_data),
    .read_valid(read_valid),
    .read_marker(read_marker),
    .read_start(read_start),
    .read_phase(read_phase),
    .drop(drop),
    .aligned(aligned),
    .lane_map(lane_map),
    .align_errors(align_errors)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Codewords start at words 0, 21, 42 and 63 of each 85-word group
  function automatic bit starts_codeword(input int index);
    int position;

    position = index % 85;
    return position == 0 || position == 21 || position == 42 || position == 63;
  endfunction

  // Drive each lane's next word, late by a cycle now and then
  task automatic drive_lanes();
    // A beat out of step shows in the next cycle when the memory stage holds
    // markers of some lanes only
    if (step_loss_lane >= 0 && dut.memory_valid && (|dut.memory_marker) && !(&dut.memory_marker)) begin
      locked[step_loss_lane] = 1'b0;
      step_loss_lane = -1;
    end
    for (int j = 0; j < 4; j++) begin
      if (cycle == lock_drop_cycle[j]) locked[j] = 1'b0;
    end
    if (cycle == port_off_cycle) port_enable = 1'b0;

    for (int j = 0; j < 4; j++) begin
      int index;
      bit valid;

      valid = 1'b0;
      index = next_index[j];
      if (stall[j] > 0) begin
        stall[j]--;
      end else if (slow[j] && $urandom_range(0, 2) == 0) begin
        valid = 1'b0;
      end else begin
        accumulator[j] += 64;
        if (accumulator[j] >= 100 && $urandom_range(0, 99) >= 5) begin
          accumulator[j] -= 100;
          next_index[j]++;
          valid = locked[j];
        end
      end

      lane_valid[j] = valid;
      lane_data[j] = valid ? {8'(number[j]), 8'(j), 16'd0, 32'(index)} : 64'd0;
      lane_marker[j] = valid && (index % PERIOD == 0 || index == spurious_marker_at[j]);
      lane_start[j] = valid && starts_codeword(index) && index != missing_start_at[j];
      if (valid && index == missing_start_at[j] && loss_after_start >= 0) begin
        lock_drop_cycle[loss_lane] = cycle + loss_after_start;
        loss_after_start = -1;
      end
      lane_phase[j] = lane_start[j] ? 2'(index % 85 / 21) : 2'd0;
      lane_number[j] = 2'(number[j]);
      lane_lock[j] = locked[j];
      lane_enable[j] = enabled[j];
    end
  endtask

  // Check what leaves the deskew in this cycle, as the codeword register takes it
  task automatic check_outputs();
    if (read_valid && !drop) begin
      int index;

      index = read_data[0][31:0];
      for (int j = 0; j < 4; j++) begin
        if (read_data[j][31:0] != 32'(index) || read_data[j][63:56] != 8'(number[j]) || read_data[j][55:48] != 8'(j)) begin
          fail($sformatf("lane %0d word %h in a beat of index %0d", j, read_data[j], index));
        end
      end
      if (expect_marker && index % PERIOD != 0) begin
        fail($sformatf("first beat %0d is no marker", index));
      end
      if (!expect_marker && index != last_index + 1) begin
        fail($sformatf("beat %0d follows %0d", index, last_index));
      end
      if (read_marker != (index % PERIOD == 0)) begin
        fail($sformatf("marker flag %0d at index %0d", read_marker, index));
      end
      if (read_start != starts_codeword(index) || (read_start && read_phase != 2'(index % 85 / 21))) begin
        fail($sformatf("start %0d phase %0d at index %0d", read_start, read_phase, index));
      end
      if (corrupt && beats == 500) begin
        fail("corrupted expectation");
      end
      expect_marker = 1'b0;
      last_index = index;
      beats++;
    end
    if (drop || !aligned) begin
      expect_marker = 1'b1;
    end

    // The lane map follows the lane numbers
    if (aligned) begin
      for (int j = 0; j < 4; j++) begin
        if (lane_map[number[j]] != 2'(j)) begin
          fail($sformatf("lane map %h for lane %0d carrying %0d", lane_map, j, number[j]));
        end
      end
    end

    // An address is never written and read in one cycle
    for (int j = 0; j < 4; j++) begin
      if (dut.write_enable[j] && dut.decide_valid && dut.write_address[j] == dut.memory_pointer[6:0]) begin
        fail($sformatf("lane %0d writes the address being read", j));
      end
    end
  endtask

  // Follow ALIGN_ERRORS with the model's rule, from the conditions the
  // registers take at the next edge
  task automatic check_count();
    if (!reset_n) begin
      reference.clear();
      return;
    end
    reference.cycle(align_error_counted(dut.leaving, dut.abandon, dut.word_error, dut.out_of_step),
                    lane_loss_counted(aligned, dut.leaving, port_enable, dut.band_lock, lane_enable));

    // Note which coincidence of a lock loss and another condition a case reached
    begin
      bit lost = aligned && (|(~dut.band_lock & lane_enable));
      if (lost && !dut.leaving && !port_enable) reached[0] = 1'b1;
      if (lost && !dut.leaving && dut.word_error) reached[1] = 1'b1;
      if (lost && dut.leaving && !lost_before) reached[2] = 1'b1;
      if (lost && !dut.leaving && dut.out_of_step) reached[3] = 1'b1;
      lost_before = lost;
    end
    if (int'(align_errors) != reference.value && !count_differs) begin
      fail($sformatf("%s: ALIGN_ERRORS %0d, the model's rule gives %0d", case_name, align_errors, reference.value));
      count_differs = 1'b1;
    end
  endtask

  task automatic step(input int count);
    repeat (count) begin
      @(negedge clk);
      drive_lanes();
      #1;
      check_outputs();
      check_count();
      cycle++;
    end
  endtask

  task automatic wait_aligned(input string what);
    int waited;

    waited = 0;
    while (!aligned && waited < 3000) begin
      step(1);
      waited++;
    end
    if (!aligned) begin
      fail($sformatf("%s: no alignment", what));
    end
  endtask

  task automatic wait_error_change(input int errors_before);
    int waited;

    waited = 0;
    while (int'(align_errors) == errors_before && waited < 2000) begin
      step(1);
      waited++;
    end
    step(1);
  endtask

  task automatic expect_errors(input int errors_before, input int added, input string what);
    if (int'(align_errors) != errors_before + added) begin
      fail($sformatf("%s: ALIGN_ERRORS %0d, want %0d", what, align_errors, errors_before + added));
    end
  endtask

  // A case starts on an aligned port and ends aligned again, with its exact count
  task automatic begin_case(input string name);
    case_name = name;
    case_errors = align_errors;
    count_differs = 1'b0;
    reached = '0;
    // Take the count as it stands, so that each case is judged on its own
    reference.value = case_errors;
    $display("%s", name);
    if (!aligned) fail($sformatf("%s: not aligned at the start", name));
  endtask

  task automatic end_case(input int added, input int coincidence = -1);
    if (coincidence >= 0 && !reached[coincidence]) fail($sformatf("%s: the case did not reach its cycle", case_name));
    wait_aligned(case_name);
    run_aligned(case_name, 2000);
    expect_errors(case_errors, added, case_name);
    for (int j = 0; j < 4; j++) lock_drop_cycle[j] = -1;
    port_off_cycle = -1;
    loss_after_start = -1;
    step_loss_lane = -1;
  endtask

  // Hold a lane out of lock once it has dropped, then lock it again
  task automatic relock_lane(input int j);
    int waited;

    waited = 0;
    while (locked[j] && waited < 3000) begin
      step(1);
      waited++;
    end
    if (locked[j]) fail($sformatf("%s: lane %0d never dropped its lock", case_name, j));
    step(30);
    if (aligned) fail($sformatf("%s: still aligned without lock", case_name));
    locked[j] = 1'b1;
  endtask

  // Next codeword start of lane 0, past the words in flight
  function automatic int start_ahead();
    return next_index[0] + 85 - next_index[0] % 85 + 21;
  endfunction

  // Run aligned for a while and count the beats
  task automatic run_aligned(input string what, input int cycles);
    int first;

    first = beats;
    step(cycles);
    if (!aligned || beats - first < cycles / 2) begin
      fail($sformatf("%s: %0d beats in %0d cycles", what, beats - first, cycles));
    end
  endtask

  initial begin
    int errors_before;

    errors = 0;
    beats = 0;
    cycle = 0;
    expect_marker = 1'b1;
    last_index = 0;
    corrupt = $test$plusargs("corrupt");
    number = '{2, 0, 3, 1};
    next_index[0] = 1000 + $urandom_range(0, 999);
    next_index[1] = next_index[0] - 118;
    next_index[2] = next_index[0] - 38;
    next_index[3] = next_index[0] - 77;
    for (int j = 0; j < 4; j++) begin
      accumulator[j] = $urandom_range(0, 99);
      locked[j] = 1'b1;
      enabled[j] = 1'b1;
      stall[j] = 0;
      slow[j] = 1'b0;
      spurious_marker_at[j] = -1;
      missing_start_at[j] = -1;
      lock_drop_cycle[j] = -1;
    end
    port_off_cycle = -1;
    loss_after_start = -1;
    step_loss_lane = -1;
    loss_lane = 0;
    case_name = "start";
    count_differs = 1'b0;
    lost_before = 1'b0;
    reached = '0;
    reference = new();

    reset_n = 1'b0;
    port_enable = 1'b1;
    step(8);
    reset_n = 1'b1;

    $display("alignment with skews of up to 118 words");
    wait_aligned("start");
    run_aligned("start", 3000);
    expect_errors(0, 0, "start");

    begin_case("lock loss of one lane");
    locked[1] = 1'b0;
    relock_lane(1);
    end_case(1);

    begin_case("lock loss in the first cycle of a port disable");
    lock_drop_cycle[2] = cycle;
    port_off_cycle = cycle + 1;
    step(100);
    if (aligned || dut.write_enable != 4'd0) begin
      fail("port disable");
    end
    port_enable = 1'b1;
    locked[2] = 1'b1;
    end_case(0, 0);

    begin_case("lock loss in the cycle of a word error");
    loss_lane = 2;
    loss_after_start = 1;
    missing_start_at[0] = start_ahead();
    relock_lane(2);
    missing_start_at[0] = -1;
    end_case(1, 1);

    begin_case("lock loss in the leaving cycle of a word error");
    loss_lane = 3;
    loss_after_start = 2;
    missing_start_at[0] = start_ahead();
    relock_lane(3);
    missing_start_at[0] = -1;
    end_case(1, 2);

    begin_case("lock loss in the cycle of a beat out of step");
    step_loss_lane = 1;
    spurious_marker_at[3] = next_index[3] + PERIOD - next_index[3] % PERIOD + 85;
    relock_lane(1);
    spurious_marker_at[3] = -1;
    end_case(1, 3);

    begin_case("lane disabled");
    enabled[2] = 1'b0;
    step(30);
    if (aligned) begin
      fail("still aligned with a lane disabled");
    end
    enabled[2] = 1'b1;
    end_case(0);

    begin_case("port disabled");
    port_enable = 1'b0;
    step(100);
    if (aligned || dut.write_enable != 4'd0) begin
      fail("port disable");
    end
    port_enable = 1'b1;
    end_case(0);
    errors_before = align_errors;

    case_name = "marker out of step";
    $display("marker out of step");
    spurious_marker_at[3] = next_index[3] + PERIOD - next_index[3] % PERIOD + 85;
    wait_error_change(errors_before);
    spurious_marker_at[3] = -1;
    expect_errors(errors_before, 1, "marker out of step");
    wait_aligned("marker out of step");
    run_aligned("marker out of step", 2000);
    errors_before = align_errors;

    case_name = "framing disagreement";
    $display("framing disagreement");
    missing_start_at[0] = next_index[0] + 85 - next_index[0] % 85 + 21;
    wait_error_change(errors_before);
    missing_start_at[0] = -1;
    expect_errors(errors_before, 1, "framing");
    wait_aligned("framing");
    run_aligned("framing", 2000);
    errors_before = align_errors;

    case_name = "overflow";
    $display("overflow");
    slow[1] = 1'b1;
    wait_error_change(errors_before);
    expect_errors(errors_before, 1, "overflow");

    // Let the slow lane drop its lock and catch up on the line
    locked[1] = 1'b0;
    slow[1] = 1'b0;
    step(20);
    next_index[1] = next_index[0] - 118;
    locked[1] = 1'b1;
    wait_aligned("overflow");
    run_aligned("overflow", 2000);
    errors_before = align_errors;

    case_name = "repeated lane number";
    $display("repeated lane number");
    locked[3] = 1'b0;
    step(10);
    number[3] = number[0];
    locked[3] = 1'b1;
    step(3000);
    if (aligned || int'(align_errors) < errors_before + 2) begin
      fail($sformatf("repeated lane number: aligned %0d, ALIGN_ERRORS %0d from %0d", aligned, align_errors, errors_before));
    end
    locked[3] = 1'b0;
    step(10);
    number[3] = 1;
    locked[3] = 1'b1;
    wait_aligned("repeated lane number");
    run_aligned("repeated lane number", 2000);

    if (errors != 0) begin
      $display("FAIL rxa_deskew_tb: %0d errors, %0d beats", errors, beats);
      $fatal(1);
    end
    $display("PASS rxa_deskew_tb: %0d beats, %0d abandoned attempts", beats, align_errors);
    $finish;
  end

endmodule
