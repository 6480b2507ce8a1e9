// Control outputs known after reset

`timescale 1ps / 1ps

module xcheck_tb;

  localparam int CLK_PS = 889;
  localparam int HCLK_PS = 4000;
  localparam int RST_CLK_CYCLES = 32;
  localparam int RST_HCLK_CYCLES = 6;
  localparam int HRESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic core_checked = 1'b0;
  logic fabric_checked = 1'b0;
  int clk_cycles = 0;
  int hclk_cycles = 0;

  logic ing_ready;
  logic eg_valid;
  logic hreadyout;
  logic hresp;
  logic [15:0] scan_out;

  int unknown [string];
  int samples [string];
  longint first_unknown [string];

  mre dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ing_valid (1'b0),
    .ing_ready (ing_ready),
    .ing_last  (1'b0),
    .ing_data  ('0),
    .ing_desc  ('0),
    .eg_valid  (eg_valid),
    .eg_hdr    (),
    .eg_desc   (),
    .eg_credit (1'b0),
    .eqm_drop  ('0),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (1'b0),
    .haddr     ('0),
    .htrans    ('0),
    .hwrite    (1'b0),
    .hsize     ('0),
    .hburst    ('0),
    .hprot     ('0),
    .hwdata    ('0),
    .hready    (1'b1),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  always #(CLK_PS / 2) clk = ~clk;
  always #(HCLK_PS / 2) hclk = ~hclk;

  always @(posedge clk) clk_cycles++;
  always @(posedge hclk) hclk_cycles++;

  task automatic sample(string name, logic [15:0] value, logic enabled);
    if (!enabled)
      return;
    samples[name]++;
    if ($isunknown(value)) begin
      if (!unknown.exists(name) || unknown[name] == 0)
        first_unknown[name] = $time;
      unknown[name]++;
    end
  endtask

  // Sample every control output just after each edge of either clock
  always @(posedge clk or posedge hclk) begin
    #1;
    sample("ing_ready", 16'(ing_ready), core_checked);
    sample("eg_valid", 16'(eg_valid), core_checked);
    sample("scan_out", scan_out, core_checked);
    sample("hreadyout", 16'(hreadyout), fabric_checked);
    sample("hresp", 16'(hresp), fabric_checked);
  end

  initial begin
    static string names [5] = '{"ing_ready", "eg_valid", "scan_out", "hreadyout", "hresp"};
    static int failures = 0;
    foreach (names[i]) begin
      unknown[names[i]] = 0;
      samples[names[i]] = 0;
    end
    $display("xcheck: both resets asserted");

    fork
      // Hold the core reset for 32 clk and 6 hclk cycles, then release it between edges.
      // Checks start at the last edge in reset, by which the minimum length has cleared the core.
      begin
        wait (clk_cycles >= RST_CLK_CYCLES && hclk_cycles >= RST_HCLK_CYCLES);
        core_checked = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        $display("xcheck: rst_n released at %0t ps after %0d clk cycles", $time, clk_cycles);
      end

      // Release the fabric reset after the eighth hclk edge, as a synchronous reset
      begin
        repeat (HRESET_CYCLES) @(posedge hclk);
        fabric_checked = 1'b1;
        #(HCLK_PS / 4);
        hresetn = 1'b1;
        $display("xcheck: hresetn released at %0t ps after %0d hclk cycles", $time, hclk_cycles);
      end
    join

    // Run with idle inputs
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle % 100 == 0)
        $display("xcheck: %0d of %0d idle clk cycles", cycle, RUN_CYCLES);
    end
    #(HCLK_PS);

    foreach (names[i]) begin
      if (samples[names[i]] == 0 || unknown[names[i]] != 0) begin
        failures++;
        $display("xcheck: %s FAIL unknown in %0d of %0d samples, first at %0t ps", names[i],
                 unknown[names[i]], samples[names[i]], first_unknown[names[i]]);
      end else begin
        $display("xcheck: %s pass known in %0d samples", names[i], samples[names[i]]);
      end
    end

    if (failures != 0)
      $fatal(1, "xcheck: FAIL %0d control outputs unknown after reset", failures);
    $display("xcheck: PASS");
    $finish;
  end

endmodule
