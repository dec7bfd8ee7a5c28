// Hunt share probe

`timescale 1ns/1ps

module hunt_share_probe;

  localparam int LANES = 8;

  // Lane clocks and lock machine state, through the bench's hierarchy
  wire [LANES-1:0] lane_clk = {
    ludhiana_rxa_tb.dut.u_lane7.core_clk, ludhiana_rxa_tb.dut.u_lane6.core_clk,
    ludhiana_rxa_tb.dut.u_lane5.core_clk, ludhiana_rxa_tb.dut.u_lane4.core_clk,
    ludhiana_rxa_tb.dut.u_lane3.core_clk, ludhiana_rxa_tb.dut.u_lane2.core_clk,
    ludhiana_rxa_tb.dut.u_lane1.core_clk, ludhiana_rxa_tb.dut.u_lane0.core_clk};
  wire [LANES-1:0] lock_reset_n = {
    ludhiana_rxa_tb.dut.u_lane7.u_lock_machine.reset_n, ludhiana_rxa_tb.dut.u_lane6.u_lock_machine.reset_n,
    ludhiana_rxa_tb.dut.u_lane5.u_lock_machine.reset_n, ludhiana_rxa_tb.dut.u_lane4.u_lock_machine.reset_n,
    ludhiana_rxa_tb.dut.u_lane3.u_lock_machine.reset_n, ludhiana_rxa_tb.dut.u_lane2.u_lock_machine.reset_n,
    ludhiana_rxa_tb.dut.u_lane1.u_lock_machine.reset_n, ludhiana_rxa_tb.dut.u_lane0.u_lock_machine.reset_n};
  wire [LANES-1:0] hunt = {
    ludhiana_rxa_tb.dut.u_lane7.u_lock_machine.lane_hunt, ludhiana_rxa_tb.dut.u_lane6.u_lock_machine.lane_hunt,
    ludhiana_rxa_tb.dut.u_lane5.u_lock_machine.lane_hunt, ludhiana_rxa_tb.dut.u_lane4.u_lock_machine.lane_hunt,
    ludhiana_rxa_tb.dut.u_lane3.u_lock_machine.lane_hunt, ludhiana_rxa_tb.dut.u_lane2.u_lock_machine.lane_hunt,
    ludhiana_rxa_tb.dut.u_lane1.u_lock_machine.lane_hunt, ludhiana_rxa_tb.dut.u_lane0.u_lock_machine.lane_hunt};
  wire [LANES-1:0] confirm = {
    ludhiana_rxa_tb.dut.u_lane7.u_lock_machine.lane_confirm, ludhiana_rxa_tb.dut.u_lane6.u_lock_machine.lane_confirm,
    ludhiana_rxa_tb.dut.u_lane5.u_lock_machine.lane_confirm, ludhiana_rxa_tb.dut.u_lane4.u_lock_machine.lane_confirm,
    ludhiana_rxa_tb.dut.u_lane3.u_lock_machine.lane_confirm, ludhiana_rxa_tb.dut.u_lane2.u_lock_machine.lane_confirm,
    ludhiana_rxa_tb.dut.u_lane1.u_lock_machine.lane_confirm, ludhiana_rxa_tb.dut.u_lane0.u_lock_machine.lane_confirm};
  wire [LANES-1:0] lock = {
    ludhiana_rxa_tb.dut.u_lane7.u_lock_machine.lane_lock, ludhiana_rxa_tb.dut.u_lane6.u_lock_machine.lane_lock,
    ludhiana_rxa_tb.dut.u_lane5.u_lock_machine.lane_lock, ludhiana_rxa_tb.dut.u_lane4.u_lock_machine.lane_lock,
    ludhiana_rxa_tb.dut.u_lane3.u_lock_machine.lane_lock, ludhiana_rxa_tb.dut.u_lane2.u_lock_machine.lane_lock,
    ludhiana_rxa_tb.dut.u_lane1.u_lock_machine.lane_lock, ludhiana_rxa_tb.dut.u_lane0.u_lock_machine.lane_lock};

  // Counts over the whole run and after the first reset release
  longint run_cycles[LANES];
  longint run_outside[LANES];
  longint run_unknown[LANES];
  longint cycles[LANES];
  longint outside[LANES];
  longint in_reset[LANES];
  longint disagree[LANES];
  bit released[LANES];
  realtime release_ns[LANES];

  // Sample each lane clock's rising edge; the state is that of the cycle just ended
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    always @(posedge lane_clk[k]) begin
      run_cycles[k]++;
      if ($isunknown(hunt[k])) run_unknown[k]++;
      else if (hunt[k] == 1'b0) run_outside[k]++;

      if (!released[k] && lock_reset_n[k] === 1'b1) begin
        released[k] = 1'b1;
        release_ns[k] = $realtime;
        $display("[%10.3f ns] hunt share: lane %0d lock machine out of reset", $realtime, k);
      end

      if (released[k]) begin
        cycles[k]++;
        if (lock_reset_n[k] !== 1'b1) in_reset[k]++;
        if (hunt[k] === 1'b0) outside[k]++;
        if ((hunt[k] === 1'b0) !== (confirm[k] === 1'b1 || lock[k] === 1'b1)) disagree[k]++;
      end
    end
  end

  // Report at the end of the run
  final begin
    longint total_cycles;
    longint total_outside;
    longint total_run;
    longint total_run_outside;
    total_cycles = 0;
    total_outside = 0;
    total_run = 0;
    total_run_outside = 0;
    $display("HUNT end of run at %0.3f ns", $realtime);
    $display("HUNT lane  release_ns  cycles  outside  share    in_reset  disagree  run_cycles  run_outside  run_unknown  run_share");
    for (int k = 0; k < LANES; k++) begin
      $display("HUNT %4d  %10.3f  %6d  %7d  %.5f  %8d  %8d  %10d  %11d  %11d  %.5f", k, release_ns[k], cycles[k],
               outside[k], real'(outside[k]) / real'(cycles[k]), in_reset[k], disagree[k], run_cycles[k],
               run_outside[k], run_unknown[k], real'(run_outside[k]) / real'(run_cycles[k]));
      total_cycles += cycles[k];
      total_outside += outside[k];
      total_run += run_cycles[k];
      total_run_outside += run_outside[k];
    end
    $display("HUNT  all  %10s  %6d  %7d  %.5f  %8s  %8s  %10d  %11d  %11s  %.5f", "", total_cycles, total_outside,
             real'(total_outside) / real'(total_cycles), "", "", total_run, total_run_outside, "",
             real'(total_run_outside) / real'(total_run));
  end

endmodule

bind ludhiana_rxa_tb hunt_share_probe u_hunt_share ();
