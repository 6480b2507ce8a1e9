// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam int LONGEST = LENGTH.max()[0];
  localparam int CYCLES = 2 * LONGEST + 8;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;
  logic [15:0] history [CYCLES];
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int failures = 0;

  mre dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .ing_valid (1'b0),
    .ing_ready (),
    .ing_last  (1'b0),
    .ing_data  ('0),
    .ing_desc  ('0),
    .eg_valid  (),
    .eg_hdr    (),
    .eg_desc   (),
    .eg_credit (1'b0),
    .eqm_drop  ('0),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     ('0),
    .htrans    ('0),
    .hwrite    (1'b0),
    .hsize     ('0),
    .hburst    ('0),
    .hprot     ('0),
    .hwdata    ('0),
    .hready    (1'b1),
    .hreadyout (),
    .hresp     (),
    .hrdata    (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Both clocks shift at 10 ns, in phase
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int k = 0; k < CHAINS; k++) begin
      first_known[k] = -1;
      mismatches[k] = 0;
    end
    $display("scan: shifting %0d cycles through %0d chains", CYCLES, CHAINS);

    // Sample each output and drive a new bit between rising edges
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (first_known[k] < 0 && !$isunknown(scan_out[k]))
          first_known[k] = t;
        if (t >= LENGTH[k] && LENGTH[k] > 0)
          if (scan_out[k] !== (history[t - LENGTH[k]][k] ^ INVERT[k]))
            mismatches[k]++;
      end
      history[t] = 16'($urandom);
      scan_in = history[t];
      if (t % 200 == 0)
        $display("scan: cycle %0d of %0d", t, CYCLES);
    end

    // Compare each chain with its traced length
    for (int k = 0; k < CHAINS; k++) begin
      if (LENGTH[k] == 0 || first_known[k] != LENGTH[k] || mismatches[k] != 0) begin
        failures++;
        $display("scan: chain %0d FAIL traced %0d flops, first known output at cycle %0d, %0d of %0d bits wrong",
                 k, LENGTH[k], first_known[k], mismatches[k], CYCLES - LENGTH[k]);
      end else begin
        $display("scan: chain %0d pass %0d flops, %0d bits out as shifted in", k, LENGTH[k],
                 CYCLES - LENGTH[k]);
      end
    end

    if (failures != 0)
      $fatal(1, "scan: FAIL %0d of %0d chains", failures, CHAINS);
    $display("scan: PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
