// Clock control unit test

module rxa_clock_control_tb;

  import rxa_pkg::*;

  logic        core_clk;
  logic        core_rst_n;
  logic        core_reset_n;
  logic [7:0]  lane_hunt;
  logic [1:0]  codeword_valid;
  logic [7:0]  lane_enable;
  logic [7:0]  lane_core_reset_n;
  logic [7:0]  lane_gate_enable;
  logic [1:0]  port_enable;
  logic [1:0]  port_gate_enable;
  logic [1:0]  port_accept;
  logic [1:0]  port_flush;
  logic [1:0]  port_run_clear;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_reset_n;
  logic        ring_in_valid;
  logic        ring_in_write;
  logic [7:0]  ring_in_addr;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic [7:0]  ring_out_addr;
  logic [31:0] ring_out_data;
  logic [7:0]  lane_clk;
  logic [1:0]  port_clk;

  int          errors;
  bit          corrupt;

  rxa_clock_control dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_reset_n(core_reset_n),
    .lane_hunt(lane_hunt),
    .codeword_valid(codeword_valid),
    .lane_enable(lane_enable),
    .lane_core_reset_n(lane_core_reset_n),
    .lane_gate_enable(lane_gate_enable),
    .port_enable(port_enable),
    .port_gate_enable(port_gate_enable),
    .port_accept(port_accept),
    .port_flush(port_flush),
    .port_run_clear(port_run_clear),
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data)
  );

  sync_cell u_ring_reset_sync (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(ring_reset_n)
  );

  // The regional gates, as the top builds them
  for (genvar k = 0; k < 8; k++) begin : gen_lane_gate
    clock_gate u_gate (
      .clk(core_clk),
      .enable(lane_gate_enable[k]),
      .test_enable(1'b0),
      .gated_clk(lane_clk[k])
    );
  end

  for (genvar p = 0; p < 2; p++) begin : gen_port_gate
    clock_gate u_gate (
      .clk(core_clk),
      .enable(port_gate_enable[p]),
      .test_enable(1'b0),
      .gated_clk(port_clk[p])
    );
  end

  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = !core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #17 ring_clk = !ring_clk;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // One ring transaction through node 10, which takes one ring cycle
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr = address;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    if (!ring_out_valid || ring_out_write != write || ring_out_addr != address) begin
      fail($sformatf("ring transaction to %h came out as %0d %0d %h", address, ring_out_valid, ring_out_write, ring_out_addr));
    end
    read_value = ring_out_data;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;

    ring_access(1'b1, address, data, ignored);
  endtask

  task automatic ring_read_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;

    ring_access(1'b0, address, 32'hDEAD_BEEF, value);
    if (corrupt) begin
      expected = ~expected;
    end
    if (value !== expected) begin
      fail($sformatf("%s reads %h, want %h", what, value, expected));
    end
  endtask

  // Count the lane clock edges that carry the reset, from the lane's side
  int reset_edges [8];
  int open_edges_after_release [8];

  for (genvar k = 0; k < 8; k++) begin : gen_lane_watch
    always @(posedge lane_clk[k]) begin
      if (!lane_core_reset_n[k]) begin
        reset_edges[k]++;
      end else begin
        open_edges_after_release[k]++;
      end
    end
  end

  // A block may be accepted only in a cycle that ends on an open port edge,
  // and a flush must land on an open edge
  int flush_edges [2];
  int accept_closed [2];
  int run_clears [2];

  for (genvar p = 0; p < 2; p++) begin : gen_port_watch
    always @(posedge core_clk) begin
      if (core_reset_n && port_accept[p] && !port_gate_enable[p]) begin
        accept_closed[p]++;
      end
      if (port_run_clear[p]) begin
        run_clears[p]++;
      end
    end

    always @(posedge port_clk[p]) begin
      if (port_flush[p]) begin
        flush_edges[p]++;
      end
    end
  end

  // Run a lane through disable and enable and count its reset edges
  task automatic lane_sequence(input int k);
    reset_edges[k] = 0;
    ring_write({NODE_CLOCK, 4'h0}, 32'(8'hFF & ~(8'd1 << k)));
    repeat (60) @(posedge core_clk);
    if (lane_gate_enable[k] || lane_core_reset_n[k]) begin
      fail($sformatf("lane %0d: gate %0d reset_n %0d after disable", k, lane_gate_enable[k], lane_core_reset_n[k]));
    end
    if (reset_edges[k] != RESET_MIN_CYCLES) begin
      fail($sformatf("lane %0d: %0d edges with reset before the gate closed", k, reset_edges[k]));
    end

    reset_edges[k] = 0;
    open_edges_after_release[k] = 0;
    ring_write({NODE_CLOCK, 4'h0}, 32'hFF);
    repeat (60) @(posedge core_clk);
    if (!lane_gate_enable[k] || !lane_core_reset_n[k]) begin
      fail($sformatf("lane %0d: gate %0d reset_n %0d after enable", k, lane_gate_enable[k], lane_core_reset_n[k]));
    end
    if (reset_edges[k] != RESET_MIN_CYCLES) begin
      fail($sformatf("lane %0d: %0d edges with reset after the gate opened", k, reset_edges[k]));
    end
  endtask

  initial begin
    errors = 0;
    corrupt = $test$plusargs("corrupt");
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    lane_hunt = '1;
    codeword_valid = '0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
    flush_edges = '{0, 0};
    accept_closed = '{0, 0};
    run_clears = '{0, 0};
    for (int k = 0; k < 8; k++) begin
      reset_edges[k] = 0;
      open_edges_after_release[k] = 0;
    end

    repeat (20) @(posedge core_clk);
    if (lane_gate_enable != '1 || port_gate_enable != '1) begin
      fail("gates not open during the core reset");
    end
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;

    // The port gates also hold for 63 core cycles after the ring reset, which
    // reaches the core through its own synchronizers after the core reset
    repeat (30) @(posedge ring_clk);

    $display("reset values");
    if (lane_gate_enable != '1 || lane_core_reset_n != '1 || port_gate_enable != '0) begin
      fail($sformatf("after reset: lane gates %b, lane resets %b, port gates %b", lane_gate_enable, lane_core_reset_n, port_gate_enable));
    end
    ring_read_expect({NODE_CLOCK, 4'h0}, 32'hFF, "LANE_ENABLE");
    ring_read_expect({NODE_CLOCK, 4'h1}, 32'h3, "PORT_ENABLE");
    ring_read_expect({NODE_CLOCK, 4'h2}, 32'h8080, "DRAIN_RELOAD");
    ring_read_expect({NODE_CLOCK, 4'h3}, 32'h0FF, "GATE_STATUS");
    ring_read_expect({NODE_CLOCK, 4'h4}, 32'h0, "unused register");
    ring_read_expect({4'd11, 4'h0}, 32'hDEAD_BEEF, "another node");

    $display("lane disable and enable sequences");
    lane_sequence(3);
    lane_sequence(6);

    $display("port activity, drain and flush");
    ring_write({NODE_CLOCK, 4'h2}, 32'h0A0A);
    repeat (20) @(posedge ring_clk);
    lane_hunt[1] = 1'b0;
    repeat (10) @(posedge core_clk);
    if (!port_gate_enable[0] || port_gate_enable[1] || !port_accept[0]) begin
      fail($sformatf("port 0 not active on a lane out of the hunt: gates %b accept %b", port_gate_enable, port_accept));
    end
    repeat (16) @(posedge ring_clk);
    ring_read_expect({NODE_CLOCK, 4'h3}, 32'h1FF, "GATE_STATUS with port 0 open");

    // Beats keep the port active after the lanes hunt again
    @(negedge core_clk);
    codeword_valid[0] = 1'b1;
    lane_hunt[1] = 1'b1;
    repeat (30) @(negedge core_clk);
    codeword_valid[0] = 1'b0;
    if (!port_gate_enable[0]) begin
      fail("port 0 closed while beats flow");
    end
    repeat (12) @(negedge core_clk);
    if (port_accept[0] || !port_gate_enable[0]) begin
      fail($sformatf("port 0 after the drain: accept %0d, gate %0d before its hold ends", port_accept[0], port_gate_enable[0]));
    end
    repeat (64) @(negedge core_clk);
    if (port_gate_enable[0]) begin
      fail("port 0 gate still open after its hold");
    end
    if (flush_edges[0] != 1 || flush_edges[1] != 0) begin
      fail($sformatf("flushes on open edges: %0d and %0d, want 1 and 0", flush_edges[0], flush_edges[1]));
    end

    // A flush also when the drain reaches zero with the port kept active
    lane_hunt[5] = 1'b0;
    repeat (10) @(negedge core_clk);
    codeword_valid[1] = 1'b1;
    @(negedge core_clk);
    codeword_valid[1] = 1'b0;
    repeat (20) @(negedge core_clk);
    if (flush_edges[1] != 1 || !port_gate_enable[1]) begin
      fail($sformatf("port 1: %0d flushes with the drain over, gate %0d", flush_edges[1], port_gate_enable[1]));
    end

    $display("port disable");
    ring_write({NODE_CLOCK, 4'h1}, 32'h1);
    repeat (100) @(posedge core_clk);
    if (port_enable != 2'b01 || port_gate_enable[1]) begin
      fail($sformatf("port 1 disable: enable %b gate %b", port_enable, port_gate_enable));
    end
    if (flush_edges[1] != 2 || run_clears[1] != 1 || run_clears[0] != 0) begin
      fail($sformatf("port 1: %0d flushes and %0d run clears after the disable, want 2 and 1", flush_edges[1], run_clears[1]));
    end
    if (accept_closed[0] != 0 || accept_closed[1] != 0) begin
      fail($sformatf("blocks accepted behind a closed gate: %0d and %0d", accept_closed[0], accept_closed[1]));
    end

    $display("core reset alone");
    core_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    if (port_enable != 2'b01 || lane_enable != 8'hFF) begin
      fail($sformatf("configuration after the core reset: ports %b lanes %h", port_enable, lane_enable));
    end

    if (errors != 0) begin
      $display("FAIL rxa_clock_control_tb: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS rxa_clock_control_tb");
    $finish;
  end

endmodule
