// Two-port register file, 64x64
module mre_regfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        scan_en,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wmask,
  input  logic [63:0] wdata
);

  // Gate each port clock with its enable
  logic read_clk;
  logic write_clk;

  mre_clock_gate u_read_gate (
    .clk     (rclk),
    .en      (re),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  mre_clock_gate u_write_gate (
    .clk     (wclk),
    .en      (we),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wmask_in  (wmask),
    .wdata_in  (wdata)
  );

endmodule
