// Marker spacing written below a lane's position count

  real marker_beat_ns[2];

  always @(negedge core_clk) begin
    for (int p = 0; p < 2; p++) if (cw_valid[p] && cw_marker[p]) marker_beat_ns[p] = $realtime;
  end

  // Write MARKER_GROUPS of lane k so that the new value reaches the lane's
  // core about when line word `word` does. The write reaches node k after
  // k + 1 ring edges and the core through the update's synchronizer, which
  // the 12 ns below stand for within a few words.
  task automatic write_spacing_at(int k, longint word, int groups, output real landed_ns);
    real due = word_time(k, word) - real'(k) * RING_PERIOD_NS - 12.0;
    if (due < $realtime) fail($sformatf("lane %0d: the spacing write for word %0d is %.1f ns late", k, word,
                                        $realtime - due));
    wait_until(due);
    landed_ns = $realtime + real'(k) * RING_PERIOD_NS + 12.0;
    ring_write(lane_address(k, REG_MARKER_GROUPS), groups);
  endtask

  // Start-up: the lanes take their first marker as candidate at the reset
  // spacing of 1024 groups, on a line with a marker every 3 groups, and the
  // spacing of 3 is written once each lane has counted 300 to 400 words
  // past its candidate. Each lane's period then ends with the group in
  // progress, its confirmation fails there, and the lane locks at the
  // marker after next, so the ports align at that marker.
  task automatic respace_at_start();
    longint candidate[8];
    real landed[8];
    real first_ns[2];
    real last_ns[2];
    real release_ns;
    longint earlier[2];
    note("spacing 3 written while the lanes confirm candidates found at 1024");
    build_lanes(3, 12, 1);
    clocks_running = 1;
    fork
      begin
        #(8.0 * core_period_ns);
        core_checking = 1;
      end
      begin
        #(4.0 * RING_PERIOD_NS);
        ring_checking = 1;
      end
      reset_all(0.3);
    join
    read_identity();
    check_ring_defaults(0);

    // Hunt again from a gap between markers, so that each lane's candidate is known
    wait_marker_gap(8'hFF, 20.0, RESET_CYCLES * core_period_ns + 80.0);
    for (int p = 0; p < 2; p++) begin
      allow_realign(p);
      earlier[p] = cw_check[p].alignments;
    end
    pulse_core_reset(0.2);
    release_ns = $realtime;
    for (int k = 0; k < 8; k++) candidate[k] = marker_after(k, release_ns);

    fork
      write_spacing_at(0, candidate[0] + 330, 3, landed[0]);
      write_spacing_at(1, candidate[1] + 330, 3, landed[1]);
      write_spacing_at(2, candidate[2] + 330, 3, landed[2]);
      write_spacing_at(3, candidate[3] + 330, 3, landed[3]);
      write_spacing_at(4, candidate[4] + 330, 3, landed[4]);
      write_spacing_at(5, candidate[5] + 330, 3, landed[5]);
      write_spacing_at(6, candidate[6] + 330, 3, landed[6]);
      write_spacing_at(7, candidate[7] + 330, 3, landed[7]);
    join
    first_ns = '{1.0e18, 1.0e18};
    last_ns = '{0.0, 0.0};
    for (int k = 0; k < 8; k++) begin
      real words = (landed[k] - word_time(k, candidate[k])) / rx_period_ns[k];
      check(words >= 300.0 && words <= 400.0, $sformatf("lane %0d: the spacing reaches its core about %.0f words past its candidate",
                                                       k, words));
      if (landed[k] < first_ns[k / 4]) first_ns[k / 4] = landed[k];
      if (word_time(k, candidate[k] + 5 * GROUP_WORDS) > last_ns[k / 4]) last_ns[k / 4] = word_time(k, candidate[k] + 5 * GROUP_WORDS);
    end

    // Every lane hunts again by the end of its group 4
    fork
      expect_alignment(0, 4'hF, first_ns[0], last_ns[0], earlier[0]);
      expect_alignment(1, 4'hF, first_ns[1], last_ns[1], earlier[1]);
    join
    hold_stable(0);
    hold_stable(1);
    for (int k = 0; k < 8; k++) lock_count[k] = 1;
    if (cw_check[0].aligned && cw_check[1].aligned) check_all_status("after the spacing written while confirming");
  endtask

  // Locked at 6 groups on a line with a marker every 2 groups, spacing 4 is
  // written while each lane of port p is in group 5 of its period. The
  // period ends with group 5, at a marker of the line, so the marker beats
  // go on from there every 4 groups.
  task automatic respace_locked_below(int p, longint period_start);
    real landed[4];
    real latest = 0.0;
    longint next = period_start + 6 * GROUP_WORDS;
    note($sformatf("spacing 4 written in group 5 of port %0d's period of 6", p));
    ports[p].respace(next, 4);
    fork
      write_spacing_at(4 * p + 0, period_start + 5 * GROUP_WORDS + 40, 4, landed[0]);
      write_spacing_at(4 * p + 1, period_start + 5 * GROUP_WORDS + 40, 4, landed[1]);
      write_spacing_at(4 * p + 2, period_start + 5 * GROUP_WORDS + 40, 4, landed[2]);
      write_spacing_at(4 * p + 3, period_start + 5 * GROUP_WORDS + 40, 4, landed[3]);
    join
    for (int i = 0; i < 4; i++) begin
      int k = 4 * p + i;
      real words = (landed[i] - word_time(k, period_start)) / rx_period_ns[k];
      check(words >= 5.0 * GROUP_WORDS + 5.0 && words <= 6.0 * GROUP_WORDS - 10.0,
            $sformatf("lane %0d: spacing reached its core at word %.0f of its period", k, words));
      if (landed[i] > latest) latest = landed[i];
    end

    // A marker beat within one period of 6 groups
    wait_until(latest + 6.0 * GROUP_WORDS * rx_period_ns[4 * p] + 200.0);
    check(marker_beat_ns[p] > latest, $sformatf("port %0d: no marker beat in the period of 6 groups after spacing 4 was written",
                                                p));
  endtask

  task automatic respace_below_count();
    longint earlier[2];
    longint start[2];
    real release_ns;
    note("locked at 6 groups on a line with a marker every 2 groups");
    wait_marker_gap(8'hFF, 20.0, RESET_CYCLES * core_period_ns + 200.0);
    allow_realign(0);
    allow_realign(1);
    core_rst_n = 1'b0;
    wait_core(8);
    build_lanes(2, 12, 1);
    earlier[0] = cw_check[0].alignments;
    earlier[1] = cw_check[1].alignments;
    marker_groups = 6;
    write_spacing();
    core_rst_n = 1'b1;
    wait_marker_gap(8'hFF, 20.0, RESET_CYCLES * core_period_ns + 80.0);
    pulse_core_reset(0.2);
    release_ns = $realtime;

    // Each port locks one period of 6 after the first marker of its lanes
    for (int p = 0; p < 2; p++) begin
      start[p] = marker_after(4 * p, release_ns);
      for (int i = 1; i < 4; i++) begin
        check(marker_after(4 * p + i, release_ns) == start[p], $sformatf("lanes of port %0d hunt from different markers", p));
      end
      ports[p].respace(start[p], 6);
      cw_check[p].min_new_word = start[p];
    end
    wait_ring(RESET_CYCLES);
    expect_counters_cleared("after the core reset at 6 groups");
    fork
      wait_alignment_at(0, earlier[0], start[0] + 6 * GROUP_WORDS);
      wait_alignment_at(1, earlier[1], start[1] + 6 * GROUP_WORDS);
    join
    hold_stable(0);
    hold_stable(1);
    for (int k = 0; k < 8; k++) lock_count[k] = 1;

    // Write 4 in the second period after the lock
    fork
      respace_locked_below(0, start[0] + 18 * GROUP_WORDS);
      respace_locked_below(1, start[1] + 18 * GROUP_WORDS);
    join
    marker_groups = 4;
    run_beats(2 * 4 * GROUP_WORDS);
    check_all_status("after spacing 4 written in group 5");
  endtask

  task automatic test_respace();
    respace_at_start();
    if (cw_check[0].aligned && cw_check[1].aligned) run_beats(300);
    respace_below_count();
  endtask
