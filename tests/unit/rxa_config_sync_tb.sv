// Configuration copy unit test

module rxa_config_sync_tb;

  import rxa_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_PS = 710;
  localparam int RING_PS = 5000;
  localparam int STEP_PS = 59;
  localparam int WINDOW_PS = 30;
  localparam logic [25:0] RESET_COPY = {MARKER_GROUPS_RESET, LOSS_LIMIT_RESET, MATCH_THRESHOLD_RESET};
  localparam logic [25:0] AWAY_COPY = {16'h03FF, LOSS_LIMIT_RESET, MATCH_THRESHOLD_RESET};
  localparam logic [25:0] MIX_MASK = 26'h1555555;

  logic        ring_clk;
  logic        ring_reset_n;
  logic        ring_in_valid;
  logic        ring_in_write;
  logic [7:0]  ring_in_addr;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic [7:0]  ring_out_addr;
  logic [31:0] ring_out_data;
  logic        core_clk;
  logic        core_reset_n;
  logic [5:0]  threshold;
  logic [3:0]  loss_limit;
  logic [15:0] marker_groups;
  logic [25:0] core_copy;

  int          errors;
  int          writes;
  int          ring_resets;
  int          changes;
  int          mixed_samples;
  bit          corrupt;

  // The copy is driven through the lane's ring node, so that the value and
  // its update reach it as the node gives them
  rxa_lane_ring_node dut (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .lane_id(3'd0),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .status(11'h002),
    .lock_count(16'd0),
    .loss_count(16'd0),
    .marker_errors(16'd0),
    .threshold(threshold),
    .loss_limit(loss_limit),
    .marker_groups(marker_groups)
  );

  assign core_copy = {marker_groups, loss_limit, threshold};

  // Core clock, and a ring clock whose next rising edge can be moved later
  int ring_delay_ps;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PS / 2) core_clk = !core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    ring_delay_ps = 0;
    #1000;
    forever begin
      #(RING_PS / 2) ring_clk = 1'b0;
      if (ring_delay_ps > 0) begin
        #(ring_delay_ps);
        ring_delay_ps = 0;
      end
      #(RING_PS / 2) ring_clk = 1'b1;
    end
  end

  initial begin
    #40000000;
    $display("FAIL rxa_config_sync_tb: no end after 40 us");
    $finish;
  end

  // Ring register history: the ring edge of each write or ring reset and the copy's value from then on
  longint      change_ps[$];
  logic [25:0] change_value[$];

  // First core edge after the latest core reset, and the trial's offset from it
  longint first_edge_ps;
  int     trial_offset;
  string  trial_kind;
  string  trial_note;
  logic [25:0] previous;

  // Track the copy's ring input
  logic [25:0] ring_value;
  logic [25:0] ring_old;
  logic [25:0] ring_new;
  longint      ring_change_ps = -CORE_PS;

  assign ring_value = {dut.ring_marker_groups, dut.ring_loss_limit, dut.ring_threshold};

  always @(ring_value) begin
    ring_old = ring_new;
    ring_new = ring_value;
    ring_change_ps = longint'($time);
  end

  // Model the unsynchronized first sample as metastable. A ring change within
  // WINDOW_PS of an edge that loads first_value leaves there old bits under
  // MIX_MASK and new bits elsewhere, a value the ring register never held.
  // first_value is the crossing's destination in the sign-off configuration,
  // so the bench deposits on it directly.
  always @(posedge core_clk) begin
    longint sample_ps;
    bit     loads;
    sample_ps = longint'($time);
    loads = !dut.u_config_sync.core_started;
    #(WINDOW_PS + 1);
    if (loads && ring_change_ps >= sample_ps - WINDOW_PS && ring_change_ps <= sample_ps + WINDOW_PS) begin
      dut.u_config_sync.first_value = (ring_old & MIX_MASK) | (ring_new & ~MIX_MASK);
      mixed_samples++;
    end
  end

  // Whether the ring register held a value unchanged over the two core
  // periods before some core edge from the first after the reset up to this
  // one, and kept it past that edge. A copy through the synchronized toggle
  // comes at least two periods after the write, and so must a sample that
  // goes into force unsynchronized.
  function automatic bit held_before(logic [25:0] value, longint edge_ps);
    for (int i = 0; i < change_ps.size(); i++) begin
      longint start = change_ps[i];
      longint stop = i + 1 < change_ps.size() ? change_ps[i + 1] : edge_ps + 1;
      longint earliest;
      if (change_value[i] != value) continue;
      earliest = start + 2 * CORE_PS > first_edge_ps ? start + 2 * CORE_PS : first_edge_ps;
      for (longint sample = first_edge_ps; sample <= edge_ps; sample += CORE_PS) begin
        if (sample >= earliest && sample < stop) return 1;
      end
    end
    return 0;
  endfunction

  // Check every change of the core copy
  bit     in_reset;
  longint edge_ps;

  always @(posedge core_clk) begin
    in_reset = !core_reset_n;
    #1;
    if (core_copy !== previous) begin
      edge_ps = longint'($time) - 1;
      changes++;
      if (in_reset && core_copy !== RESET_COPY) begin
        errors++;
        $display("FAIL %0d ps: core copy %h in reset", edge_ps, core_copy);
      end else if (!in_reset && !held_before(core_copy, edge_ps)) begin
        errors++;
        if (errors <= 20) begin
          $display("FAIL %s %0d ps from the first core edge after the reset%s: the core copy takes %h at core edge %0d (%0d ps),",
                   trial_kind, trial_offset, trial_note, core_copy, (edge_ps - first_edge_ps) / CORE_PS + 1, edge_ps);
          $display("  a value that the ring held for less than two core periods before any edge since the reset");
        end
      end
    end
    previous = core_copy;
  end

  // Drive one ring write on the falling edge
  task automatic ring_write(logic [3:0] register, logic [31:0] data, logic [25:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b1;
    ring_in_addr = {4'h0, register};
    ring_in_data = data;
    @(posedge ring_clk);
    change_ps.push_back(longint'($time));
    change_value.push_back(value);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
  endtask

  // One trial: a write whose ring edge falls offset_ps after the first core
  // edge that follows the core reset. The reset changes on a falling edge,
  // as a synchronized reset would change just after a rising one, and the
  // ring transaction is driven on the ring clock's falling edge.
  task automatic trial(int offset_ps, logic [3:0] register, logic [31:0] data, logic [25:0] value);
    longint release_ps;
    longint write_ps;

    @(negedge core_clk);
    core_reset_n = 1'b0;
    repeat (20) @(posedge core_clk);

    // Release so that the first edge after the reset lies far enough ahead to place the ring edge
    release_ps = longint'($time) + 16 * CORE_PS;
    first_edge_ps = release_ps + CORE_PS;
    trial_offset = offset_ps;
    trial_kind = "write";
    trial_note = "";
    write_ps = first_edge_ps + offset_ps;
    fork
      begin
        forever begin
          @(posedge ring_clk);
          if (longint'($time) + 2 * RING_PS > write_ps) break;
        end
        ring_delay_ps = int'(write_ps - longint'($time) - RING_PS);
        ring_write(register, data, value);
      end
      begin
        while (longint'($time) < release_ps + CORE_PS / 2) @(negedge core_clk);
        core_reset_n = 1'b1;
      end
    join
    writes++;

    // The written value in force once the update has crossed
    repeat (3) @(posedge ring_clk);
    repeat (8) @(posedge core_clk);
    if (core_copy !== (corrupt ? ~value : value)) begin
      errors++;
      $display("FAIL write %0d ps from the first core edge after the reset: core copy %h, ring %h", offset_ps,
               core_copy, value);
    end
  endtask

  // One ring reset trial: the node's first edge in the ring reset falls
  // offset_ps after the first core edge that follows the core reset, with
  // MARKER_GROUPS at 0x03FF and the update toggle at toggle_before. Each
  // trial starts after an announced ring reset, so the toggle starts at 1.
  task automatic ring_reset_trial(int offset_ps, bit toggle_before);
    longint release_ps;
    longint reset_ps;

    @(negedge core_clk);
    core_reset_n = 1'b0;

    // Write MARKER_GROUPS away from its reset value, once or twice
    if (toggle_before) begin
      ring_write(4'h1, 32'h7C00, {16'h7C00, AWAY_COPY[9:0]});
    end
    ring_write(4'h1, 32'h03FF, AWAY_COPY);
    repeat (4) @(posedge core_clk);

    release_ps = longint'($time) + 16 * CORE_PS;
    first_edge_ps = release_ps + CORE_PS;
    trial_offset = offset_ps;
    trial_kind = "ring reset";
    trial_note = toggle_before ? ", toggle at 1 before it" : ", toggle at 0 before it";
    reset_ps = first_edge_ps + offset_ps;
    fork
      begin
        forever begin
          @(posedge ring_clk);
          if (longint'($time) + 2 * RING_PS > reset_ps) break;
        end
        ring_delay_ps = int'(reset_ps - longint'($time) - RING_PS);

        // Drop the reset just after the ring edge before the one the node
        // acts on, as the ring side's reset synchronizer does. It is delayed
        // by 1 ps rather than assigned nonblocking, because the simulator
        // lets the node see a nonblocking change from here on the same edge.
        #1 ring_reset_n = 1'b0;
        @(posedge ring_clk);
        change_ps.push_back(longint'($time));
        change_value.push_back(RESET_COPY);

        // Hold it past the fifth core edge
        while (longint'($time) < first_edge_ps + 5 * CORE_PS) @(posedge ring_clk);
        #1 ring_reset_n = 1'b1;
      end
      begin
        while (longint'($time) < release_ps + CORE_PS / 2) @(negedge core_clk);
        core_reset_n = 1'b1;
      end
    join
    ring_resets++;

    // Check the reset value in force once the announce has crossed
    repeat (2) @(posedge ring_clk);
    repeat (8) @(posedge core_clk);
    if (core_copy !== (corrupt ? ~RESET_COPY : RESET_COPY)) begin
      errors++;
      $display("FAIL ring reset %0d ps from the first core edge after the reset%s: core copy %h after the announce, reset value %h",
               offset_ps, trial_note, core_copy, RESET_COPY);
    end
  endtask

  initial begin
    logic [25:0] value;
    logic [15:0] groups;
    logic [11:0] config_field;
    int          offset;

    errors = 0;
    writes = 0;
    ring_resets = 0;
    changes = 0;
    mixed_samples = 0;
    corrupt = $test$plusargs("corrupt");
    ring_reset_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
    core_reset_n = 1'b0;
    previous = RESET_COPY;
    first_edge_ps = 0;
    change_ps.push_back(0);
    change_value.push_back(RESET_COPY);
    repeat (4) @(posedge ring_clk);
    ring_reset_n <= 1'b1;
    repeat (4) @(posedge ring_clk);

    // Sweep the write across the first core cycles after the reset, in
    // steps finer than a core period and exactly on each of the first
    // edges. MARKER_GROUPS moves between 0x03FF and 0x7C00, both away from
    // the reset value, so that each first copy shows, and every fourth
    // write is a CONFIG write.
    $display("writes from two core periods before to four after the first core edge after the reset");
    value = RESET_COPY;
    for (int n = 0; n < 6 * CORE_PS / STEP_PS + 8; n++) begin
      offset = n < 6 * CORE_PS / STEP_PS + 1 ? -2 * CORE_PS + n * STEP_PS : (n - 6 * CORE_PS / STEP_PS - 3) * CORE_PS;
      if (n % 4 == 3) begin
        config_field = value[9:6] == 4'd2 ? {4'd7, 2'd0, 6'd9} : {4'd2, 2'd0, 6'd33};
        value = {value[25:10], config_field[11:8], config_field[5:0]};
        trial(offset, 4'h0, {20'h0, config_field}, value);
      end else begin
        groups = value[25:10] == 16'h03FF ? 16'h7C00 : 16'h03FF;
        value = {groups, value[9:0]};
        trial(offset, 4'h1, {16'h0, groups}, value);
      end
    end

    // Start the ring reset trials from the announced reset values
    @(posedge ring_clk);
    #1 ring_reset_n = 1'b0;
    @(posedge ring_clk);
    change_ps.push_back(longint'($time));
    change_value.push_back(RESET_COPY);
    trial_offset = int'(longint'($time) - first_edge_ps);
    trial_kind = "ring reset";
    trial_note = ", toggle as the writes left it";
    repeat (2) @(posedge ring_clk);
    #1 ring_reset_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    repeat (8) @(posedge core_clk);

    // Sweep the ring reset over the same cycles, with the toggle at 0 and
    // at 1 before it, and add the first edge and 5 ps either side of it
    for (int toggle = 0; toggle < 2; toggle++) begin
      $display("ring resets from two core periods before to four after the first core edge after the reset, toggle at %0d",
               toggle);
      for (int n = 0; n <= 6 * CORE_PS / STEP_PS; n++) begin
        ring_reset_trial(-2 * CORE_PS + n * STEP_PS, toggle[0]);
      end
      for (int edge_number = -2; edge_number <= 4; edge_number++) begin
        ring_reset_trial(edge_number * CORE_PS, toggle[0]);
      end
      ring_reset_trial(-5, toggle[0]);
      ring_reset_trial(5, toggle[0]);
    end

    if (errors != 0 || writes == 0 || ring_resets == 0 || changes == 0 || mixed_samples == 0) begin
      $display("FAIL rxa_config_sync_tb: %0d errors in %0d writes and %0d ring resets", errors, writes, ring_resets);
      $fatal(1);
    end
    $display("PASS rxa_config_sync_tb: %0d writes, %0d ring resets, %0d changes of the core copy, %0d mixed first samples",
             writes, ring_resets, changes, mixed_samples);
    $finish;
  end

endmodule
