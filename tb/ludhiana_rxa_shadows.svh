// Port shadows across a ring reset

  localparam logic [3:0] REG_PORT_SKEW = 4'h3;

  longint feed_until[2];

  // Ordered sets in runs of three on port p, one beat a cycle, until the
  // cycle in feed_until, which may move meanwhile
  task automatic feed_runs_until(int p);
    logic [55:0] payload[4];
    int step = 0;
    while (core_cycle < feed_until[p]) begin
      if (decoders[p].overrides.size() < 2) begin
        mac_block_t blocks[4];
        if (step == 0) for (int i = 0; i < 4; i++) payload[i] = {$urandom, $urandom};
        for (int i = 0; i < 4; i++) blocks[i] = decoder::ordered_set(payload[(4 * step + i) / 3]);
        decoders[p].overrides.push_back(encode(blocks));
        step = (step + 1) % 3;
      end
      wait_core(1);
    end
  endtask

  // The lanes of port 1 go into rx reset in traffic, and the ring reset
  // starts during the port's drain or gate hold. The port stays idle, and
  // its shadows must then read what its core held when it went idle.
  task automatic ring_reset_in_drain(int delay_cycles, int ring_cycles);
    logic [31:0] primitives;
    logic [31:0] skew;
    longint sequences;
    int unsure;
    longint last_offer;
    longint earlier;
    real release_ns;
    register_check_t checks[$];
    note($sformatf("port 1 idle: ring reset %0d core cycles after its lanes' rx reset, for %0d ring cycles",
                   delay_cycles, ring_cycles));

    // Counts before, with the decoder quiet
    decoders[1].paused = 1;
    while (!decoders[1].idle()) wait_core(1);
    wait_ring(40);
    ring_read(port_address(1, REG_PRIMITIVES), primitives);
    ring_read(port_address(1, REG_PORT_SKEW), skew);
    sequences = mac_check[1].runs.sequences;
    unsure = mac_check[1].unsure_events;

    // No marker of port 0 while its spacing is at the reset value
    wait_marker_gap(8'h0F, 10.0, 150.0 + real'(ring_cycles + 60) * RING_PERIOD_NS);
    allow_realign(1);
    earlier = cw_check[1].alignments;
    feed_until[1] = 64'sd1 <<< 62;
    fork
      feed_runs_until(1);
    join_none
    wait_core(40);
    for (int k = 4; k < 8; k++) rx_rst_n[k] = 1'b0;
    lanes_held_cycle[1] = core_cycle + 12;
    lanes_quiet_until[1] = 64'sd1 <<< 62;

    // Offer blocks until shortly before the drain counter expires, and
    // start the ring reset meanwhile
    fork
      begin
        wait_core(12);
        feed_until[1] = cw_check[1].last_beat_cycle + drain_reload[1] - 20;
      end
      begin
        wait_core(delay_cycles);
        ring_rst_n = 1'b0;
        #(real'(ring_cycles) * RING_PERIOD_NS);
        ring_rst_n = 1'b1;
      end
    join
    while (core_cycle < feed_until[1] || !decoders[1].idle()) wait_core(1);
    wait_ring(4);
    write_spacing();
    wait_core(12);
    check(mac_check[1].unsure_events == unsure, "port 1: the model's primitive runs became unsure in the drain");
    align_count[1].add();

    // Shadows and gates once the ring has had time to refresh
    wait_ring(40);
    checks.push_back(register_check(port_address(1, REG_PRIMITIVES), 32'hFFFF_FFFF,
                                    primitives + 32'(mac_check[1].runs.sequences - sequences),
                                    "port 1 PRIMITIVES after a ring reset in its drain"));
    checks.push_back(register_check(port_address(1, REG_ALIGN_ERRORS), 32'hFFFF_FFFF, align_count[1].value,
                                    "port 1 ALIGN_ERRORS after a ring reset in its drain"));
    checks.push_back(register_check(port_address(1, REG_PORT_STATUS), 32'h1, 0,
                                    "port 1 aligned after a ring reset in its drain"));
    checks.push_back(register_check(port_address(1, REG_PORT_SKEW), 32'hFFFF_FFFF, skew,
                                    "port 1 SKEW after a ring reset in its drain"));
    checks.push_back(register_check(ADDR_GATE_STATUS, 32'h3FF, {2'b01, lane_enable},
                                    "GATE_STATUS with port 1 idle after a ring reset"));
    expect_registers(checks);
    note($sformatf("port 1: PRIMITIVES %0d, %0d more than before", primitives + mac_check[1].runs.sequences - sequences,
                   mac_check[1].runs.sequences - sequences));

    // Bring port 1 back
    decoders[1].paused = 0;
    for (int k = 4; k < 8; k++) rx_rst_n[k] = 1'b1;
    release_ns = $realtime;
    lanes_quiet_until[1] = first_marker_cycle(1);
    expect_alignment(1, 4'hF, release_ns, release_ns, earlier);
    hold_stable(1);
    lanes_held_cycle[1] = -1;
    for (int k = 4; k < 8; k++) lock_count[k]++;
  endtask

  task automatic test_shadows();
    build_lanes(8, 60, 0);
    start_run(1);
    check_all_status("after alignment");
    run_beats(200);
    ring_reset_in_drain(40 + $urandom % 10, 26 + $urandom % 4);
    ring_reset_in_drain(70 + $urandom % 10, 29 + $urandom % 4);
    ring_reset_in_drain(100 + $urandom % 10, 32 + $urandom % 5);
    ring_reset_in_drain(125 + $urandom % 11, 26 + $urandom % 11);
    run_beats(200);
    check_all_status("at the end");
    check_align_errors("at the end");
  endtask
