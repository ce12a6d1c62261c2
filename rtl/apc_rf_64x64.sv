// Register file, one read and one write port on one clock
module apc_rf_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // Each port's clock pin draws its Liberty energy on every edge, enabled or not, so each is clocked
  // only on cycles where that port is used. Between reads rdata_out holds the last read.
  logic read_clk;
  logic write_clk;

  apc_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (ren),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  apc_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (wen),
    .test_enable(test_enable),
    .gated_clk  (write_clk)
  );

  // Both gates open on the core clock, so a read of the word being written returns the old word
  fakeregfile_64x64 u_macro (
    .rclk     (read_clk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata),
    .wclk     (write_clk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in (wmask)
  );

endmodule
