// Single-port RAM, 64x256
module mre_ram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // Clock the macro only on an access, because its views charge clock energy on every edge
  logic macro_clk;

  mre_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (ce),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
