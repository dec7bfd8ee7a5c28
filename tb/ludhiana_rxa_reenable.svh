// Port enabled again around its gate's closing

  // Timing that places the sweep, as the RTL shows it on this bench. A
  // clock control write takes effect at the third core edge after the ring
  // edge that writes the clock control's register, ten ring edges after
  // the write enters the ring. A disabled port's gate has its last open
  // edge DRAIN_RELOAD plus CLOSE_AFTER_BEAT core cycles after the edge that
  // gave its last codeword beat, and a lane's marker reaches the port's
  // lane inputs at the first core edge MARKER_TO_PORT ns or more after the
  // rx edge that drives it. The steps below reach a cycle either side of
  // each point.
  localparam int ENABLE_EDGE = 3;
  localparam int CLOSE_AFTER_BEAT = 65;
  localparam real MARKER_TO_PORT = 6.55;

  // Steps of the sweep: the last open edge against the first lane's marker,
  // and the enable against that edge, around the last cycle of the hold and
  // a few cycles after the gate has closed
  localparam int SWEEP_STEPS = 15;
  localparam int CLOSE_SHIFT[SWEEP_STEPS] = '{0, 0, 0, 1, 1, 1, 2, 2, 2, -1, -1, 0, 0, 1, 1};
  localparam int ENABLE_SHIFT[SWEEP_STEPS] = '{-2, -1, 0, -2, -1, 0, -2, -1, 0, 2, 6, 2, 6, 2, 6};

  real core_rise_ns;
  real beat_ns[2];

  always @(posedge core_clk) core_rise_ns = $realtime;

  always @(negedge core_clk) begin
    for (int p = 0; p < 2; p++) if (cw_valid[p]) beat_ns[p] = $realtime;
  end

  // First core edge at or after a time
  function automatic real core_edge_from(real at_ns);
    return core_rise_ns + core_period_ns * $ceil((at_ns - core_rise_ns) / core_period_ns - 0.01);
  endfunction

  // Issue a write that enters the ring at a given time. The ring clock's
  // low phase before that edge is lengthened to put the edge there.
  task automatic ring_write_at(logic [7:0] addr, logic [31:0] data, real enter_ns, output int ticket);
    real rise_ns;
    forever begin
      @(posedge ring_clk);
      rise_ns = $realtime;
      if (rise_ns + 2.0 * RING_PERIOD_NS > enter_ns) break;
    end
    if (enter_ns < rise_ns + RING_PERIOD_NS || ring_queue.size() != 0) begin
      fail($sformatf("ring write to %h cannot enter at %.3f ns", addr, enter_ns));
    end
    ring_delay_ns = enter_ns - rise_ns - RING_PERIOD_NS;
    ticket = ring_issue(1, addr, data);
  endtask

  // Ring entry time for a clock control write that takes effect at a core edge
  function automatic real enable_entry(real edge_ns);
    return edge_ns - (real'(ENABLE_EDGE) - 0.5) * core_period_ns - 10.0 * RING_PERIOD_NS;
  endfunction

  // Lanes of port 0 apart by whole words: one first, the others 5 to 12 words later
  task automatic spread_port0(output int first);
    longint newest = 0;
    longint marker;
    longint earlier = cw_check[0].alignments;
    real first_ns;
    real release_ns;
    first = $urandom % 4;
    allow_realign(0);
    for (int k = 0; k < 4; k++) rx_rst_n[k] = 1'b0;
    #(real'(RESET_CYCLES + 2) * rx_period_ns[0]);
    for (int k = 0; k < 4; k++) if (current_word(k) > newest) newest = current_word(k);
    marker = lanes[0].next_marker(newest + 2 * period_words);
    release_ns = $realtime + 20.0;
    first_ns = release_ns + 100.0;
    for (int k = 0; k < 4; k++) begin
      int words = k == first ? 0 : 5 + $urandom % 8;
      place_marker(k, marker, first_ns + real'(words) * rx_period_ns[k], int'($urandom % 64));
    end
    wait_until(release_ns);
    for (int k = 0; k < 4; k++) rx_rst_n[k] = 1'b1;
    wait_alignment_at(0, earlier, marker + period_words);
    hold_stable(0);
    for (int k = 0; k < 4; k++) lock_count[k]++;
    align_count[0].add();
    begin
      string later = "";
      for (int k = 0; k < 4; k++) begin
        if (k != first) later = {later, $sformatf(" %.0f", (word_time(k, marker) - word_time(first, marker)) / rx_period_ns[0])};
      end
      note($sformatf("port 0: lane %0d first, the other lanes%s words later", first, later));
    end
  endtask

  // Disable port 0 so that its gate's last open edge falls close_shift
  // cycles after the first lane's marker reaches the port, and enable it
  // again enable_shift cycles after that edge
  task automatic reenable_step(int first, int close_shift, int enable_shift);
    longint marker;
    real marker_ns;
    real close_ns;
    real disable_ns;
    real enable_ns;
    real lead_ns = 14.0 * RING_PERIOD_NS + real'(drain_reload[0] + CLOSE_AFTER_BEAT + 8) * core_period_ns;
    longint earlier = cw_check[0].alignments;
    int tickets[2];
    logic [31:0] echo;
    bit taken;

    note($sformatf("last open edge %0d cycles after the first lane's marker, enable %0d cycles from that edge",
                   close_shift, enable_shift));

    // Marker of the first lane far enough ahead for the disable to land before it
    marker = marker_after(first, $realtime + lead_ns);
    marker_ns = core_edge_from(word_time(first, marker) + MARKER_TO_PORT);
    close_ns = marker_ns + real'(close_shift) * core_period_ns;
    disable_ns = close_ns - real'(drain_reload[0] + CLOSE_AFTER_BEAT) * core_period_ns;
    allow_realign(0);
    port_enable = 2'b10;
    ring_write_at(ADDR_PORT_ENABLE, port_enable, enable_entry(disable_ns), tickets[0]);
    ring_collect(tickets[0], echo, taken);
    check(taken, "PORT_ENABLE write to disable port 0 was dropped");

    // The gate closes a fixed time after the last beat
    wait_until(disable_ns + 8.0 * core_period_ns);
    close_ns = beat_ns[0] - 0.5 * core_period_ns + real'(drain_reload[0] + CLOSE_AFTER_BEAT) * core_period_ns;
    enable_ns = close_ns + real'(enable_shift) * core_period_ns;
    cw_check[0].min_new_word = common_word(0);
    port_enable = 2'b11;
    ring_write_at(ADDR_PORT_ENABLE, port_enable, enable_entry(enable_ns), tickets[1]);
    ring_collect(tickets[1], echo, taken);
    check(taken, "PORT_ENABLE write to enable port 0 was dropped");

    // Aligned anew at the next markers, with every beat as on the line
    wait_until(word_time(first, marker + period_words) + 300.0);
    while (cw_check[0].pending) wait_core(1);
    check(cw_check[0].alignments == earlier + 1 && cw_check[0].aligned,
          $sformatf("port 0 aligned %0d times after an enable %0d cycles from its gate's closing",
                    cw_check[0].alignments - earlier, enable_shift));
    check(cw_check[0].alignment_word == marker || cw_check[0].alignment_word == marker + period_words,
          $sformatf("port 0 aligned at word %0d after an enable, expected %0d or %0d", cw_check[0].alignment_word,
                    marker, marker + period_words));
    hold_stable(0);
    expect_register(port_address(0, REG_ALIGN_ERRORS), 32'hFFFF, align_count[0].value,
                    $sformatf("port 0 ALIGN_ERRORS after an enable %0d cycles from its gate's closing", enable_shift));
  endtask

  task automatic test_reenable();
    int first;
    build_lanes(3, 0, 0);
    start_run(1);
    check_all_status("after alignment");

    // Only codeword beats matter here, so port 0's decoder stays quiet
    decoders[0].paused = 1;
    while (!decoders[0].idle()) wait_core(1);
    spread_port0(first);

    note("port 0 disabled and enabled again around its gate's closing");
    for (int step = 0; step < SWEEP_STEPS; step++) reenable_step(first, CLOSE_SHIFT[step], ENABLE_SHIFT[step]);
    decoders[0].paused = 0;
    run_beats(200);
    check_all_status("at the end");
  endtask
