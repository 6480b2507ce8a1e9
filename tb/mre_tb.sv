// Spodumene-MRE top-level testbench
module mre_tb;

  localparam int EG_CREDITS    = 16;
  localparam int SLOTS         = 64;
  localparam int RST_MIN_CLK   = 32;
  localparam int RST_MIN_HCLK  = 6;
  localparam int HRST_MIN_HCLK = 8;
  localparam int READY_BOUND   = 8;
  localparam int HCLK_PS       = 4000;

  // hclk runs this many ps off HCLK_PS, drawn per run, so that its phase walks against clk
  localparam int HCLK_STEP_MIN = 3;
  localparam int HCLK_STEP_MAX = 8;

  // Delay of each hclk edge after a clk edge while hclk is locked to clk
  localparam real HCLK_LOCK_NS  = 0.2;

  // The block may still send or accept for this many cycles after rst_n falls, because the pin is synchronized
  localparam int RESET_ACT     = 8;

  // Ports
  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           ing_valid = 1'b0;
  logic           ing_ready;
  logic           ing_last = 1'b0;
  logic [511:0]   ing_data = '0;
  logic [63:0]    ing_desc = '0;
  logic           eg_valid;
  logic [1023:0]  eg_hdr;
  logic [63:0]    eg_desc;
  logic           eg_credit = 1'b0;
  logic [63:0]    eqm_drop = '0;
  logic           hclk = 1'b0;
  logic           hresetn = 1'b0;
  logic           hsel = 1'b0;
  logic [31:0]    haddr = '0;
  logic [1:0]     htrans = 2'b00;
  logic           hwrite = 1'b0;
  logic [2:0]     hsize = 3'b010;
  logic [2:0]     hburst = 3'b000;
  logic [3:0]     hprot = 4'b0011;
  logic [31:0]    hwdata = '0;
  logic           hready;
  logic           hreadyout;
  logic           hresp;
  logic [31:0]    hrdata;
  logic           scan_en = 1'b0;
  logic [15:0]    scan_in = '0;
  logic [15:0]    scan_out;

  // Input pins, applied 1 ps after the bench drives them
  logic           pin_rst_n = 1'b0;
  logic           pin_ing_valid = 1'b0;
  logic           pin_ing_last = 1'b0;
  logic [511:0]   pin_ing_data = '0;
  logic [63:0]    pin_ing_desc = '0;
  logic           pin_eg_credit = 1'b0;
  logic [63:0]    pin_eqm_drop = '0;
  logic           pin_hresetn = 1'b0;
  logic           pin_hsel = 1'b0;
  logic [31:0]    pin_haddr = '0;
  logic [1:0]     pin_htrans = 2'b00;
  logic           pin_hwrite = 1'b0;
  logic [2:0]     pin_hsize = 3'b010;
  logic [2:0]     pin_hburst = 3'b000;
  logic [3:0]     pin_hprot = 4'b0011;
  logic [31:0]    pin_hwdata = '0;
  logic           pin_scan_en = 1'b0;
  logic [15:0]    pin_scan_in = '0;

  // Copy the driven values to the pins from module scope, because Verilator does not re-evaluate
  // netlist logic after a write made inside a class task. The delay makes this a timed process.
  always @(rst_n or ing_valid or ing_last or ing_data or ing_desc or eg_credit or eqm_drop or hresetn or
           hsel or haddr or htrans or hwrite or hsize or hburst or hprot or hwdata or scan_en or scan_in) begin
    #(0.001);
    pin_rst_n = rst_n;
    pin_ing_valid = ing_valid;
    pin_ing_last = ing_last;
    pin_ing_data = ing_data;
    pin_ing_desc = ing_desc;
    pin_eg_credit = eg_credit;
    pin_eqm_drop = eqm_drop;
    pin_hresetn = hresetn;
    pin_hsel = hsel;
    pin_haddr = haddr;
    pin_htrans = htrans;
    pin_hwrite = hwrite;
    pin_hsize = hsize;
    pin_hburst = hburst;
    pin_hprot = hprot;
    pin_hwdata = hwdata;
    pin_scan_en = scan_en;
    pin_scan_in = scan_in;
  end

  // Single-slave bus: the slave's own hreadyout closes each transfer
  assign hready = hreadyout;

  mre dut (
    .clk        (clk),
    .rst_n      (pin_rst_n),
    .ing_valid  (pin_ing_valid),
    .ing_ready  (ing_ready),
    .ing_last   (pin_ing_last),
    .ing_data   (pin_ing_data),
    .ing_desc   (pin_ing_desc),
    .eg_valid   (eg_valid),
    .eg_hdr     (eg_hdr),
    .eg_desc    (eg_desc),
    .eg_credit  (pin_eg_credit),
    .eqm_drop   (pin_eqm_drop),
    .hclk       (hclk),
    .hresetn    (pin_hresetn),
    .hsel       (pin_hsel),
    .haddr      (pin_haddr),
    .htrans     (pin_htrans),
    .hwrite     (pin_hwrite),
    .hsize      (pin_hsize),
    .hburst     (pin_hburst),
    .hprot      (pin_hprot),
    .hwdata     (pin_hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (pin_scan_en),
    .scan_in    (pin_scan_in),
    .scan_out   (scan_out)
  );

  `include "mre_tb_state.svh"

  // Run settings
  string    test_name;
  int       seed;
  real      period_ns;
  real      clk_high_ns;
  real      clk_low_ns;
  real      hclk_ns;
  real      hclk_high_ns;
  real      hclk_low_ns;
  longint   cyc = 0;
  longint   hcyc = 0;
  bit       hclk_locked = 1'b0;
  int       errors = 0;
  logic [63:0] rng = 64'h9E37_79B9_7F4A_7C15;

  always @(posedge clk) cyc <= cyc + 1;
  always @(posedge hclk) hcyc <= hcyc + 1;

  // Times of the last clk rising edges, so that an hclk event can be placed among the clk cycles
  longint   clk_rises = 0;
  realtime  rise_time [16];

  always @(posedge clk) begin
    rise_time[int'(clk_rises % 16)] = $realtime;
    clk_rises++;
  end

  // Time of the last hclk rising edge
  realtime  hclk_rise_time = 0;

  always @(posedge hclk) hclk_rise_time = $realtime;

  // Phase of each free-running hclk rising edge after the last clk rising edge, in ps
  int       clk_ps;
  bit       phase_seen [4096];
  int       phase_edges = 0;

  always @(posedge hclk) begin
    if (!hclk_locked && clk_rises > 0) begin
      phase_seen[int'($rtoi(($realtime - rise_time[int'((clk_rises - 1) % 16)]) * 1000.0 + 0.5)) % clk_ps] = 1'b1;
      phase_edges++;
    end
  end

  function automatic logic [31:0] rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32] ^ rng[31:0];
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic string choose(input bit condition, input string yes, input string no);
    return condition ? yes : no;
  endfunction

  function automatic void note(input string text);
    $display("[%0d] %s", cyc, text);
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL [%0d] %s: %s", cyc, test_name, text);
    if (errors >= 12) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // The bench's procedures are static methods of one class, so that the simulator builds each once
  // instead of copying it into every caller, which took minutes. Task locals are marked public, because
  // the simulator's lifetime optimization drops a local's update made just before a call to another
  // task of a class within a loop.
  class bench;
  `include "mre_tb_edit.svh"
  `include "mre_tb_shadow.svh"
  `include "mre_tb_score.svh"
  `include "mre_tb_build.svh"
  `include "mre_tb_ahb.svh"
  `include "mre_tb_env.svh"
  `include "mre_tb_tests.svh"
  endclass

  `include "mre_tb_agents.svh"

  // Accept cycle of the last clk edge at or before time `t`: a beat 0 accepted in a later cycle came after `t`
  function automatic longint cycle_at(input realtime t);
    for (longint n = clk_rises; n > 0 && n > clk_rises - 16; n--) begin
      if (rise_time[int'((n - 1) % 16)] <= t)
        return n - 1;
    end
    fail("bench asked for a clk cycle too far back");
    return 0;
  endfunction

  // True when a single transfer's data phase is under way and ends with OKAY at the next hclk rising edge, before
  // a beat 0 sent to the driver now can be accepted, which is at the second clk rising edge from now; hclk must
  // be free-running
  function automatic bit okay_before_accept();
    realtime accept_time;
    accept_time = rise_time[int'((clk_rises - 1) % 16)] + 2 * period_ns;
    return ahb_in_data && hreadyout && !hresp && !hclk_locked && hclk_rise_time + hclk_ns < accept_time;
  endfunction

  // Largest arc of the clk period that no hclk edge fell in
  function automatic int phase_gap();
    int first;
    int last;
    int gap;
    first = -1;
    last = -1;
    gap = 0;
    for (int k = 0; k < clk_ps; k++) begin
      if (phase_seen[k]) begin
        if (first < 0)
          first = k;
        else if (k - last > gap)
          gap = k - last;
        last = k;
      end
    end
    if (first < 0)
      return clk_ps;
    if (first + clk_ps - last > gap)
      gap = first + clk_ps - last;
    return gap;
  endfunction

  // Watchdog on simulated time; the longest run takes about 30 us
  initial begin
    #(200_000.0);
    fail("watchdog: run not finished after 200 us");
    $finish;
  end

  // AHB slave idle while hresetn is low
  int hreset_edges = 0;
  always @(posedge hclk) begin
    if (!hresetn) begin
      if (mon_enable && hreset_edges > 0 && (!hreadyout || hresp))
        fail("AHB slave not idle with OKAY while hresetn is low");
      hreset_edges++;
    end else begin
      hreset_edges = 0;
    end
  end

  initial begin
    // Settings
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    rng = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(seed * 7919)};
    foreach (test_name[k])
      rng = {rng[58:0], rng[63:59]} ^ 64'(test_name[k]);
    void'(rand32());
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    clk_ps = int'($rtoi(period_ns * 1000.0 + 0.5));

    // Draw the hclk period from the run's seed and test without taking values from the run's own stream.
    // A fixed offset of hclk against clk gives the same cycles whatever its value, so the period is moved
    // instead, and the phase walks through the whole clk period within the shortest run.
    begin
      logic [63:0] draw;
      int hclk_ps;
      draw = rng ^ 64'hC2B2_AE3D_27D4_EB4F;
      draw = draw ^ (draw >> 29);
      hclk_ps = HCLK_PS + (draw[0] ? 1 : -1) * (HCLK_STEP_MIN + int'(draw[15:8] % (HCLK_STEP_MAX - HCLK_STEP_MIN + 1)));
      if ($value$plusargs("hclk_ps=%d", hclk_ps))
        $display("[0] hclk period set to %0d ps by plusarg", hclk_ps);
      hclk_ns = hclk_ps / 1000.0;
      hclk_high_ns = (hclk_ps / 2) / 1000.0;
      hclk_low_ns = hclk_ns - hclk_high_ns;
    end

    // Initial state
    foreach (phase_seen[k])
      phase_seen[k] = 1'b0;
    bench::sb_init();
    bench::env_init();
    $display("[0] test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, period_ns, hclk_ns);

    // Clocks, with a random phase between them
    fork
      forever begin
        #(clk_low_ns);
        clk = 1'b1;
        #(clk_high_ns);
        clk = 1'b0;
      end
      begin
        #(0.1 + real'(rand32() % 3800) / 1000.0);
        forever begin
          if (hclk_locked) begin
            // Follow clk at five periods, each edge a fixed time after a clk edge, so that the crossing's
            // latency repeats from one transfer to the next
            @(posedge clk);
            #(HCLK_LOCK_NS);
            hclk = 1'b1;
            repeat (2) @(posedge clk);
            @(negedge clk);
            #(HCLK_LOCK_NS);
            hclk = 1'b0;
            repeat (2) @(posedge clk);
          end else begin
            hclk = 1'b1;
            #(hclk_high_ns);
            hclk = 1'b0;
            #(hclk_low_ns);
          end
        end
      end
    join_none

    case (test_name)
      "workload":     bench::test_workload();
      "latency":      bench::test_latency();
      "mixed":        bench::test_mixed();
      "control":      bench::test_control();
      "reset_core":   bench::test_reset_core();
      "reset_fabric": bench::test_reset_fabric();
      "reset_both":   bench::test_reset_both();
      "slots":        bench::test_slots();
      "ordering":     bench::test_ordering();
      "drain":        bench::test_drain();
      "framing":      bench::test_framing();
      "edits":        bench::test_edits();
      "source_port":  bench::test_source_port();
      "keep_ttl":     bench::test_keep_ttl();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // The free-running hclk edges must have met every part of the clk period
    begin
      int gap;
      gap = phase_gap();
      note($sformatf("hclk %0.3f ns against clk %0.3f ns: %0d free-running edges walked over %0d of %0d ps, largest gap %0d ps",
                     hclk_ns, period_ns, phase_edges, clk_ps - gap, clk_ps, gap));
      if (gap * 50 > clk_ps)
        fail($sformatf("hclk phase against clk left a gap of %0d ps, over 2%% of the clk period", gap));
    end

    if (order_misses > 0)
      note($sformatf("%0d more copies out of order in groups already reported", order_misses));

    if (errors == 0) begin
      note($sformatf("%s done: %0d packets, %0d copies, %0d AHB transfers", test_name, accept_seq, copies_seen,
                     ahb_transfers));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
