// Configuration written as the core reset ends

  // LANE_ENABLE written so that it reaches the clock control's ring register
  // from 1 ns before to 5 ns after the core reset pin is released, which
  // spans the first core cycles after the internal reset. The value in
  // force shows in GATE_STATUS.
  task automatic test_config_copy();
    logic [7:0] value = lane_enable;
    longint earlier[2];
    real release_ns;
    build_lanes(4, 60, 0);
    start_run(1);
    check_all_status("after alignment");

    note("LANE_ENABLE written as the core reset ends");
    allow_realign(0);
    allow_realign(1);
    for (int step = 0; step < 12; step++) begin
      real offset_ns = -1.0 + 0.55 * real'(step);
      int ticket;
      logic [31:0] echo;
      bit taken;
      value[7] = ~value[7];
      value[3] = step % 4 == 1;
      core_rst_n = 1'b0;
      release_ns = $realtime + 16.0 * RING_PERIOD_NS;

      // The write reaches the clock control's register ten ring edges after it enters
      ring_write_at(ADDR_LANE_ENABLE, value, release_ns + offset_ns - 10.0 * RING_PERIOD_NS, ticket);
      wait_until(release_ns);
      core_rst_n = 1'b1;
      core_release_ns = $realtime;
      ring_collect(ticket, echo, taken);
      check(taken, "LANE_ENABLE write at the core reset release was dropped");
      wait_ring(60);
      expect_register(ADDR_GATE_STATUS, 32'hFF, value,
                      $sformatf("GATE_STATUS after LANE_ENABLE written %.2f ns from the core reset release", offset_ns));
    end

    // Every lane back, and a clean start
    lane_enable = 8'hFF;
    ring_write(ADDR_LANE_ENABLE, lane_enable);
    wait_ring(60);
    wait_marker_gap(8'hFF, 20.0, RESET_CYCLES * core_period_ns + 80.0);
    for (int p = 0; p < 2; p++) earlier[p] = cw_check[p].alignments;
    pulse_core_reset(0.3);
    release_ns = $realtime;
    wait_ring(RESET_CYCLES);
    expect_counters_cleared("after the core resets");
    fork
      expect_alignment(0, 4'hF, release_ns, release_ns, earlier[0]);
      expect_alignment(1, 4'hF, release_ns, release_ns, earlier[1]);
    join
    hold_stable(0);
    hold_stable(1);
    for (int k = 0; k < 8; k++) lock_count[k] = 1;
    run_beats(200);
    check_all_status("at the end");
  endtask
