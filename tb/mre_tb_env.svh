// Waits, resets and start-up

  // Wait until every accepted packet has all its copies and the block is idle
  static task wait_quiet(input int limit, input string what);
    int idle /* verilator public */;
    longint start /* verilator public */;
    start = cyc;
    idle = 0;
    while (idle < 64) begin
      @(posedge clk);
      if (drv_q.size() == 0 && drv_state == D_IDLE && !expect_beat1 && (credit_hold || credit_due.size() == 0) &&
          (cyc - last_copy_cycle) > 2 && sb_all_complete())
        idle++;
      else
        idle = 0;
      if (cyc - start > limit) begin
        fail($sformatf("%s: not quiet after %0d cycles: %0d packets pending, %0d waiting to be sent",
                       what, limit, pending.size(), drv_q.size()));
        foreach (pending[k]) begin
          if (k < 4)
            $display("  packet %0d group %0d: %0d copies received of %s", pending[k], p_desc[pending[k]][11:0],
                     h_n[p_pool[pending[k]]], list_text(p_pool[pending[k]], 0));
        end
        break;
      end
    end
    sb_finalize_all();
  endtask

  // Port-state instances; the first forwards every port
  static task setup_instances(input int count, input int off_share);
    for (int k = 0; k < count; k++) begin
      int i /* verilator public */;
      do begin
        i = rand_range(0, 63);
      end while (inst_used[i]);
      inst_used[i] = 1'b1;
      inst_ids.push_back(i);
      write_pstate(i, (k == 0) ? '1 : random_state(off_share));
    end
  endtask

  // VLAN map entries, on random instances, with random unused bits
  static task setup_vlans(input int count, input bit first_instance_only);
    for (int k = 0; k < count; k++) begin
      int v /* verilator public */;
      int i /* verilator public */;
      do begin
        v = (k == 0 && rand_range(0, 1) == 0) ? 4095 : rand_range(0, 4095);
      end while (vlan_used[v]);
      vlan_used[v] = 1'b1;
      vlan_ids.push_back(v);
      i = first_instance_only ? inst_ids[0] : inst_ids[rand_range(0, inst_ids.size() - 1)];
      write_vlan(v, {2'(rand32()), 6'(i)});
    end
  endtask

  static task setup_profiles(input int count);
    for (int k = 0; k < count; k++) begin
      int p /* verilator public */;
      do begin
        p = (k == 0 && !prof_used[255]) ? 255 : rand_range(0, 255);
      end while (prof_used[p]);
      prof_used[p] = 1'b1;
      prof_ids.push_back(p);
      write_prof(p, random_profile());
    end
  endtask

  // Build a list of `copies` copies on distinct ports, apart from the nodes that same_port_share puts on one
  // port in two VLANs; pairs_only keeps copy 1 present where it can
  static task build_group(input int g, input int copies, input bit routed, input bit pairs_only,
                          input logic [63:0] allowed, input int head);
    int sizes [$];
    int nodes [$];
    int left /* verilator public */;
    logic [63:0] taken /* verilator public */;
    logic [63:0] node /* verilator public */;
    int next /* verilator public */;
    left = copies;
    while (left > 0) begin
      if (left == 1 || (!pairs_only && rand_range(0, 3) == 0)) begin
        sizes.push_back(1);
        left -= 1;
      end else begin
        sizes.push_back(2);
        left -= 2;
      end
    end
    foreach (sizes[k])
      nodes.push_back((k == 0 && head >= 0) ? head : alloc_node());
    taken = '0;
    next = 0;
    for (int k = sizes.size() - 1; k >= 0; k--) begin
      logic [5:0] port0 /* verilator public */;
      logic [5:0] port1 /* verilator public */;
      port0 = pick_port(taken, allowed);
      taken[port0] = 1'b1;
      node = {rand32(), rand32()};
      node[25:0] = random_copy(port0);
      if (sizes[k] == 2) begin
        port1 = pick_port(taken, allowed);
        if (same_port_share > 0 && rand_range(0, 99) < same_port_share)
          port1 = port0;
        taken[port1] = 1'b1;
        node[52:27] = random_copy(port1);
        while (port1 == port0 && node[44:33] == node[17:6])
          node[52:27] = random_copy(port1);
        node[26] = 1'b1;
      end else begin
        node[26] = 1'b0;
      end
      node[63:53] = 11'(next);
      write_node(nodes[k], node, 1'b0);
      next = nodes[k];
    end
    grp_ports[g] = taken;
    group_used[g] = 1'b1;
    if (copies == 0)
      write_group(g, {3'(rand32()), routed, 1'b0, 11'(rand32())}, 1'b0);
    else
      write_group(g, {3'(rand32()), routed, 1'b1, 11'(next)}, 1'b0);
  endtask

  static task wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  static task wait_hclk(input int count);
    repeat (count) @(posedge hclk);
  endtask

  static task set_eqm(input logic [63:0] value);
    @(negedge clk);
    eqm_drop <= value;
    eqm_now = value;
  endtask

  static task wait_accepted(input int target, input int limit, input string what);
    longint start /* verilator public */;
    start = cyc;
    while (exp_pkt_in < target) begin
      @(posedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("%s: %0d packets accepted of %0d after %0d cycles", what, exp_pkt_in, target, limit));
        break;
      end
    end
  endtask

  static task wait_packet(input int id, input int limit);
    longint start /* verilator public */;
    start = cyc;
    while (p_state[id] == PS_NEW && cyc - start < limit)
      @(posedge clk);
  endtask

  static task wait_copies(input int target, input int limit, input string what);
    longint start /* verilator public */;
    start = cyc;
    while (copies_seen < target) begin
      @(posedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("%s: %0d copies seen of %0d after %0d cycles", what, copies_seen, target, limit));
        break;
      end
    end
  endtask

  // Core reset for a time of `clk_cycles` periods and at least the hclk minimum, from now
  static task core_reset_for(input int clk_cycles);
    real length /* verilator public */;
    length = clk_cycles * period_ns;
    if (length < RST_MIN_HCLK * hclk_ns)
      length = RST_MIN_HCLK * hclk_ns;
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // Assert rst_n between clk edges
  static task core_reset(input int clk_cycles);
    @(negedge clk);
    #(0.1);
    core_reset_for(clk_cycles);
  endtask

  // hresetn low across exactly `hclk_cycles` rising edges
  static task fabric_reset(input int hclk_cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (hclk_cycles) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  static task wait_core_ready(input string what);
    logic [31:0] status /* verilator public */;
    int polls /* verilator public */;
    polls = 0;
    do begin
      reg_read(A_STATUS, status);
      polls++;
    end while (status[0] && polls < 40);
    if (status[0])
      fail($sformatf("%s: STATUS still shows the core in reset", what));
  endtask

  // Start-up: 0 generous resets, 1 both at their minimum, 2 minimum with random inputs
  static task start_up(input int mode);
    int core_cycles /* verilator public */;
    int fabric_cycles /* verilator public */;
    core_cycles = (mode == 0) ? 40 : RST_MIN_CLK;
    fabric_cycles = (mode == 0) ? 12 : HRST_MIN_HCLK;
    noise_on = (mode == 2);
    hnoise_on = (mode == 2);
    fork
      begin
        repeat (core_cycles - 1) @(posedge clk);
        @(negedge clk);
        noise_on = 1'b0;
        ing_valid <= 1'b0;
        eg_credit <= 1'b0;
        eqm_drop <= '0;
        @(posedge clk);
        while (hcyc < RST_MIN_HCLK)
          @(posedge clk);
        #(0.1);
        rst_n = 1'b1;
      end
      begin
        repeat (fabric_cycles - 1) @(posedge hclk);
        hnoise_on = 1'b0;
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize = 3'b010;
        @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
      begin
        repeat (RESET_ACT) @(posedge clk);
        core_in_reset = 1'b1;
        core_quiet = 1'b1;
        mon_enable = 1'b1;
      end
    join
    @(posedge clk);
    drv_enable = 1'b1;
    note($sformatf("start-up: rst_n low for %0d clk cycles, hresetn for %0d hclk cycles%s", core_cycles,
                   fabric_cycles, choose(mode == 2, ", random inputs", "")));
    wait_core_ready("start-up");
  endtask
