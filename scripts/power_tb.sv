`timescale 1ns/1ps
// Activity of apc under the workload test, dumped as SAIF around the testbench
module apc_power_tb;
  apc_tb bench ();

  string file = "activity.saif";
  string window = "measured";
  realtime start;

  // The workload fills the directory with cold lookups first, then runs the sustained phase, whose
  // figures count from its 400th to its 3600th cycle. The measured window takes the same cycles.
  initial begin
    void'($value$plusargs("saif=%s", file));
    void'($value$plusargs("window=%s", window));
    $dumpfile(file);
    if (window == "run") begin
      $dumpvars(0, bench.dut);
      $display("power_window: whole run from 0 ps");
    end else begin
      wait (bench.workload_cold_percent == 100);
      wait (bench.workload_cold_percent == 30);
      repeat (400) @(negedge bench.clk);
      start = $realtime;
      $dumpvars(0, bench.dut);
      repeat (3200) @(negedge bench.clk);
      $display("power_window: %0d ps to %0d ps", longint'(start * 1000), longint'($realtime * 1000));
      $finish;
    end
  end
endmodule
