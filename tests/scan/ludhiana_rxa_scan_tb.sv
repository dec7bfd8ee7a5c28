// Top-level scan shift

module ludhiana_rxa_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic        scan_clk = 0;
  logic [55:0] scan_in;
  logic [55:0] scan_out;

  always #5 scan_clk = ~scan_clk;

  // Shift with every clock on the scan clock and scan_en at 1
  // scan_en also opens every regional clock gate through its test enable.
  ludhiana_rxa dut (
    .core_clk(scan_clk), .ring_clk(scan_clk),
    .rx_clk0(scan_clk), .rx_clk1(scan_clk), .rx_clk2(scan_clk), .rx_clk3(scan_clk),
    .rx_clk4(scan_clk), .rx_clk5(scan_clk), .rx_clk6(scan_clk), .rx_clk7(scan_clk),
    .core_rst_n(1'b1), .ring_rst_n(1'b1),
    .rx_rst_n0(1'b1), .rx_rst_n1(1'b1), .rx_rst_n2(1'b1), .rx_rst_n3(1'b1),
    .rx_rst_n4(1'b1), .rx_rst_n5(1'b1), .rx_rst_n6(1'b1), .rx_rst_n7(1'b1),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .rx_data0('0), .rx_data1('0), .rx_data2('0), .rx_data3('0),
    .rx_data4('0), .rx_data5('0), .rx_data6('0), .rx_data7('0),
    .cb0_data('0), .cb0_valid(1'b0), .cb0_marker(1'b0),
    .cb1_data('0), .cb1_valid(1'b0), .cb1_marker(1'b0),
    .ring_in_valid(1'b0), .ring_in_write(1'b0), .ring_in_addr('0), .ring_in_data('0)
  );

  scan_chain_check #(.CHAINS(56)) u_check (
    .scan_clk(scan_clk), .scan_in(scan_in), .scan_out(scan_out)
  );

endmodule
