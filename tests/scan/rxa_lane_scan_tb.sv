// Lane partition scan shift

module rxa_lane_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic       scan_clk = 0;
  logic [5:0] scan_in;
  logic [5:0] scan_out;

  always #5 scan_clk = ~scan_clk;

  // Shift with every clock on the scan clock and scan_en at 1
  rxa_lane dut (
    .core_clk(scan_clk), .rx_clk(scan_clk), .ring_clk(scan_clk),
    .core_rst_n(1'b1), .rx_rst_n(1'b1), .ring_rst_n(1'b1),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .lane_id(3'd0), .rx_data('0),
    .ring_in_valid(1'b0), .ring_in_write(1'b0), .ring_in_addr('0), .ring_in_data('0),
    .lane_data(), .lane_valid(), .lane_start(), .lane_phase(), .lane_marker(),
    .lane_number(), .lane_lock(), .lane_hunt(),
    .ring_out_valid(), .ring_out_write(), .ring_out_addr(), .ring_out_data()
  );

  scan_chain_check #(.CHAINS(6)) u_check (
    .scan_clk(scan_clk), .scan_in(scan_in), .scan_out(scan_out)
  );

endmodule
