// Three-flop reset synchronizer, assertion and release alike
module apc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_ready,
  output logic rst
);

  logic [2:0] stage;

  // The raw reset is only data here, so no flop needs an asynchronous clear
  always_ff @(posedge clk) begin
    stage[0] <= ~rst_n;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
  end

  // Scan drives both outputs from the pin
  assign rst_ready = test_mode ? ~rst_n : stage[1];
  assign rst = test_mode ? ~rst_n : stage[2];

endmodule
