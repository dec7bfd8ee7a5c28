// Four-state reset run of the top

module ludhiana_rxa_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Clocks and minimum reset lengths
  localparam real CORE_PERIOD = 0.709;
  localparam real RX_PERIOD = 1.107;
  localparam real RING_PERIOD = 5.0;
  localparam int RESET_CYCLES = 16;
  localparam real RUN_END = 2000.0;

  logic        core_clk = 0;
  logic        ring_clk = 0;
  logic [7:0]  rx_clk = '0;
  logic        core_rst_n = 0;
  logic        ring_rst_n = 0;
  logic [7:0]  rx_rst_n = '0;
  logic [63:0] rx_data[8];

  logic        cw_valid[2], cw_start[2], cw_marker[2], mac_valid[2];
  logic [1:0]  cw_phase[2];
  logic [3:0]  mac_prim[2];
  logic        ring_out_valid, ring_out_write;

  ludhiana_rxa dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .scan_en(1'b0), .scan_in('0), .scan_out(),
    .rx_clk0(rx_clk[0]), .rx_rst_n0(rx_rst_n[0]), .rx_data0(rx_data[0]),
    .rx_clk1(rx_clk[1]), .rx_rst_n1(rx_rst_n[1]), .rx_data1(rx_data[1]),
    .rx_clk2(rx_clk[2]), .rx_rst_n2(rx_rst_n[2]), .rx_data2(rx_data[2]),
    .rx_clk3(rx_clk[3]), .rx_rst_n3(rx_rst_n[3]), .rx_data3(rx_data[3]),
    .rx_clk4(rx_clk[4]), .rx_rst_n4(rx_rst_n[4]), .rx_data4(rx_data[4]),
    .rx_clk5(rx_clk[5]), .rx_rst_n5(rx_rst_n[5]), .rx_data5(rx_data[5]),
    .rx_clk6(rx_clk[6]), .rx_rst_n6(rx_rst_n[6]), .rx_data6(rx_data[6]),
    .rx_clk7(rx_clk[7]), .rx_rst_n7(rx_rst_n[7]), .rx_data7(rx_data[7]),
    .cw0_data(), .cw0_valid(cw_valid[0]), .cw0_start(cw_start[0]), .cw0_phase(cw_phase[0]),
    .cw0_marker(cw_marker[0]), .cb0_data('0), .cb0_valid(1'b0), .cb0_marker(1'b0),
    .mac0_data(), .mac0_valid(mac_valid[0]), .mac0_prim(mac_prim[0]),
    .cw1_data(), .cw1_valid(cw_valid[1]), .cw1_start(cw_start[1]), .cw1_phase(cw_phase[1]),
    .cw1_marker(cw_marker[1]), .cb1_data('0), .cb1_valid(1'b0), .cb1_marker(1'b0),
    .mac1_data(), .mac1_valid(mac_valid[1]), .mac1_prim(mac_prim[1]),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0), .ring_in_write(1'b0), .ring_in_addr('0), .ring_in_data('0),
    .ring_out_valid(ring_out_valid), .ring_out_write(ring_out_write), .ring_out_addr(), .ring_out_data()
  );

  // Run every clock from the start
  // The receive clocks start a little apart, as their SerDes do.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  for (genvar lane = 0; lane < 8; lane++) begin : g_rx
    initial begin
      #(0.13 * lane);
      forever #(RX_PERIOD / 2) rx_clk[lane] = ~rx_clk[lane];
    end
    always @(posedge rx_clk[lane]) begin
      rx_data[lane] <= {$urandom, $urandom};
    end
    initial rx_data[lane] = '0;
  end

  // Release each reset after its minimum length
  initial begin
    #(RESET_CYCLES * CORE_PERIOD) core_rst_n = 1;
  end
  for (genvar lane = 0; lane < 8; lane++) begin : g_rx_reset
    initial begin
      #(0.13 * lane + RESET_CYCLES * RX_PERIOD) rx_rst_n[lane] = 1;
    end
  end
  initial begin
    #(RESET_CYCLES * RING_PERIOD) ring_rst_n = 1;
  end

  // Control outputs, a bit each
  localparam int CORE_BITS = 20;
  localparam int RING_BITS = 2;
  logic [CORE_BITS-1:0] core_controls;
  logic [RING_BITS-1:0] ring_controls;
  string names[CORE_BITS + RING_BITS];
  int samples[CORE_BITS + RING_BITS];
  int unknown[CORE_BITS + RING_BITS];
  realtime first_unknown[CORE_BITS + RING_BITS];

  assign core_controls = {mac_prim[1], mac_valid[1], mac_prim[0], mac_valid[0],
                          cw_marker[1], cw_phase[1], cw_start[1], cw_valid[1],
                          cw_marker[0], cw_phase[0], cw_start[0], cw_valid[0]};
  assign ring_controls = {ring_out_write, ring_out_valid};

  initial begin
    int index;
    index = 0;
    for (int port = 0; port < 2; port++) begin
      names[index++] = $sformatf("cw%0d_valid", port);
      names[index++] = $sformatf("cw%0d_start", port);
      names[index++] = $sformatf("cw%0d_phase[0]", port);
      names[index++] = $sformatf("cw%0d_phase[1]", port);
      names[index++] = $sformatf("cw%0d_marker", port);
    end
    for (int port = 0; port < 2; port++) begin
      names[index++] = $sformatf("mac%0d_valid", port);
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        names[index++] = $sformatf("mac%0d_prim[%0d]", port, bit_index);
      end
    end
    names[index++] = "ring_out_valid";
    names[index++] = "ring_out_write";
  end

  // Sample each output on its own clock once its reset has ended
  function automatic void sample(int index, logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      for (int index = 0; index < CORE_BITS; index++) begin
        sample(index, core_controls[index]);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n) begin
      for (int index = 0; index < RING_BITS; index++) begin
        sample(CORE_BITS + index, ring_controls[index]);
      end
    end
  end

  // Report each output
  initial begin
    int failed;
    $display("reset: core, rx and ring resets held for %0d cycles of their clocks, run to %0.0f ns",
             RESET_CYCLES, RUN_END);
    #(RUN_END);
    failed = 0;
    for (int index = 0; index < CORE_BITS + RING_BITS; index++) begin
      if (samples[index] > 0 && unknown[index] == 0) begin
        $display("PASS %s: known in %0d samples after reset", names[index], samples[index]);
      end else begin
        failed++;
        $display("FAIL %s: unknown in %0d of %0d samples, first at %0.3f ns",
                 names[index], unknown[index], samples[index], first_unknown[index]);
      end
    end
    $display("%0d passed, %0d failed", CORE_BITS + RING_BITS - failed, failed);
    if (failed > 0) begin
      $error("reset: %0d control outputs unknown after reset", failed);
    end
    $finish;
  end

endmodule
