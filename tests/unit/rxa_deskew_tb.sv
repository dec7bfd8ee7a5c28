// Deskew unit test

module rxa_deskew_tb;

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

  // Checker state
  bit  expect_marker;
  int  last_index;
  int  beats;
  int  errors;
  bit  corrupt;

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

  task automatic step(input int count);
    repeat (count) begin
      @(negedge clk);
      drive_lanes();
      #1;
      check_outputs();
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
    end

    reset_n = 1'b0;
    port_enable = 1'b1;
    step(8);
    reset_n = 1'b1;

    $display("alignment with skews of up to 118 words");
    wait_aligned("start");
    run_aligned("start", 3000);
    expect_errors(0, 0, "start");

    $display("lock loss of one lane");
    errors_before = align_errors;
    locked[1] = 1'b0;
    step(30);
    if (aligned) begin
      fail("still aligned without lock");
    end
    locked[1] = 1'b1;
    wait_aligned("lock loss");
    run_aligned("lock loss", 2000);
    expect_errors(errors_before, 0, "lock loss");

    $display("lane disabled");
    enabled[2] = 1'b0;
    step(30);
    if (aligned) begin
      fail("still aligned with a lane disabled");
    end
    enabled[2] = 1'b1;
    wait_aligned("lane disable");
    run_aligned("lane disable", 2000);
    expect_errors(errors_before, 0, "lane disable");

    $display("port disabled");
    port_enable = 1'b0;
    step(100);
    if (aligned || dut.write_enable != 4'd0) begin
      fail("port disable");
    end
    port_enable = 1'b1;
    wait_aligned("port disable");
    run_aligned("port disable", 2000);
    expect_errors(errors_before, 0, "port disable");

    $display("marker out of step");
    spurious_marker_at[3] = next_index[3] + PERIOD - next_index[3] % PERIOD + 85;
    wait_error_change(errors_before);
    spurious_marker_at[3] = -1;
    expect_errors(errors_before, 1, "marker out of step");
    wait_aligned("marker out of step");
    run_aligned("marker out of step", 2000);
    errors_before = align_errors;

    $display("framing disagreement");
    missing_start_at[0] = next_index[0] + 85 - next_index[0] % 85 + 21;
    wait_error_change(errors_before);
    missing_start_at[0] = -1;
    expect_errors(errors_before, 1, "framing");
    wait_aligned("framing");
    run_aligned("framing", 2000);
    errors_before = align_errors;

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
