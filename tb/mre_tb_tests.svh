// Test sequences

  // Write and use instance 0, VLANs 0 to 15, profile 0, groups 0 to 3 and node 0, so that a stray write
  // of zeros to the first word of any table shows in traffic and in read-back
  static task setup_base(input int extra_groups, input int max_copies);
    inst_used[0] = 1'b1;
    inst_ids.push_back(0);
    write_pstate(0, '1);
    setup_instances(2, 25);
    base_inst = 0;
    for (int v = 0; v < 16; v++) begin
      vlan_used[v] = 1'b1;
      vlan_ids.push_back(v);
      write_vlan(v, {2'(rand32()), 6'd0});
    end
    setup_vlans(4, 0);
    prof_used[0] = 1'b1;
    prof_ids.push_back(0);
    write_prof(0, random_profile());
    setup_profiles(3);
    take_node(0);
    for (int g = 0; g < 4 + extra_groups; g++) begin
      int group /* verilator public */;
      group = (g < 4) ? g : free_group();
      group_used[group] = 1'b1;
      build_group(group, rand_range(1, max_copies), rand_range(0, 1), 1'b0, '1, (g == 0) ? 0 : -1);
      base_groups.push_back(group);
    end
  endtask

  static task check_base_entries(input string what);
    for (int g = 0; g < 4; g++)
      check_entry(E_GROUP + g);
    check_entry(E_NODE + 0);
    for (int v = 0; v < 16; v++)
      check_entry(E_VLAN + v);
    check_entry(E_PSTATE + 0);
    check_entry(E_PROF + 0);
    note($sformatf("%s: first words of every table hold their values", what));
  endtask

  // Hold credits for random spells while stall_on is set
  static task credit_stalls(input int hold_max);
    while (stall_on) begin
      credit_delay = rand_range(1, 12);
      wait_clk(rand_range(100, 400));
      if (stall_on) begin
        credit_hold = 1'b1;
        wait_clk(rand_range(30, hold_max));
        credit_hold = 1'b0;
      end
    end
  endtask

  static task run_traffic(input int packets, input int limit, input string what);
    int target /* verilator public */;
    longint start /* verilator public */;
    target = traffic_sent + packets;
    start = cyc;
    traffic_on = 1'b1;
    while (traffic_sent < target && cyc - start < limit)
      @(posedge clk);
    traffic_on = 1'b0;
    if (traffic_sent < target)
      fail($sformatf("%s: only %0d of %0d packets taken in %0d cycles", what, packets - (target - traffic_sent),
                     packets, limit));
  endtask

  // Sustained rate of four-copy groups
  static task test_workload();
    int window /* verilator public */;
    int copies /* verilator public */;
    int copies_from_empty /* verilator public */;
    longint start /* verilator public */;
    real figure /* verilator public */;
    start_up(0);
    note("workload: eight four-copy groups, one forwarding instance, no drops");
    setup_instances(1, 0);
    setup_vlans(4, 1);
    setup_profiles(4);
    for (int k = 0; k < 8; k++) begin
      int g /* verilator public */;
      g = free_group();
      build_group(g, 4, k % 2, 1'b1, '1, -1);
      traffic_groups.push_back(g);
    end
    credit_delay = 4;
    copy_log_on = 1'b1;
    note("workload: packets back to back, credits returned 4 cycles after each copy");
    traffic_on = 1'b1;
    start = cyc;
    while (!free_empty_seen && cyc - start < 3000)
      @(posedge clk);
    if (!free_empty_seen)
      fail("workload: the free list never ran empty");
    // Count output from one latency after the free list empties, because copies that leave
    // earlier were read while header writes still took every second editor cycle
    start = free_empty_cycle + 12;
    window = 5 * 400;
    note($sformatf("workload: free list first empty in cycle %0d, measuring %0d cycles", start, window));
    while (cyc < start + window)
      @(posedge clk);
    traffic_on = 1'b0;
    copies = 0;
    foreach (copy_cycles[k]) begin
      if (copy_cycles[k] >= start && copy_cycles[k] < start + window)
        copies++;
    end
    figure = real'(copies) / real'(window);
    copies_from_empty = 0;
    foreach (copy_cycles[k]) begin
      if (copy_cycles[k] >= free_empty_cycle && copy_cycles[k] < free_empty_cycle + window)
        copies_from_empty++;
    end
    note($sformatf("workload: counted from the empty cycle itself, %0d copies in %0d cycles (%0.4f)", copies_from_empty,
                   window, real'(copies_from_empty) / real'(window)));
    note($sformatf("workload: %0d copies in %0d cycles", copies, window));
    for (int period = 0; period < window / 5; period++) begin
      int in_period /* verilator public */;
      in_period = 0;
      foreach (copy_cycles[k]) begin
        if (copy_cycles[k] >= start + 5 * period && copy_cycles[k] < start + 5 * period + 5)
          in_period++;
      end
      if (in_period < 4)
        note($sformatf("workload: period %0d (cycles %0d to %0d) carries %0d copies", period, start + 5 * period,
                       start + 5 * period + 4, in_period));
    end
    $display("FIGURE copies_per_cycle %0.4f", figure);
    if (figure < 0.8)
      fail($sformatf("copies_per_cycle %0.4f is below 0.8", figure));
    wait_quiet(20000, "workload");
    check_counters("workload");
  endtask

  // Accept-to-first-copy latency with no other traffic
  static task test_latency();
    int groups [$];
    int worst /* verilator public */;
    start_up(0);
    setup_instances(1, 0);
    setup_vlans(3, 1);
    setup_profiles(3);
    take_node(0);
    for (int k = 0; k < 4; k++) begin
      int g /* verilator public */;
      g = free_group();
      build_group(g, (k == 0) ? 1 : (k == 1) ? 2 : (k == 2) ? 8 : 3, k % 2, 1'b0, '1, (k == 3) ? 0 : -1);
      groups.push_back(g);
    end
    worst = 0;
    foreach (groups[k]) begin
      for (int r = 0; r < 2; r++) begin
        int id /* verilator public */;
        int latency /* verilator public */;
        id = new_packet(groups[k], pick_src(groups[k], 0));
        send(id);
        wait_quiet(2000, "latency");
        latency = int'(first_copy_cycle[id] - p_accept[id]);
        note($sformatf("latency: group %0d with %0d copies: first copy %0d cycles after beat 0", groups[k],
                       $countones(grp_ports[groups[k]]), latency));
        if (latency > worst)
          worst = latency;
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 16)
      fail($sformatf("latency %0d cycles is above the bound of 16", worst));
    else if (worst != 12)
      note($sformatf("latency: %0d cycles, where the specification states 12", worst));
    check_counters("latency");
  endtask

  // Group sizes one to eight, invalid groups, every drop reason and credit stalls
  static task test_mixed();
    logic [63:0] congested /* verilator public */;
    start_up(0);
    note("mixed: tables with partly blocked instances, about a quarter of two-copy nodes on one port in two VLANs");
    same_port_share = 25;
    setup_base(0, 8);
    setup_instances(2, 40);
    setup_vlans(8, 0);
    for (int k = 0; k < 20; k++) begin
      int g /* verilator public */;
      g = free_group();
      build_group(g, (k < 3) ? 0 : (k % 8) + 1, rand_range(0, 1), 1'b0, '1, -1);
      traffic_groups.push_back(g);
    end
    foreach (base_groups[k])
      traffic_groups.push_back(base_groups[k]);
    congested = '0;
    for (int k = 0; k < 6; k++)
      congested[rand_range(0, 63)] = 1'b1;
    set_eqm(congested);
    traffic_src_hit = 25;
    traffic_gap = 30;
    for (int phase = 0; phase < 2; phase++) begin
      note($sformatf("mixed: phase %0d, eqm_drop %h, random credit stalls", phase, eqm_now));
      stall_on = 1'b1;
      fork
        credit_stalls(200);
      join_none
      run_traffic(220, 20000, "mixed");
      stall_on = 1'b0;
      credit_hold = 1'b0;
      wait_quiet(20000, "mixed");
      check_counters($sformatf("mixed phase %0d", phase));
      congested = {rand32(), rand32()} & {rand32(), rand32()} & {rand32(), rand32()};
      set_eqm(congested);
    end
    set_eqm('0);
  endtask

  // Register decode, table writes during traffic and read-back
  static task expect_error(input bit write, input logic [31:0] addr, input logic [2:0] size, input string what);
    logic [31:0] data /* verilator public */;
    int result /* verilator public */;
    int waits /* verilator public */;
    ahb_transfer(write, addr, rand32(), size, data, result, waits);
    if (result != AHB_ERROR)
      fail($sformatf("%s at 0x%08h (size %0d) not answered ERROR", what, addr, size));
  endtask

  static task test_control();
    int word_group /* verilator public */;
    int target_group /* verilator public */;
    int spare_group /* verilator public */;
    int vlan_base /* verilator public */;
    int target_vlan /* verilator public */;
    logic [7:0] vlan_before [16] /* verilator public */;
    bit vlan_written [16] /* verilator public */;
    int other_inst /* verilator public */;
    int prof /* verilator public */;
    logic [31:0] data /* verilator public */;
    logic [31:0] unmapped [$];
    start_up(0);

    // Decode and responses
    note("control: ID, STATUS, size, alignment, unmapped addresses and read-only registers");
    reg_expect(A_ID, '1, ID_VALUE, "ID");
    reg_expect(32'hABC00000 | A_ID, '1, ID_VALUE, "ID with high address bits set");
    reg_expect(A_STATUS, 32'h1, 32'h0, "STATUS");
    expect_error(1'b0, A_ID, 3'b000, "byte read");
    expect_error(1'b0, A_ID, 3'b001, "halfword read");
    expect_error(1'b1, A_GROUP, 3'b001, "halfword write");
    expect_error(1'b0, A_ID, 3'b011, "doubleword read");
    expect_error(1'b0, A_ID + 1, 3'b010, "misaligned read");
    expect_error(1'b0, A_GROUP + 2, 3'b010, "misaligned read");
    expect_error(1'b1, A_NODE + 3, 3'b010, "misaligned write");
    unmapped = '{32'h00008, 32'h000FC, 32'h00108, 32'h0010C, 32'h00128, 32'h00200, 32'h0FFFC, 32'h14000,
                 32'h24000, 32'h34000, 32'h40200, 32'h50800, 32'h60000, 32'hFFFFC};
    foreach (unmapped[k]) begin
      expect_error(1'b0, unmapped[k], 3'b010, "unmapped read");
      expect_error(1'b1, unmapped[k], 3'b010, "unmapped write");
    end
    reg_write(A_ID, 32'h0);
    reg_write(A_STATUS, 32'hFFFFFFFF);
    reg_write(A_CREDITS, 32'h0);
    reg_write(A_PKT_IN, 32'h1234);
    reg_write(A_BEAT_DISCARD, 32'h55);
    reg_expect(A_ID, '1, ID_VALUE, "ID after a write");
    reg_expect(A_CREDITS, 32'h1F, EG_CREDITS, "CREDITS after a write");
    reg_expect(A_PKT_IN, '1, 32'h0, "PKT_IN after a write");
    reg_expect(A_BEAT_DISCARD, '1, 32'h0, "BEAT_DISCARD after a write");
    ahb_idle_check(2'b00);
    ahb_idle_check(2'b01);
    reg_write(A_DRAIN, rand32());
    wait_hclk(20);
    reg_expect(A_DRAIN, 32'h1, 32'h0, "DRAIN with no traffic");

    // Back-to-back transfers across both sides of the crossing
    note("control: back-to-back transfers, each address phase in the data phase of the one before");
    test_back_to_back();

    // Tables: one group word and one VLAN word shared by traffic
    note("control: tables, one group word and one VLAN word in use by traffic");
    setup_base(2, 6);
    word_group = 4 * rand_range(16, 1000);
    for (int k = 0; k < 4; k++) begin
      group_used[word_group + k] = 1'b1;
      build_group(word_group + k, rand_range(1, 6), rand_range(0, 1), 1'b0, '1, -1);
      traffic_groups.push_back(word_group + k);
    end
    target_group = word_group + rand_range(0, 3);
    spare_group = free_group();
    build_group(spare_group, rand_range(2, 6), rand_range(0, 1), 1'b0, '1, -1);
    vlan_base = 16 * rand_range(1, 254);
    for (int k = 0; k < 16; k++) begin
      reg_read(A_VLAN + 4 * (vlan_base + k), data);
      vlan_before[k] = data[7:0];
      vlan_written[k] = 1'b0;
    end
    vlan_ids.delete();
    for (int k = 0; k < 16; k += rand_range(1, 3)) begin
      vlan_used[vlan_base + k] = 1'b1;
      vlan_written[k] = 1'b1;
      vlan_ids.push_back(vlan_base + k);
      write_vlan(vlan_base + k, {2'(rand32()), 6'(base_inst)});
    end
    target_vlan = vlan_ids[rand_range(0, vlan_ids.size() - 1)];
    for (int k = 0; k < 6; k++) begin
      int g /* verilator public */;
      g = free_group();
      build_group(g, rand_range(2, 8), rand_range(0, 1), 1'b0, '1, -1);
      traffic_groups.push_back(g);
    end
    foreach (base_groups[k])
      traffic_groups.push_back(base_groups[k]);
    other_inst = inst_ids[1];
    traffic_gap = 20;
    credit_delay = 6;
    traffic_on = 1'b1;
    wait_clk(300);

    // One group entry and one VLAN entry changed during traffic
    note($sformatf("control: GROUP[%0d] changed during traffic, its word holds groups %0d to %0d", target_group,
                   word_group, word_group + 3));
    grp_ports[target_group] = grp_ports[target_group] | grp_ports[spare_group];
    write_group(target_group, 16'(sh_latest(E_GROUP + spare_group)) ^ 16'h1000, 1'b0);
    wait_clk(200);
    note($sformatf("control: VLAN[%0d] moved to instance %0d during traffic", target_vlan, other_inst));
    write_vlan(target_vlan, {2'(rand32()), 6'(other_inst)});
    wait_clk(200);

    // Port-state writes to the instance under lookup
    note($sformatf("control: PSTATE[%0d] rewritten during traffic, old or new state per port", base_inst));
    for (int k = 0; k < 5; k++) begin
      logic [63:0] state /* verilator public */;
      state = sh_latest(E_PSTATE + base_inst);
      for (int p = 0; p < 6; p++) begin
        int port /* verilator public */;
        port = rand_range(0, 63);
        state[port] = ~state[port];
      end
      if (k == 4)
        state = '1;
      write_pstate(base_inst, state);
      wait_clk(rand_range(20, 80));
    end

    // Profile writes during traffic
    prof = prof_ids[0];
    note($sformatf("control: PROF[%0d] rewritten during traffic, whole old or whole new profile", prof));
    for (int k = 0; k < 3; k++) begin
      write_prof(prof, random_profile());
      wait_clk(rand_range(40, 120));
    end
    wait_clk(200);
    traffic_on = 1'b0;
    wait_quiet(20000, "control");
    note($sformatf("control: %0d packets checked while tables changed", accept_seq));

    // Neighbours and read-back of every table
    for (int k = 0; k < 4; k++)
      check_entry(E_GROUP + word_group + k);
    for (int k = 0; k < 16; k++) begin
      if (!vlan_written[k])
        reg_expect(A_VLAN + 4 * (vlan_base + k), 32'hFF, {24'd0, vlan_before[k]},
                   $sformatf("unwritten VLAN[%0d] beside written entries", vlan_base + k));
    end
    note("control: every entry of the changed group and VLAN words kept its value");
    check_all_entries("control");
    check_counters("control");

    // The block keeps accepting
    run_traffic(40, 4000, "control after the writes");
    wait_quiet(20000, "control");
    check_counters("control");
  endtask

  static task setup_reset_targets();
    scratch_group = free_group();
    target_group_r = free_group();
    b2_group = free_group();
    write_group(scratch_group, 16'h0, 1'b0);
    write_group(target_group_r, {3'(rand32()), 2'b00, 11'(rand32())}, 1'b0);
    write_group(b2_group, 16'h0, 1'b0);
    target_node_r = alloc_node();
    write_node(target_node_r, {rand32(), rand32()}, 1'b0);
    do begin
      target_inst_r = rand_range(1, 63);
    end while (inst_used[target_inst_r]);
    inst_used[target_inst_r] = 1'b1;
    write_pstate(target_inst_r, {rand32(), rand32()});
  endtask

  // Cycles of one core-side write, address phase included
  static task transfer_length(output int cycles);
    logic [31:0] data /* verilator public */;
    logic [15:0] value /* verilator public */;
    int result /* verilator public */;
    int waits /* verilator public */;
    value = 16'(rand32());
    sh_begin(E_GROUP + scratch_group, 64'(value), 1'b0);
    ahb_transfer(1'b1, A_GROUP + 4 * scratch_group, {16'h0, value}, 3'b010, data, result, waits);
    sh_end(E_GROUP + scratch_group);
    if (result != AHB_OKAY)
      fail("core-side write not answered OKAY");
    cycles = waits + 2;
  endtask

  // Reset kinds: 0 hresetn, 1 rst_n, 2 both
  static task inject_reset(input int kind, input int at_cycle, input int core_cycles);
    // Count from the falling edge that starts the address phase, not from an event that the transfer
    // triggers. Verilator updates the decode of the bus inputs only in the pass of the hclk edge, so a
    // reset driven from a later pass of that time step is missed at the next rising edge.
    repeat (at_cycle + 1) @(negedge hclk);
    if (kind == 0) begin
      hresetn = 1'b0;
      repeat (HRST_MIN_HCLK) @(posedge hclk);
      @(negedge hclk);
      hresetn = 1'b1;
    end else if (kind == 1) begin
      #(0.05);
      core_reset_for(core_cycles);
    end else begin
      hresetn = 1'b0;
      fork
        core_reset_for(core_cycles);
        begin
          repeat (HRST_MIN_HCLK) @(posedge hclk);
          @(negedge hclk);
          hresetn = 1'b1;
        end
      join
    end
  endtask

  // One write to a target table with a reset in cycle `at_cycle` of its transfer
  static task reset_trial(input int kind, input int table_kind, input int at_cycle, input int pre_writes);
    int e /* verilator public */;
    logic [63:0] old_value /* verilator public */;
    logic [63:0] new_value /* verilator public */;
    logic [31:0] addr /* verilator public */;
    logic [31:0] wdata /* verilator public */;
    logic [31:0] data /* verilator public */;
    int result /* verilator public */;
    int waits /* verilator public */;
    realtime answered /* verilator public */;
    for (int k = 0; k < pre_writes; k++)
      write_group(scratch_group, 16'(rand32()), 1'b0);
    case (table_kind)
      0: e = E_GROUP + target_group_r;
      1: e = E_NODE + target_node_r;
      default: e = E_PSTATE + target_inst_r;
    endcase
    old_value = sh_latest(e);
    case (table_kind)
      0: begin
        new_value = {48'd0, 5'(rand32()), 11'(rand32())};
        new_value[12:11] = 2'b00;
        if (new_value == old_value)
          new_value[0] = ~new_value[0];
        addr = A_GROUP + 4 * target_group_r;
        wdata = new_value[31:0];
      end
      1: begin
        new_value = ~old_value ^ {rand32(), 32'h0};
        reg_write(A_NODE + 8 * target_node_r, new_value[31:0]);
        addr = A_NODE + 8 * target_node_r + 4;
        wdata = new_value[63:32];
      end
      default: begin
        new_value = {old_value[63:32], ~old_value[31:0]};
        addr = A_PSTATE + 8 * target_inst_r;
        wdata = new_value[31:0];
      end
    endcase
    sh_begin(e, new_value, 1'b0);
    fork
      inject_reset(kind, at_cycle, RST_MIN_CLK);
      ahb_transfer(1'b1, addr, wdata, 3'b010, data, result, waits);
    join
    answered = ahb_done_time;

    // Access in the first cycle after hresetn rises
    if (kind == 0) begin
      logic [15:0] b2_value /* verilator public */;
      b2_value = 16'(rand32());
      b2_value[12:11] = 2'b00;
      sh_begin(E_GROUP + b2_group, 64'(b2_value), 1'b0);
      ahb_now = 1'b1;
      reg_write(A_GROUP + 4 * b2_group, {16'h0, b2_value});
      sh_end(E_GROUP + b2_group);
      check_entry(E_GROUP + b2_group);
    end else begin
      wait_core_ready("reset trial");
    end

    // A core-side write still open when rst_n rises has met the reset and must be answered ERROR
    if (kind == 1 && result == AHB_OKAY && answered > core_release_time)
      fail($sformatf("write of 0x%05h open through all of rst_n answered OKAY", addr));

    // The target holds the old or the new word, whole
    if (result == AHB_OKAY || (kind == 0 && result == AHB_ERROR)) begin
      if (result == AHB_ERROR)
        fail($sformatf("write of 0x%05h answered ERROR with the core running", addr));
      sh_end(e);
      check_entry(e);
    end else begin
      logic [31:0] low /* verilator public */;
      logic [31:0] high /* verilator public */;
      logic [63:0] seen /* verilator public */;
      case (table_kind)
        0: begin
          reg_read(A_GROUP + 4 * target_group_r, low);
          seen = {48'd0, low[15:0]};
        end
        1: begin
          reg_read(A_NODE + 8 * target_node_r, low);
          reg_read(A_NODE + 8 * target_node_r + 4, high);
          seen = {high, low};
        end
        default: begin
          reg_read(A_PSTATE + 8 * target_inst_r, low);
          reg_read(A_PSTATE + 8 * target_inst_r + 4, high);
          seen = {high, low};
        end
      endcase
      sh_resolve(e, seen, (table_kind == 0) ? 64'hFFFF : '1);
    end

    // A later write is not undone by a request replayed from before the reset
    case (table_kind)
      0: write_group(target_group_r, {3'(rand32()), 2'b00, 11'(rand32())}, 1'b0);
      1: write_node(target_node_r, {rand32(), rand32()}, 1'b0);
      default: write_pstate(target_inst_r, {rand32(), rand32()});
    endcase
    wait_hclk(4);
    check_entry(e);
  endtask

  static task sweep(input int kind, input int table_kind, input int cycles, input int parities, input string what);
    int trials /* verilator public */;
    trials = 0;
    for (int k = 0; k <= cycles; k++) begin
      for (int p = 0; p < parities; p++) begin
        reset_trial(kind, table_kind, k, p + 1);
        trials++;
      end
    end
    note($sformatf("%s: %0d trials, reset in each of %0d cycles of the transfer", what, trials, cycles + 1));
  endtask

  static task test_reset_fabric();
    int cycles /* verilator public */;
    start_up(1);
    note("reset_fabric: tables, traffic runs through every hresetn");
    setup_base(6, 5);
    setup_reset_targets();
    traffic_groups = base_groups;
    traffic_gap = 20;
    traffic_on = 1'b1;
    transfer_length(cycles);
    note($sformatf("reset_fabric: a core-side write takes %0d hclk cycles", cycles));
    sweep(0, 0, cycles + 1, 2, "reset_fabric: hresetn during a GROUP write, after odd and even write counts");
    sweep(0, 1, cycles + 1, 1, "reset_fabric: hresetn during a NODE_HI write");
    sweep(0, 2, 3, 1, "reset_fabric: hresetn during a PSTATE_LO write");

    // hresetn with the bus idle, then a write and read-back in the first cycle after it
    fabric_reset(HRST_MIN_HCLK);
    ahb_now = 1'b1;
    write_group(b2_group, 16'h0ABC & 16'hE7FF, 1'b0);
    check_entry(E_GROUP + b2_group);
    note("reset_fabric: write and read-back in the first cycle after hresetn");
    traffic_on = 1'b0;
    wait_quiet(20000, "reset_fabric");
    check_base_entries("reset_fabric");
    check_all_entries("reset_fabric");
    check_counters("reset_fabric");
  endtask

  static task test_reset_core();
    int cycles /* verilator public */;
    int id /* verilator public */;
    int base_copies /* verilator public */;
    int group4 /* verilator public */;
    logic [31:0] data /* verilator public */;
    int result /* verilator public */;
    start_up(1);
    note("reset_core: tables");
    setup_base(4, 5);
    setup_reset_targets();
    group4 = free_group();
    build_group(group4, 4, 1'b0, 1'b1, '1, -1);
    traffic_groups = base_groups;
    traffic_gap = 10;

    // rst_n alone in mid-traffic, a beat 0 waiting for the first cycle of ing_ready
    note("reset_core: rst_n for 32 cycles in mid-traffic");
    traffic_on = 1'b1;
    wait_clk(400);
    fork
      core_reset(RST_MIN_CLK);
      begin
        wait (!rst_n);
        traffic_on = 1'b0;
        drv_flush = 1'b1;
        wait_clk(RESET_ACT + 2);
        id = new_packet(base_groups[0], pick_src(base_groups[0], 0));
        send(id);
      end
    join
    wait_packet(id, 100);
    if (p_state[id] != PS_PENDING && p_state[id] != PS_DONE)
      fail("reset_core: beat 0 held through the reset was not accepted");
    else if (p_accept[id] != first_ready_cycle)
      fail($sformatf("reset_core: beat 0 accepted in cycle %0d, ing_ready first high in %0d", p_accept[id],
                     first_ready_cycle));
    note($sformatf("reset_core: ing_ready high %0d cycles after rst_n rose, beat 0 accepted in that cycle",
                   last_ready_wait));
    run_traffic(60, 5000, "reset_core");
    wait_quiet(20000, "reset_core");
    check_counters("reset_core after rst_n");

    // rst_n with no credits left, walks stalled, and eg_credit pulsed during the reset
    note("reset_core: rst_n with zero credits, DRAIN busy and eg_credit high during the reset");
    credit_hold = 1'b1;
    traffic_groups.push_back(group4);
    traffic_on = 1'b1;
    wait_copies(copies_seen + EG_CREDITS, 5000, "reset_core");
    wait_clk(300);
    traffic_on = 1'b0;
    drv_flush = 1'b1;
    wait_clk(4);
    reg_write(A_DRAIN, 32'h1);
    reg_expect(A_DRAIN, 32'h1, 32'h1, "DRAIN with walks stalled for credits");
    reg_expect(A_CREDITS, 32'h1F, 32'h0, "CREDITS with every credit taken");
    fork
      core_reset(RST_MIN_CLK);
      begin
        wait (!rst_n);
        wait_clk(RESET_ACT + 1);
        credit_noise = 1'b1;
      end
    join
    wait_core_ready("reset_core");
    reg_expect(A_DRAIN, 32'h1, 32'h0, "DRAIN after rst_n");
    reg_expect(A_CREDITS, 32'h1F, EG_CREDITS, "CREDITS after rst_n");
    base_copies = copies_seen;
    for (int k = 0; k < 12; k++)
      send(new_packet(group4, pick_src(group4, 0)));
    wait_clk(600);
    if (copies_seen - base_copies != EG_CREDITS)
      fail($sformatf("reset_core: %0d copies sent with credits held after rst_n, expected %0d",
                     copies_seen - base_copies, EG_CREDITS));
    else
      note($sformatf("reset_core: exactly %0d copies sent on the credits of the reset", EG_CREDITS));
    reg_expect(A_CREDITS, 32'h1F, 32'h0, "CREDITS after the credits of the reset are spent");
    credit_hold = 1'b0;
    wait_quiet(20000, "reset_core");
    check_counters("reset_core after the credit reset");

    // rst_n in each hclk cycle of a core-side write
    transfer_length(cycles);
    note($sformatf("reset_core: a core-side write takes %0d hclk cycles", cycles));
    sweep(1, 0, cycles + 1, 1, "reset_core: rst_n during a GROUP write");
    sweep(1, 1, cycles + 1, 1, "reset_core: rst_n during a NODE_HI write");

    // A core-side write in the first hclk cycle after rst_n rises
    core_reset(RST_MIN_CLK);
    sh_begin(E_GROUP + b2_group, 64'h0123, 1'b0);
    ahb_write(A_GROUP + 4 * b2_group, 32'h0123, result);
    if (result == AHB_OKAY) begin
      sh_end(E_GROUP + b2_group);
      note("reset_core: write in the first cycle after rst_n answered OKAY");
    end else begin
      wait_core_ready("reset_core");
      reg_read(A_GROUP + 4 * b2_group, data);
      sh_resolve(E_GROUP + b2_group, 64'(data[15:0]), 64'hFFFF);
      note("reset_core: write in the first cycle after rst_n answered ERROR");
    end
    check_entry(E_GROUP + b2_group);

    // A long core reset: STATUS shows it and core-side accesses get ERROR
    note("reset_core: core-side accesses during a long rst_n");
    fork
      core_reset(200);
      begin
        wait_hclk(12);
        reg_expect(A_STATUS, 32'h1, 32'h1, "STATUS during rst_n");
        reg_expect(A_ID, '1, ID_VALUE, "ID during rst_n");
        ahb_read(A_CREDITS, data, result);
        if (result != AHB_ERROR)
          fail("CREDITS read during rst_n not answered ERROR");
        sh_begin(E_GROUP + b2_group, 64'h0456, 1'b0);
        ahb_write(A_GROUP + 4 * b2_group, 32'h0456, result);
        if (result != AHB_ERROR)
          fail("GROUP write during rst_n not answered ERROR");
      end
    join
    wait_core_ready("reset_core");
    reg_read(A_GROUP + 4 * b2_group, data);
    sh_resolve(E_GROUP + b2_group, 64'(data[15:0]), 64'hFFFF);
    run_traffic(40, 5000, "reset_core");
    wait_quiet(20000, "reset_core");
    check_base_entries("reset_core");
    check_all_entries("reset_core");
    check_counters("reset_core");
  endtask

  static task test_reset_both();
    int cycles /* verilator public */;
    int id /* verilator public */;
    logic [31:0] data /* verilator public */;
    int result /* verilator public */;
    int waits /* verilator public */;
    start_up(2);
    note("reset_both: counters and credits after a start from random inputs");
    check_counters("reset_both start-up");
    reg_expect(A_DRAIN, 32'h1, 32'h0, "DRAIN after start-up");
    setup_base(6, 5);
    setup_reset_targets();
    traffic_groups = base_groups;
    traffic_gap = 20;
    transfer_length(cycles);
    for (int round = 0; round < 4; round++) begin
      int core_cycles /* verilator public */;
      int at_cycle /* verilator public */;
      logic [63:0] old_value /* verilator public */;
      logic [63:0] new_value /* verilator public */;
      logic [31:0] low /* verilator public */;

      // Both resets in mid-traffic, during a core-side write
      core_cycles = (round == 1) ? 40 : RST_MIN_CLK;
      at_cycle = rand_range(0, cycles);
      note($sformatf("reset_both: round %0d, rst_n for %0d clk cycles and hresetn for 8 hclk cycles from cycle %0d of a write",
                     round, core_cycles, at_cycle));
      traffic_on = 1'b1;
      wait_clk(rand_range(200, 500));
      old_value = sh_latest(E_GROUP + target_group_r);
      new_value = old_value ^ 64'h0401;
      sh_begin(E_GROUP + target_group_r, new_value, 1'b0);
      fork
        inject_reset(2, at_cycle, core_cycles);
        ahb_transfer(1'b1, A_GROUP + 4 * target_group_r, new_value[31:0], 3'b010, data, result, waits);
        begin
          wait (!rst_n);
          traffic_on = 1'b0;
          drv_flush = 1'b1;
          wait_clk(RESET_ACT + 2);
          id = new_packet(base_groups[1], pick_src(base_groups[1], 0));
          send(id);
        end
      join

      // hclk-side write and read in the first cycle after hresetn rises
      ahb_now = 1'b1;
      low = rand32();
      sh_begin(E_PSTATE + target_inst_r, {sh_latest(E_PSTATE + target_inst_r)[63:32], low}, 1'b0);
      reg_write(A_PSTATE + 8 * target_inst_r, low);
      sh_end(E_PSTATE + target_inst_r);
      reg_expect(A_ID, '1, ID_VALUE, "ID right after both resets");
      wait_core_ready("reset_both");
      check_entry(E_PSTATE + target_inst_r);
      reg_read(A_GROUP + 4 * target_group_r, data);
      sh_resolve(E_GROUP + target_group_r, 64'(data[15:0]), 64'hFFFF);
      write_group(target_group_r, 16'(rand32()) & 16'hE7FF, 1'b0);
      check_entry(E_GROUP + target_group_r);
      if (p_state[id] == PS_NEW)
        fail("reset_both: beat 0 held through the resets was not accepted");
      else if (p_accept[id] != first_ready_cycle)
        fail($sformatf("reset_both: beat 0 accepted in cycle %0d, ing_ready first high in %0d", p_accept[id],
                       first_ready_cycle));
      run_traffic(50, 5000, "reset_both");
      wait_quiet(20000, "reset_both");
      check_counters($sformatf("reset_both round %0d", round));
    end
    check_base_entries("reset_both");
    check_all_entries("reset_both");
  endtask

  // Slot count, slot reuse and a long run of odd group sizes
  static task test_slots();
    int filler_counts [4] = '{0, 1, 2, SLOTS - 1};
    int one /* verilator public */;
    int zero /* verilator public */;
    int two /* verilator public */;
    int four /* verilator public */;
    int three /* verilator public */;
    int five /* verilator public */;
    int accepted /* verilator public */;
    int id /* verilator public */;
    start_up(0);
    setup_instances(1, 0);
    setup_vlans(4, 1);
    setup_profiles(4);
    one = free_group();
    build_group(one, 1, 1'b0, 1'b0, '1, -1);
    zero = free_group();
    build_group(zero, 0, 1'b1, 1'b0, '1, -1);
    two = free_group();
    build_group(two, 2, 1'b1, 1'b0, '1, -1);
    three = free_group();
    build_group(three, 3, 1'b0, 1'b0, '1, -1);
    four = free_group();
    build_group(four, 4, 1'b1, 1'b1, '1, -1);
    five = free_group();
    build_group(five, 5, 1'b1, 1'b0, '1, -1);

    // Slots held by copies that have no credit
    note("slots: with credits held, the block takes exactly 64 packets");
    credit_hold = 1'b1;
    for (int k = 0; k < EG_CREDITS; k++)
      send(new_packet(one, pick_src(one, 0)));
    wait_copies(EG_CREDITS, 2000, "slots");
    accepted = exp_pkt_in;
    for (int k = 0; k < SLOTS + 6; k++)
      send(new_packet(one, pick_src(one, 0)));
    wait_clk(600);
    if (exp_pkt_in - accepted != SLOTS)
      fail($sformatf("slots: %0d packets taken with every copy stalled, expected %0d", exp_pkt_in - accepted, SLOTS));
    credit_hold = 1'b0;
    wait_quiet(20000, "slots");

    // A zero-copy packet, then a packet with a late beat 1, while credit stalls keep the free list dry
    note("slots: zero-copy group, then a packet with beat 1 80 cycles late, free list dry from credit stalls");
    credit_hold = 1'b1;
    for (int k = 0; k < EG_CREDITS; k++)
      send(new_packet(one, pick_src(one, 0)));
    wait_copies(copies_seen + EG_CREDITS, 2000, "slots");
    accepted = exp_pkt_in;
    for (int k = 0; k < SLOTS; k++)
      send(new_packet(one, pick_src(one, 0)));
    wait_accepted(accepted + SLOTS, 2000, "slots");
    send(new_packet(zero, rand_range(0, 63)));
    id = new_packet(two, pick_src(two, 0));
    p_gap_mid[id] = 80;
    send(id);
    wait_clk(100);
    credit_hold = 1'b0;
    wait_quiet(20000, "slots");
    note("slots: late beat 1 packet sent with its own header");

    // The same under saturating traffic
    note("slots: zero-copy groups and late beats 1 inside back-to-back traffic");
    traffic_groups.delete();
    traffic_groups.push_back(four);
    traffic_groups.push_back(two);
    credit_delay = 4;
    for (int round = 0; round < 8; round++) begin
      int zero_id /* verilator public */;
      run_traffic(rand_range(30, 70), 5000, "slots");
      zero_id = new_packet(zero, rand_range(0, 63));
      p_gap_mid[zero_id] = (round % 2) * rand_range(4, 20);
      send(zero_id);
      id = new_packet(two, pick_src(two, 0));
      p_gap_mid[id] = rand_range(30, 80);
      send(id);
    end

    // The same with the block otherwise idle
    note("slots: zero-copy group with a late beat 1, then a packet with a late beat 1, block idle");
    for (int round = 0; round < 4; round++) begin
      int zero_id /* verilator public */;
      zero_id = new_packet(zero, rand_range(0, 63));
      p_gap_mid[zero_id] = rand_range(4, 20);
      send(zero_id);
      id = new_packet(two, pick_src(two, 0));
      p_gap_mid[id] = rand_range(30, 80);
      send(id);
      wait_quiet(2000, "slots");
    end

    // The zero-copy packet's slot comes back after a number of fillers that depends on how the free list
    // hands out slots, so try several: none, one, two and every other slot
    note("slots: zero-copy group with a late beat 1, 0 to 63 zero-copy packets, then a packet with a late beat 1");
    foreach (filler_counts[round]) begin
      int zero_id /* verilator public */;
      zero_id = new_packet(zero, rand_range(0, 63));
      p_gap_mid[zero_id] = rand_range(10, 30);
      send(zero_id);
      for (int k = 0; k < filler_counts[round]; k++)
        send(new_packet(zero, rand_range(0, 63)));
      id = new_packet(two, pick_src(two, 0));
      p_gap_mid[id] = rand_range(40, 80);
      send(id);
      wait_quiet(4000, "slots");
    end
    wait_quiet(20000, "slots");
    check_counters("slots");

    // A long run of one-, three- and five-copy groups
    note("slots: 300 packets of one-, three- and five-copy groups");
    traffic_groups.delete();
    traffic_groups.push_back(one);
    traffic_groups.push_back(three);
    traffic_groups.push_back(five);
    run_traffic(300, 6000, "slots: odd group sizes");
    wait_quiet(20000, "slots");
    check_counters("slots");
  endtask

  // Packets of one group keep their order at every port and VLAN, also across list changes
  static task test_ordering();
    int long_group /* verilator public */;
    int mid_group /* verilator public */;
    int short_group /* verilator public */;
    start_up(0);
    list_writes();
    setup_instances(2, 10);
    setup_vlans(6, 0);
    setup_profiles(4);
    long_group = free_group();
    build_group(long_group, 8, 1'b0, 1'b1, '1, -1);
    mid_group = free_group();
    build_group(mid_group, 5, 1'b1, 1'b0, '1, -1);
    short_group = free_group();
    build_group(short_group, 1, 1'b0, 1'b0, grp_ports[long_group], -1);
    traffic_groups.push_back(long_group);
    traffic_groups.push_back(long_group);
    traffic_groups.push_back(mid_group);
    traffic_groups.push_back(short_group);
    traffic_gap = 15;
    for (int round = 0; round < 6; round++) begin
      note($sformatf("ordering: round %0d, credits held until the copy FIFO and contexts are full", round));
      credit_hold = 1'b1;
      for (int k = rand_range(20, 40); k > 0; k--) begin
        int g /* verilator public */;
        g = traffic_groups[rand_range(0, traffic_groups.size() - 1)];
        send(new_packet(g, pick_src(g, 0)));
      end
      wait_clk(100);
      send(new_packet(long_group, pick_src(long_group, 0)));
      send(new_packet(long_group, pick_src(long_group, 0)));
      send(new_packet(short_group, pick_src(short_group, 0)));
      send(new_packet(long_group, pick_src(long_group, 0)));
      wait_clk(rand_range(20, 100));
      credit_hold = 1'b0;
      credit_delay = rand_range(1, 10);
      run_traffic(rand_range(20, 60), 3000, "ordering");
    end
    wait_quiet(20000, "ordering");
    check_counters("ordering");
  endtask

  // Group and node writes that shorten a list while packets of the group walk it. Instance 0 forwards every
  // port, VLANs 77 and 78 map to it, and eqm_drop flags port 40 alone, so copies to port 40 cost no editor cycle.
  static task list_writes();
    int filler /* verilator public */;
    logic [63:0] reserved /* verilator public */;
    inst_used[0] = 1'b1;
    inst_ids.push_back(0);
    write_pstate(0, '1);
    for (int v = 77; v <= 78; v++) begin
      vlan_used[v] = 1'b1;
      vlan_ids.push_back(v);
      write_vlan(v, 8'd0);
    end
    setup_profiles(4);
    group_used[5] = 1'b1;
    for (int n = 1; n <= 31; n++)
      take_node(n);
    set_eqm(64'd1 << 40);
    copy_log_on = 1'b1;

    // One-copy filler group, which takes the credits before a case that holds them
    reserved = (64'd1 << 9) | (64'd1 << 10) | (64'd1 << 40) | (64'd1 << 63);
    filler = free_group();
    build_group(filler, 1, 1'b0, 1'b0, ~reserved, -1);
    reserved |= grp_ports[filler];

    // The head write: group 5 heads nodes 1 to 31, packet A in cycle 0, the write from about cycle 4, packet B
    // in cycle 36
    head_write(5, 1, 4, 36, 1, 0, filler, reserved);

    // The head write at other points of A's walk, with a second walk of the old list, and with credits held
    head_write(free_group(), -1, 16, 0, 1, 0, filler, reserved);
    head_write(free_group(), -1, 28, 0, 2, 0, filler, reserved);
    head_write(free_group(), -1, 4, 0, 1, 3, filler, reserved);
    head_write(free_group(), -1, 10, 0, 2, 2, filler, reserved);

    // A node write in the middle of a list that unlinks a long tail under two or three walks
    mid_write(free_group(), 24, 16, 2, 0, 0, filler, reserved);
    mid_write(free_group(), 28, 12, 3, 0, 0, filler, reserved);
    mid_write(free_group(), 24, 16, 2, 3, 0, filler, reserved);
    mid_write(free_group(), 20, 10, 2, 2, 1, filler, reserved);
    mid_write(free_group(), 28, 8, 3, 2, 1, filler, reserved);

    // A head write under packets accepted back to back, at sixteen points of the stream
    write_sweep(16, reserved);
    twice_named(reserved);

    set_eqm('0);
    check_counters("ordering after the list writes");
  endtask

  // A list that names one port and VLAN in its first and last node, under packets back to back. Their walks
  // interleave, so a later packet's first copy to that port may leave between an earlier packet's two, which
  // the order per list entry allows.
  static task twice_named(input logic [63:0] reserved);
    logic [25:0] copies [$];
    int sizes [$];
    int order [$];
    logic [63:0] pool /* verilator public */;
    int ports [4] /* verilator public */;
    int group /* verilator public */;
    int head /* verilator public */;
    int from /* verilator public */;
    int crossed /* verilator public */;
    pool = ~reserved;
    for (int k = 0; k < 4; k++) begin
      ports[k] = int'(pick_port(~pool, '1));
      pool[ports[k]] = 1'b0;
    end
    copies = '{fixed_copy(ports[0], 77), fixed_copy(ports[1], 77), fixed_copy(ports[2], 77), fixed_copy(ports[3], 77),
               fixed_copy(ports[0], 77)};
    sizes = '{2, 2, 1};
    write_list(copies, sizes, head);
    group = free_group();
    write_group(group, {3'b000, 1'b0, 1'b1, 11'(head)}, 1'b0);
    grp_ports[group] = ~pool;
    note($sformatf("ordering: GROUP[%0d] names port %0d VLAN 77 in its first and last node, 12 packets back to back",
                   group, ports[0]));
    from = copy_descs.size();
    for (int k = 0; k < 12; k++)
      send(new_packet(group, 63));
    wait_quiet(5000, "ordering");

    // Count the places where the copies to that port change from one packet to another before the first has
    // sent both
    for (int k = from; k < copy_descs.size(); k++) begin
      if (int'(copy_descs[k][51:46]) == ports[0])
        order.push_back(ptr_to_id[copy_descs[k][31:0]]);
    end
    crossed = 0;
    for (int k = 0; k + 1 < order.size(); k++) begin
      int seen /* verilator public */;
      seen = 0;
      for (int j = 0; j <= k; j++)
        seen += int'(order[j] == order[k]);
      if (seen == 1 && order[k+1] != order[k])
        crossed++;
    end
    note($sformatf("ordering: %0d copies to port %0d VLAN 77, %0d times a later packet's copy came between the two of an earlier one",
                   order.size(), ports[0], crossed));
  endtask

  // Node with two copies to port 40, or with copies to a port of `pool` in VLANs 77 and 78 when `send_copies`
  // is set, so that no list names one port and VLAN twice among the copies that leave
  static function logic [63:0] tail_node(input bit send_copies, input int next, inout logic [63:0] pool);
    logic [5:0] port;
    if (!send_copies)
      return {11'(next), fixed_copy(40, 77), 1'b1, fixed_copy(40, 77)};
    port = pick_port(~pool, '1);
    pool[port] = 1'b0;
    return {11'(next), fixed_copy(port, 78), 1'b1, fixed_copy(port, 77)};
  endfunction

  // Take every credit with filler copies and hold the rest back, so that the copy FIFO fills behind them
  static task take_credits(input int filler);
    credit_hold = 1'b1;
    for (int k = 0; k < EG_CREDITS - outstanding; k++)
      send(new_packet(filler, pick_src(filler, 0)));
    wait_copies(copies_seen + EG_CREDITS - outstanding, 2000, "ordering");
  endtask

  // Send packet `id` so that its beat 0 is accepted in cycle `at`, or as soon after as the block takes it
  static task send_at(input int id, input longint at);
    @(negedge clk);
    while (cyc < at - 1)
      @(negedge clk);
    send(id);
    wait_packet(id, 400);
  endtask

  // Cycle of the copy of packet `id` to `port` logged from index `from`, or -1
  static function longint copy_cycle(input int id, input int port, input int from);
    for (int k = from; k < copy_descs.size(); k++) begin
      if (ptr_to_id.exists(copy_descs[k][31:0]) && ptr_to_id[copy_descs[k][31:0]] == id &&
          int'(copy_descs[k][51:46]) == port)
        return copy_cycles[k];
    end
    return -1;
  endfunction

  // Cycles of the copies to port 9 from cycle `start`, and the packets that skipped the old list's copy to
  // `marker`, when one is given
  static function string port9_text(input int ids [$], input int from, input longint start, input int marker);
    string text;
    text = "";
    foreach (ids[k])
      text = {text, $sformatf("%s%s %0d%s", choose(k == 0, "", ", "),
                              (k == ids.size() - 1) ? "B" : $sformatf("A%0d", k + 1), copy_cycle(ids[k], 9, from) - start,
                              choose(marker >= 0 && copy_cycle(ids[k], marker, from) < 0, " (new list)", ""))};
    return text;
  endfunction

  // Group `group` heads a list of 31 nodes: 30 with two copies each, then one with copies to ports 9 and 10 in
  // VLAN 77. Packet A is accepted in cycle 0, a second walk of that list follows in cycle 6 when `olds` is 2,
  // and a write of GROUP[group] that starts in cycle `write_at` moves the head to the last node. Packet B is
  // accepted in cycle `b_at`, or just after the write's OKAY if that is later. With `sent_every` at 0 the
  // first 30 nodes copy to port 40 only; otherwise every `sent_every`-th node sends two copies, and the credits
  // are held until 100 cycles after B, so that the copy FIFO fills and the walks stall.
  static task head_write(input int group, input int first_node, input int write_at, input int b_at, input int olds,
                         input int sent_every, input int filler, input logic [63:0] reserved);
    int nodes [$];
    int ids [$];
    logic [63:0] pool /* verilator public */;
    longint start /* verilator public */;
    longint write_start /* verilator public */;
    longint okay /* verilator public */;
    realtime done_before /* verilator public */;
    int from /* verilator public */;
    int b_id /* verilator public */;
    pool = ~reserved;
    for (int k = 0; k < 31; k++)
      nodes.push_back((first_node > 0) ? first_node + k : alloc_node());
    write_node(nodes[30], {11'd0, fixed_copy(10, 77), 1'b1, fixed_copy(9, 77)}, 1'b0);
    for (int k = 29; k >= 0; k--)
      write_node(nodes[k], tail_node(sent_every > 0 && k % sent_every == 0, nodes[k+1], pool), 1'b0);
    write_group(group, {3'b000, 1'b0, 1'b1, 11'(nodes[0])}, 1'b0);
    grp_ports[group] = ~pool | (64'd1 << 9) | (64'd1 << 10);
    if (sent_every > 0)
      take_credits(filler);
    note($sformatf("ordering: GROUP[%0d] heads nodes %0d to %0d, %s; head moved to node %0d from cycle %0d of packet A, %0d old walk%s",
                   group, nodes[0], nodes[30],
                   (sent_every > 0) ? $sformatf("one node in %0d sends two copies, credits held", sent_every) :
                                      "copies to port 40 dropped",
                   nodes[30], write_at, olds, choose(olds > 1, "s", "")));

    // Packet A just after an hclk edge, so that the write can start in cycle write_at or one cycle later. Then
    // the write, any second old walk, and B side by side.
    from = copy_descs.size();
    ids.push_back(new_packet(group, 63));
    @(negedge hclk);
    send(ids[0]);
    wait_packet(ids[0], 400);
    start = p_accept[ids[0]];
    if (olds > 1)
      ids.push_back(new_packet(group, 63));
    b_id = new_packet(group, 63);
    done_before = ahb_done_time;
    fork
      begin
        if (olds > 1)
          send_at(ids[1], start + 6);
      end
      begin
        @(negedge hclk);
        while (cyc < start + write_at)
          @(negedge hclk);
        write_start = cyc;
        ahb_now = 1'b1;
        write_group(group, {3'b000, 1'b0, 1'b1, 11'(nodes[30])}, 1'b0);
        okay = group_okay_cycle;
      end

      // Send B so that it is accepted in cycle b_at, or in the first cycle after the OKAY if that is later
      begin
        @(negedge clk);
        while (cyc < start + b_at - 1 || (ahb_done_time == done_before && !okay_before_accept()))
          @(negedge clk);
        send(b_id);
        wait_packet(b_id, 400);
      end
    join
    ids.push_back(b_id);
    if (p_accept[b_id] <= okay)
      fail($sformatf("ordering: packet B accepted in cycle %0d, not after the OKAY in cycle %0d", p_accept[b_id],
                     okay));
    if (sent_every > 0) begin
      wait_clk(100);
      credit_hold = 1'b0;
    end
    wait_quiet(5000, "ordering");
    check_counters("ordering");
    note($sformatf("ordering: write cycles %0d to %0d (OKAY), B accepted in cycle %0d; port 9 copies leave in cycles %s",
                   write_start - start, okay - start, p_accept[b_id] - start, port9_text(ids, from, start, -1)));
  endtask

  // Group `group` heads a list H, M, T1 to T`tail`, F. H copies to one port in VLANs 77 and 78, M to one port,
  // F to ports 9 and 10 in VLAN 77, and each T node as for head_write, except that T1 always sends, so that
  // the copies show which list a walk took and the drop counts follow from them. `walks` packets walk it,
  // accepted `spacing` cycles apart, and a node write of M that starts 6 cycles after the last of them unlinks
  // the tail. Packet B is accepted just after the write's OKAY. With `b_first` set, B is accepted before the
  // write instead, and the credits are held, so that B waits at its first node read while the write lands.
  static task mid_write(input int group, input int tail, input int spacing, input int walks, input int sent_every,
                        input bit b_first, input int filler, input logic [63:0] reserved);
    int nodes [$];
    int ids [$];
    logic [63:0] pool /* verilator public */;
    logic [63:0] middle /* verilator public */;
    longint start /* verilator public */;
    longint write_start /* verilator public */;
    longint okay /* verilator public */;
    int from /* verilator public */;
    int b_id /* verilator public */;
    int marker /* verilator public */;
    bit hold /* verilator public */;
    hold = sent_every > 0 || b_first;
    pool = ~reserved;
    for (int k = 0; k < tail + 3; k++)
      nodes.push_back(alloc_node());
    write_node(nodes[tail + 2], {11'd0, fixed_copy(10, 77), 1'b1, fixed_copy(9, 77)}, 1'b0);
    for (int k = tail + 1; k >= 2; k--) begin
      logic [63:0] word /* verilator public */;
      word = tail_node(k == 2 || (sent_every > 0 && k % sent_every == 0), nodes[k+1], pool);
      write_node(nodes[k], word, 1'b0);
      if (k == 2)
        marker = int'(word[5:0]);
    end
    middle = {11'(nodes[2]), 26'(rand32()), 1'b0, fixed_copy(pick_port(~pool, '1), 77)};
    pool[middle[5:0]] = 1'b0;
    write_node(nodes[1], middle, 1'b0);
    write_node(nodes[0], tail_node(1'b1, nodes[1], pool), 1'b0);
    write_group(group, {3'b000, 1'b0, 1'b1, 11'(nodes[0])}, 1'b0);

    // Write M's low word now, which the next pointer leaves as it is, so that the write under the walks is
    // the high word alone and lands sooner
    reg_write(A_NODE + 8 * nodes[1], middle[31:0]);
    grp_ports[group] = ~pool | (64'd1 << 9) | (64'd1 << 10);
    if (hold)
      take_credits(filler);
    note($sformatf("ordering: GROUP[%0d] list of %0d nodes, %s; node %0d unlinks the %0d-node tail under %0d walks %0d cycles apart%s",
                   group, tail + 3, (sent_every > 0) ? $sformatf("one tail node in %0d sends two copies, credits held", sent_every) :
                   "tail copies to port 40 dropped", nodes[1], tail, walks, spacing,
                   choose(b_first, ", B waiting for credits at the write", "")));

    // The walks of the old list, B among them when it comes first, then the write
    from = copy_descs.size();
    ids.push_back(new_packet(group, 63));
    send(ids[0]);
    wait_packet(ids[0], 400);
    start = p_accept[ids[0]];
    for (int k = 1; k < walks; k++) begin
      ids.push_back(new_packet(group, 63));
      send_at(ids[k], start + k * spacing);
    end
    b_id = new_packet(group, 63);
    if (b_first)
      send_at(b_id, start + walks * spacing);
    wait_clk(6);
    write_start = cyc;
    middle[63:53] = 11'(nodes[tail + 2]);
    write_node_high(nodes[1], middle);
    okay = cycle_at(ahb_done_time);
    if (!b_first)
      send_at(b_id, cyc + 2);
    ids.push_back(b_id);
    if (hold) begin
      wait_clk(60);
      credit_hold = 1'b0;
    end
    wait_quiet(5000, "ordering");
    check_counters("ordering");
    note($sformatf("ordering: write cycles %0d to %0d, B accepted in cycle %0d; port 9 copies leave in cycles %s",
                   write_start - start, okay - start, p_accept[b_id] - start, port9_text(ids, from, start, marker)));
  endtask

  // A write of GROUP[g] under packets of the group accepted back to back. The write reads the table word in one
  // walker slot and writes the merged word in a later one, and a walk whose group read falls between the two
  // takes the old head. Each pass gives a new group a list of 31 nodes: the first sends to one port in VLANs 77
  // and 78, which shows the packets that took the list, the next 29 copy to port 40, and the last to ports 9
  // and 10 in VLAN 77. The write starts at an hclk edge and moves the head to the last node, and six packets
  // follow, the first accepted pass + 2 cycles after the write starts, so that the group reads move across both
  // slots one cycle a pass.
  static task write_sweep(input int passes, input logic [63:0] reserved);
    int nodes [$];
    int ids [$];
    logic [63:0] pool /* verilator public */;
    logic [63:0] word /* verilator public */;
    int marker /* verilator public */;
    int group /* verilator public */;
    int from /* verilator public */;
    longint write_start /* verilator public */;
    longint okay /* verilator public */;
    longint last_old /* verilator public */;
    int split /* verilator public */;
    bit first_old /* verilator public */;
    bit crossed /* verilator public */;
    string old_text /* verilator public */;
    string new_text /* verilator public */;
    string port_text /* verilator public */;
    pool = ~reserved;
    for (int k = 0; k < 31; k++)
      nodes.push_back(alloc_node());
    write_node(nodes[30], {11'd0, fixed_copy(10, 77), 1'b1, fixed_copy(9, 77)}, 1'b0);
    for (int k = 29; k >= 0; k--) begin
      word = tail_node(k == 0, nodes[k+1], pool);
      write_node(nodes[k], word, 1'b0);
    end
    marker = int'(word[5:0]);
    note($sformatf("ordering: list of nodes %0d to %0d, the first to port %0d, copies to port 40 dropped; head moved to node %0d under six packets back to back, %0d passes",
                   nodes[0], nodes[30], marker, nodes[30], passes));
    last_old = -1;
    split = 0;
    first_old = 1'b0;
    crossed = 1'b0;
    for (int pass = 0; pass < passes; pass++) begin
      group = free_group();
      write_group(group, {3'b000, 1'b0, 1'b1, 11'(nodes[0])}, 1'b0);
      grp_ports[group] = ~pool | (64'd1 << 9) | (64'd1 << 10);
      ids.delete();
      for (int k = 0; k < 6; k++)
        ids.push_back(new_packet(group, 63));
      from = copy_descs.size();

      // Start the write at an hclk edge and the packets beside it
      @(negedge hclk);
      write_start = cyc;
      fork
        begin
          ahb_now = 1'b1;
          write_group(group, {3'b000, 1'b0, 1'b1, 11'(nodes[30])}, 1'b0);
          okay = group_okay_cycle;
        end
        begin
          @(negedge clk);
          while (cyc < write_start + pass + 1)
            @(negedge clk);
          foreach (ids[k])
            send(ids[k]);
        end
      join
      wait_quiet(5000, "ordering");

      // Sort the packets by the list that they took, in cycles from the write's start
      old_text = "";
      new_text = "";
      port_text = "";
      foreach (ids[k]) begin
        port_text = {port_text, $sformatf("%s%0d", choose(k == 0, "", ", "), copy_cycle(ids[k], 9, from) - write_start)};
        if (copy_cycle(ids[k], marker, from) >= 0) begin
          old_text = {old_text, $sformatf(" %0d", p_accept[ids[k]] - write_start)};
          if (p_accept[ids[k]] - write_start > last_old)
            last_old = p_accept[ids[k]] - write_start;
        end else begin
          new_text = {new_text, $sformatf(" %0d", p_accept[ids[k]] - write_start)};
        end
      end
      if (old_text != "" && new_text != "")
        split++;
      if (copy_cycle(ids[0], marker, from) >= 0)
        first_old = 1'b1;
      else if (first_old)
        crossed = 1'b1;
      note($sformatf("ordering: pass %0d, GROUP[%0d] written from cycle 0, OKAY in cycle %0d; %s; port 9 copies leave in cycles %s",
                     pass, group, okay - write_start,
                     (old_text == "") ? {"all packets, accepted in cycles", new_text, ", took the new list"} :
                     (new_text == "") ? {"all packets, accepted in cycles", old_text, ", took the old list"} :
                     {"packets accepted in cycles", old_text, " took the old list and", new_text, " the new"}, port_text));
    end
    check_counters("ordering");
    note($sformatf("ordering: %0d of %0d passes split the packets between the lists, the last packet on the old list accepted in cycle %0d",
                   split, passes, last_old));

    // Fail unless the first packet went from the old list to the new over the passes, so that its group read
    // crossed both slots of the write
    if (!crossed)
      fail("ordering: the passes did not carry the first packet from the old list to the new one");
  endtask

  // DRAIN and node reuse
  static task drain_poll(input int polls, output bit busy);
    logic [31:0] data /* verilator public */;
    bit seen_busy /* verilator public */;
    seen_busy = 1'b1;
    for (int k = 0; k < polls && seen_busy; k++) begin
      reg_read(A_DRAIN, data);
      seen_busy = data[0];
    end
    busy = seen_busy;
  endtask

  static task test_drain();
    int filler /* verilator public */;
    int group1 /* verilator public */;
    int group2 /* verilator public */;
    int depth /* verilator public */;
    int node5 /* verilator public */;
    int node9 /* verilator public */;
    int id /* verilator public */;
    bit busy /* verilator public */;
    logic [63:0] first /* verilator public */;
    logic [63:0] second /* verilator public */;
    logic [63:0] reused /* verilator public */;
    start_up(0);
    setup_instances(1, 0);
    setup_vlans(4, 1);
    setup_profiles(4);
    filler = free_group();
    build_group(filler, 1, 1'b0, 1'b0, '1, -1);
    reg_write(A_DRAIN, 32'h1);
    drain_poll(10, busy);
    if (busy)
      fail("drain: DRAIN busy with no traffic");

    // Copy FIFO depth from DRAIN: one-copy walks end until fewer than two entries are free
    note("drain: copy FIFO depth found by one-copy walks with credits held");
    credit_hold = 1'b1;
    for (int k = 0; k < EG_CREDITS; k++)
      send(new_packet(filler, pick_src(filler, 0)));
    wait_copies(EG_CREDITS, 2000, "drain");
    depth = 0;
    for (int k = 1; k <= 40 && depth == 0; k++) begin
      send(new_packet(filler, pick_src(filler, 0)));
      wait_accepted(exp_pkt_in + 1, 200, "drain");
      wait_clk(30);
      reg_write(A_DRAIN, 32'h1);
      drain_poll(3, busy);
      if (busy)
        depth = k;
    end
    if (depth < 8 || depth > 32)
      fail($sformatf("drain: copy FIFO depth measured as %0d, outside 8 to 32", depth));
    else
      note($sformatf("drain: copy FIFO holds %0d entries", depth));
    credit_hold = 1'b0;
    drain_poll(20, busy);
    if (busy)
      fail("drain: DRAIN still busy after the credits returned");
    wait_quiet(20000, "drain");

    // Group 1 is node 5 then node 9
    note("drain: group 1 walks node 5 then node 9; packet A waits on node 9 for credits");
    group1 = free_group();
    group2 = free_group();
    node5 = 5;
    node9 = 9;
    take_node(node5);
    take_node(node9);
    first = {11'(node9), random_copy(6'd41), 1'b1, random_copy(6'd40)};
    second = {11'd0, random_copy(6'd43), 1'b1, random_copy(6'd42)};
    write_node(node9, second, 1'b0);
    write_node(node5, first, 1'b0);
    write_group(group1, {3'b000, 1'b0, 1'b1, 11'(node5)}, 1'b0);
    write_group(group2, {3'b000, 1'b1, 1'b0, 11'd0}, 1'b0);
    grp_ports[group1] = 64'hF << 40;
    credit_hold = 1'b1;
    for (int k = 0; k < EG_CREDITS; k++)
      send(new_packet(filler, pick_src(filler, 0)));
    wait_copies(copies_seen + EG_CREDITS, 2000, "drain");
    for (int k = 0; k < depth - 3; k++)
      send(new_packet(filler, pick_src(filler, 0)));
    wait_clk(100);
    id = new_packet(group1, 0);
    send(id);
    wait_accepted(exp_pkt_in + 1, 200, "drain");
    wait_clk(60);

    // Unlink node 9, drain, then reuse it in group 2
    write_node(node5, {11'd0, first[52:0]}, 1'b0);
    reg_write(A_DRAIN, 32'h1);
    drain_poll(1, busy);
    if (!busy)
      fail("drain: DRAIN not busy while packet A's walk waits for credits");
    wait_hclk(20);
    drain_poll(1, busy);
    if (!busy)
      fail("drain: DRAIN not busy on a second read while packet A waits");
    note("drain: DRAIN busy while packet A's walk is active");
    credit_hold = 1'b0;
    drain_poll(40, busy);
    if (busy)
      fail("drain: DRAIN still busy after packet A's walk could end");
    reused = {11'd0, random_copy(6'd51), 1'b1, random_copy(6'd50)};
    write_node(node9, reused, 1'b1);
    write_group(group2, {3'b000, 1'b1, 1'b1, 11'(node9)}, 1'b1);
    grp_ports[group2] = 64'h3 << 50;
    wait_quiet(20000, "drain");
    note($sformatf("drain: packet A sent %0d copies, all from group 1's list as it was before the unlink%s", p_copies[id],
                   choose(p_copies[id] == 2, " (node 5 read after the unlink)", "")));

    // New walks read the new lists
    for (int k = 0; k < 4; k++) begin
      send(new_packet(group1, pick_src(group1, 0)));
      send(new_packet(group2, pick_src(group2, 0)));
    end
    wait_quiet(20000, "drain");
    reg_write(A_DRAIN, 32'h1);
    drain_poll(10, busy);
    if (busy)
      fail("drain: DRAIN busy at the end with no traffic");

    drain_race(filler, depth);
    check_counters("drain");
  endtask

  // Send one packet of `group` so that its beat 0 is accepted `offset` cycles after an hclk edge, and start a
  // DRAIN write or a PKT_IN read at that edge. Gives the accept cycle counted from the edge, and the word read.
  static task race_trial(input int group, input bit drain, input int offset, output int accepted,
                         output logic [31:0] value);
    longint edge_cycle /* verilator public */;
    int id /* verilator public */;
    logic [31:0] data /* verilator public */;
    data = '0;
    id = new_packet(group, pick_src(group, 0));

    // Start from an idle crossing
    wait_hclk(8);
    edge_cycle = cyc;
    fork
      begin
        if (drain)
          reg_write(A_DRAIN, 32'h1);
        else
          reg_read(A_PKT_IN, data);
      end
      begin
        @(negedge clk);
        while (cyc < edge_cycle + longint'(offset) - 1)
          @(negedge clk);
        send(id);
      end
    join
    wait_packet(id, 200);
    if (p_state[id] == PS_NEW)
      fail($sformatf("drain: packet for offset %0d not accepted", offset));
    accepted = int'(p_accept[id] - edge_cycle);
    if (accepted != offset)
      fail($sformatf("drain: beat 0 sent for offset %0d accepted at offset %0d", offset, accepted));
    value = data;
  endtask

  // Let one copy leave, which frees the two copy FIFO entries that the trial packet's node read waits for,
  // so that its walk ends and the FIFO is back to one free entry
  static task race_release();
    int target /* verilator public */;
    target = copies_seen + 1;
    credit_release = 1;
    wait_copies(target, 400, "drain");
    wait_clk(30);
    credit_release = 0;
  endtask

  // DRAIN write against a walk whose group read is issued in the cycle in which the core takes the write.
  // hclk is locked to clk here, so a transfer started at an hclk edge is taken a fixed number of cycles later.
  static task drain_race(input int filler, input int depth);
    int accepted /* verilator public */;
    int counted /* verilator public */;
    int excluded /* verilator public */;
    int count_before /* verilator public */;
    int take /* verilator public */;
    int relation /* verilator public */;
    int again /* verilator public */;
    bit busy /* verilator public */;
    bit expected /* verilator public */;
    bit met /* verilator public */;
    logic [31:0] value /* verilator public */;
    string where /* verilator public */;
    note("drain: hclk locked to five clk periods for the DRAIN timing case");
    hclk_locked = 1'b1;
    wait_hclk(4);

    // Hold the credits and leave one free copy FIFO entry, with every walk ended
    credit_hold = 1'b1;
    for (int k = 0; k < EG_CREDITS; k++)
      send(new_packet(filler, pick_src(filler, 0)));
    wait_copies(copies_seen + EG_CREDITS, 2000, "drain");
    count_before = exp_pkt_in;
    for (int k = 0; k < depth - 1; k++)
      send(new_packet(filler, pick_src(filler, 0)));
    wait_accepted(count_before + depth - 1, 400, "drain");
    wait_clk(60);
    reg_write(A_DRAIN, 32'h1);
    drain_poll(3, busy);
    if (busy)
      fail("drain: DRAIN busy with the copy FIFO one entry short of full and no walk stalled");

    // Find the take cycle: the last accept offset that a PKT_IN read started at the same edge still counts
    counted = -1;
    excluded = -1;
    for (int offset = 1; offset <= 40 && excluded < 0; offset++) begin
      count_before = exp_pkt_in;
      race_trial(filler, 1'b0, offset, accepted, value);
      if (value == 32'(count_before + 1))
        counted = accepted;
      else if (value == 32'(count_before))
        excluded = accepted;
      else
        fail($sformatf("drain: PKT_IN reads %0d, expected %0d or %0d", value, count_before, count_before + 1));
      race_release();
    end
    if (counted < 0 || excluded != counted + 1)
      fail($sformatf("drain: PKT_IN read counts up to offset %0d and not from offset %0d, no single take cycle",
                     counted, excluded));

    // Check that the take cycle repeats
    for (int offset = counted; offset <= excluded && counted >= 0; offset++) begin
      count_before = exp_pkt_in;
      race_trial(filler, 1'b0, offset, accepted, value);
      again = int'(value) - count_before;
      if (again != int'(accepted == counted))
        fail($sformatf("drain: PKT_IN read at offset %0d %s the packet on a second trial", offset,
                       choose(again == 1, "counts", "misses")));
      race_release();
    end
    take = counted + 3;
    note($sformatf("drain: a register access is taken %0d cycles after its hclk edge (PKT_IN counts beat 0 up to %0d)",
                   take, counted));

    // Sweep the packet around the DRAIN write; a walk counts from the cycle of its group read, one after beat 0
    met = 1'b0;
    for (int offset = take - 4; offset <= take + 1 && counted >= 0; offset++) begin
      race_trial(filler, 1'b1, offset, accepted, value);
      drain_poll(1, busy);
      relation = accepted + 1 - take;
      expected = relation <= 0;
      if (relation == 0) begin
        met = 1'b1;
        where = "in the cycle";
      end else begin
        where = $sformatf("%0d cycle%s %s the cycle", relation < 0 ? -relation : relation,
                          choose(relation == 1 || relation == -1, "", "s"), choose(relation < 0, "before", "after"));
      end
      note($sformatf("drain: group read %s in which the core takes the DRAIN write: DRAIN reads %s", where,
                     choose(busy, "busy", "idle")));
      if (busy != expected)
        fail($sformatf("drain: DRAIN reads %s with a group read %s in which the core takes the DRAIN write, %s",
                       choose(busy, "busy", "idle"), where, choose(expected, "expected busy", "expected idle")));
      race_release();
      drain_poll(20, busy);
      if (busy)
        fail("drain: DRAIN still busy after the trial walk ended");
    end
    if (!met)
      fail("drain: no trial put a group read in the cycle of the DRAIN write");

    credit_hold = 1'b0;
    wait_quiet(20000, "drain");
  endtask

  // Beat framing
  static task test_framing();
    start_up(0);
    setup_instances(1, 0);
    setup_vlans(4, 1);
    setup_profiles(4);
    framing_steps();
  endtask

  // Stray beats and a core reset between two beats, on the tables that the caller set up
  static task framing_steps();
    int groups [$];
    int id /* verilator public */;
    for (int k = 0; k < 3; k++) begin
      int g /* verilator public */;
      g = free_group();
      build_group(g, k + 1, k % 2, 1'b0, '1, -1);
      groups.push_back(g);
    end

    // Stray beats, beat 1 with ing_last low, gaps and junk on idle cycles
    note("framing: stray beats with ing_last high are discarded, beat 1 is taken whatever ing_last says");
    for (int k = 0; k < 40; k++) begin
      int g /* verilator public */;
      g = groups[rand_range(0, 2)];
      if (k % 4 == 1)
        send_stray();
      id = new_packet(g, pick_src(g, 0));
      p_gap_before[id] = rand_range(0, 3);
      p_gap_mid[id] = rand_range(0, 5);
      p_b1_last[id] = (k % 5) != 2;
      send(id);
    end
    send_stray();
    wait_quiet(20000, "framing");
    check_counters("framing");

    // Core reset between the two beats, beat 1 held valid through and after it
    note("framing: rst_n between beat 0 and beat 1, beat 1 held through the reset");
    id = new_packet(groups[1], pick_src(groups[1], 0));
    p_gap_mid[id] = RESET_ACT + 12;
    send(id);
    wait_accepted(exp_pkt_in + 1, 100, "framing");
    wait_clk(3);
    core_reset(RST_MIN_CLK);
    wait_clk(20);
    for (int k = 0; k < 6; k++) begin
      int g /* verilator public */;
      g = groups[k % 3];
      send(new_packet(g, pick_src(g, 0)));
    end
    wait_quiet(20000, "framing");
    if (exp_discard != 1)
      fail($sformatf("framing: %0d beats discarded after the reset, expected 1", exp_discard));
    check_counters("framing after the reset");
  endtask

  static task test_edits();
    int inst /* verilator public */;
    int base_group /* verilator public */;
    int mismatches /* verilator public */;
    int model_mismatches /* verilator public */;
    int sent /* verilator public */;
    int kept_count /* verilator public */;
    string kept_list;
    if (!vector_file("tests/cases/edit/edit_hdr_in.hex") || !vector_file("tests/cases/edit/edit_desc_in.hex") ||
        !vector_file("tests/cases/edit/edit_prof.hex") || !vector_file("tests/cases/edit/edit_copy.hex") ||
        !vector_file("tests/cases/edit/edit_hdr_out.hex") || !vector_file("tests/cases/edit/edit_desc_out.hex"))
      return;
    for (int k = 0; k < VECTORS; k++) begin
      v_hdr_in[k] = 'x;
      v_desc_out[k] = 'x;
    end
    $readmemh("tests/cases/edit/edit_hdr_in.hex", v_hdr_in);
    $readmemh("tests/cases/edit/edit_desc_in.hex", v_desc_in);
    $readmemh("tests/cases/edit/edit_prof.hex", v_prof);
    $readmemh("tests/cases/edit/edit_copy.hex", v_copy);
    $readmemh("tests/cases/edit/edit_hdr_out.hex", v_hdr_out);
    $readmemh("tests/cases/edit/edit_desc_out.hex", v_desc_out);
    if ($isunknown(v_hdr_in[VECTORS-1]) || $isunknown(v_desc_out[VECTORS-1])) begin
      fail("edits: vector files hold fewer than 64 words");
      return;
    end

    // Find the vectors whose expected words differ from release 2.1's rule, which ignores bit 53. The count
    // comes before the per-vector check, so that a copy left with release 2.1's vectors reports it.
    kept_count = 0;
    kept_list = "";
    for (int k = 0; k < VECTORS; k++) begin
      logic [1087:0] released /* verilator public */;
      logic [63:0] released_prof /* verilator public */;
      released_prof = v_prof[k];
      released_prof[53] = 1'b0;
      released = edit_copy(v_hdr_in[k], v_desc_in[k], v_copy[k][5:0], v_copy[k][17:6], released_prof, v_copy[k][18]);
      if (released == {v_desc_out[k], v_hdr_out[k]})
        continue;
      if (v_prof[k][53] && released[1024+54] && !v_desc_out[k][54]) begin
        kept_count++;
        kept_list = {kept_list, $sformatf(" %0d", k)};
      end else begin
        fail($sformatf("edits: vector %0d differs from release 2.1's rule, but not by keeping its TTL under bit 53", k));
      end
    end
    note($sformatf("edits: %0d routed IPv4 vectors keep their TTL under bit 53 where release 2.1 edits it:%s", kept_count,
                   kept_list));
    if (kept_count == 0)
      fail("edits: no vector keeps its TTL under bit 53 where release 2.1 edits it");

    // The bench's own edit against the model's expected words
    model_mismatches = 0;
    for (int k = 0; k < VECTORS; k++) begin
      logic [1087:0] expected /* verilator public */;
      expected = edit_copy(v_hdr_in[k], v_desc_in[k], v_copy[k][5:0], v_copy[k][17:6], v_prof[k], v_copy[k][18]);
      if (expected != {v_desc_out[k], v_hdr_out[k]}) begin
        model_mismatches++;
        fail($sformatf("edits: vector %0d: the bench's edit gives desc %h, the vector %h", k, expected[1087:1024],
                       v_desc_out[k]));
      end
    end
    note($sformatf("edits: bench edit agrees with %0d of %0d vectors", VECTORS - model_mismatches, VECTORS));

    start_up(0);
    setup_instances(1, 0);
    inst = inst_ids[0];
    for (int k = 0; k < VECTORS; k++) begin
      int v /* verilator public */;
      v = int'(v_copy[k][17:6]);
      if (!vlan_used[v]) begin
        vlan_used[v] = 1'b1;
        write_vlan(v, {2'(rand32()), 6'(inst)});
      end
    end
    base_group = 256;
    for (int k = 0; k < VECTORS; k++) begin
      int n /* verilator public */;
      n = 100 + k;
      take_node(n);
      prof_used[k] = 1'b1;
      group_used[base_group + k] = 1'b1;
      write_prof(k, v_prof[k]);
      write_node(n, {11'd0, 26'(rand32()), 1'b0, 8'(k), v_copy[k][17:6], v_copy[k][5:0]}, 1'b0);
      write_group(base_group + k, {3'b000, v_copy[k][18], 1'b1, 11'(n)}, 1'b0);
    end

    // One packet at a time, compared with the vector's expected words. The second pass sends each vector
    // from its own egress port, where the copy must be dropped, routed or bridged.
    vector_mode = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      int routed_dropped /* verilator public */;
      int bridged_dropped /* verilator public */;
      note(choose(pass == 0, "edits: 64 vectors through the block",
                  "edits: the 64 vectors again, each from its egress port as source port"));
      mismatches = 0;
      sent = 0;
      routed_dropped = 0;
      bridged_dropped = 0;
      for (int k = 0; k < VECTORS; k++) begin
        int id /* verilator public */;
        int source /* verilator public */;
        bit dropped /* verilator public */;
        longint start /* verilator public */;
        source = (pass == 0) ? int'(v_desc_in[k][17:12]) : int'(v_copy[k][5:0]);
        dropped = source == int'(v_copy[k][5:0]);
        id = new_packet(base_group + k, source);
        p_hdr[id] = v_hdr_in[k];
        p_desc[id] = {v_desc_in[k][63:18], 6'(source), 12'(base_group + k)};
        vector_seen = 0;
        send(id);
        start = cyc;
        if (dropped) begin
          wait_packet(id, 200);
          wait_clk(40);
        end else begin
          while (vector_seen == 0 && cyc - start < 200)
            @(posedge clk);
          wait_clk(20);
        end
        sent++;
        exp_copy_out += vector_seen;
        if (dropped) begin
          exp_drop[DROP_SRC]++;
          if (vector_seen != 0)
            fail($sformatf("edits: vector %0d of a %s group from its egress port %0d gave %0d copies, expected none",
                           k, choose(v_copy[k][18], "routed", "bridged"), source, vector_seen));
          else if (v_copy[k][18])
            routed_dropped++;
          else
            bridged_dropped++;
        end else if (vector_seen != 1) begin
          fail($sformatf("edits: vector %0d gave %0d copies", k, vector_seen));
        end else if (vector_desc != v_desc_out[k] || vector_hdr != v_hdr_out[k]) begin
          mismatches++;
          fail($sformatf("edits: vector %0d: eg_desc %h, expected %h%s", k, vector_desc, v_desc_out[k],
                         choose(vector_hdr != v_hdr_out[k], ", eg_hdr differs", "")));
        end
      end
      if (pass == 0)
        note($sformatf("edits: %0d of %0d vectors match", sent - mismatches, sent));
      else
        note($sformatf("edits: from the egress port, %0d routed and %0d bridged vectors dropped in DROP_SRC",
                       routed_dropped, bridged_dropped));
    end
    vector_mode = 1'b0;
    wait_quiet(2000, "edits");
    check_counters("edits after the vectors");

    ttl_draws();
  endtask

  // Fill in a valid IPv4 header checksum for the IP header at byte `ip`
  static function logic [1023:0] ip_checksum(input logic [1023:0] h, input int ip);
    logic [19:0] sum;
    h[8*(ip+10) +: 16] = 16'h0000;
    sum = '0;
    for (int k = 0; k < 20; k += 2)
      sum += {h[8*(ip+k) +: 8], h[8*(ip+k+1) +: 8]};
    sum = {4'd0, sum[15:0]} + {16'd0, sum[19:16]};
    sum = {4'd0, sum[15:0]} + {16'd0, sum[19:16]};
    h[8*(ip+10) +: 8] = ~sum[15:8];
    h[8*(ip+11) +: 8] = ~sum[7:0];
    return h;
  endfunction

  // True when the IP header at byte `ip` sums to all ones, checksum included
  static function bit ip_valid(input logic [1023:0] h, input int ip);
    logic [19:0] sum;
    sum = '0;
    for (int k = 0; k < 20; k += 2)
      sum += {h[8*(ip+k) +: 8], h[8*(ip+k+1) +: 8]};
    sum = {4'd0, sum[15:0]} + {16'd0, sum[19:16]};
    sum = {4'd0, sum[15:0]} + {16'd0, sum[19:16]};
    return sum[15:0] == 16'hFFFF;
  endfunction

  // Routed and bridged IPv4 copies at the directed TTLs, untagged and tagged, through every tag operation
  static task ttl_draws();
    int ttls [10] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255};
    logic [25:0] copies [$];
    int sizes [$];
    int ids [$];
    int profs [4] /* verilator public */;
    int group [2] /* verilator public */;
    int head /* verilator public */;
    int source /* verilator public */;
    int vlan /* verilator public */;
    int count [int];
    int routed_copies [10] /* verilator public */;
    int bridged_copies [10] /* verilator public */;
    logic [63:0] ports /* verilator public */;
    note("edits: routed and bridged IPv4 copies at TTLs 0, 1, 2, 4 to 128 and 255, untagged and tagged");
    foreach (ttls[t]) begin
      routed_copies[t] = 0;
      bridged_copies[t] = 0;
    end

    // One copy for each tag operation, on its own port, in a VLAN of the forwarding instance
    vlan = int'(v_copy[0][17:6]);
    ports = '0;
    for (int op = 0; op < 4; op++) begin
      logic [63:0] prof /* verilator public */;
      int port /* verilator public */;
      do begin
        profs[op] = rand_range(64, 255);
      end while (prof_used[profs[op]]);
      prof_used[profs[op]] = 1'b1;
      prof = random_profile();
      prof[49:48] = 2'(op);

      // Clear keep TTL, so that every routed IPv4 copy with a live TTL is edited
      prof[53] = 1'b0;
      write_prof(profs[op], prof);
      port = int'(pick_port(ports, '1));
      ports[port] = 1'b1;
      copies.push_back({8'(profs[op]), 12'(vlan), 6'(port)});
    end
    source = int'(pick_port(ports, '1));
    sizes = '{2, 2};
    write_list(copies, sizes, head);
    for (int r = 0; r < 2; r++) begin
      group[r] = free_group();
      grp_ports[group[r]] = ports;
      write_group(group[r], {3'(rand32()), r == 0, 1'b1, 11'(head)}, 1'b0);
    end

    // Packets back to back, each header with a valid checksum
    log_hdrs.delete();
    log_descs.delete();
    hdr_log_on = 1'b1;
    for (int tag = 0; tag < 2; tag++) begin
      foreach (ttls[t]) begin
        for (int r = 0; r < 2; r++) begin
          int id /* verilator public */;
          int ip /* verilator public */;
          logic [1023:0] h /* verilator public */;
          ip = (tag == 1) ? 18 : 14;
          h = make_header(2 * tag);
          h[8*(ip+8) +: 8] = 8'(ttls[t]);
          id = new_packet(group[r], source);
          p_hdr[id] = ip_checksum(h, ip);
          ids.push_back(id);
          count[id] = 0;
          send(id);
        end
      end
    end
    wait_quiet(5000, "edits");
    hdr_log_on = 1'b0;

    // TTL, checksum and TTL-edited bit of every copy, from the operation that its descriptor reports
    foreach (log_descs[k]) begin
      logic [63:0] desc /* verilator public */;
      logic [1023:0] h /* verilator public */;
      logic [7:0] ttl /* verilator public */;
      bit routed /* verilator public */;
      bit with_tag /* verilator public */;
      bit edited /* verilator public */;
      int id /* verilator public */;
      int ip /* verilator public */;
      int t /* verilator public */;
      desc = log_descs[k];
      h = log_hdrs[k];
      id = ptr_to_id[desc[31:0]];
      if (!count.exists(id)) begin
        fail($sformatf("edits: copy to port %0d of a packet outside the TTL draws", desc[51:46]));
        continue;
      end
      count[id]++;
      routed = p_desc[id][11:0] == 12'(group[0]);
      with_tag = p_hdr[id][8*12 +: 16] == 16'h0081;
      ip = with_tag ? 18 : 14;
      ttl = p_hdr[id][8*(ip+8) +: 8];
      edited = routed && ttl != 8'd0;
      if (desc[53:52] == OP_INSERT)
        ip = ip + 4;
      else if (desc[53:52] == OP_STRIP)
        ip = ip - 4;
      t = 0;
      while (t < 9 && ttls[t] != int'(ttl))
        t++;
      if (routed)
        routed_copies[t]++;
      else
        bridged_copies[t]++;
      if (h[8*(ip+8) +: 8] != (edited ? ttl - 8'd1 : ttl))
        fail($sformatf("edits: %s %s copy with TTL %0d, operation %0d, leaves with TTL %0d", choose(routed, "routed", "bridged"),
                       choose(with_tag, "tagged", "untagged"), ttl, desc[53:52], h[8*(ip+8) +: 8]));
      if (!ip_valid(h, ip))
        fail($sformatf("edits: %s %s copy with TTL %0d, operation %0d, leaves with a bad checksum %h",
                       choose(routed, "routed", "bridged"), choose(with_tag, "tagged", "untagged"), ttl, desc[53:52],
                       h[8*(ip+10) +: 16]));
      if (desc[54] != edited)
        fail($sformatf("edits: %s %s copy with TTL %0d has TTL-edited bit %0d", choose(routed, "routed", "bridged"),
                       choose(with_tag, "tagged", "untagged"), ttl, desc[54]));
    end
    foreach (ids[k]) begin
      if (count[ids[k]] != 4)
        fail($sformatf("edits: packet %0d at TTL %0d sent %0d copies, expected 4", ids[k],
                       p_hdr[ids[k]][8*((p_hdr[ids[k]][8*12 +: 16] == 16'h0081) ? 26 : 22) +: 8], count[ids[k]]));
    end
    foreach (ttls[t])
      note($sformatf("edits: TTL %0d: %0d routed copies at TTL %0d and %0d bridged copies at TTL %0d, checksums valid",
                     ttls[t], routed_copies[t], (ttls[t] == 0) ? 0 : ttls[t] - 1, bridged_copies[t], ttls[t]));
    check_counters("edits after the TTL draws");
  endtask

  static task test_back_to_back();
    int entries [$];
    int n /* verilator public */;
    int p /* verilator public */;
    int i /* verilator public */;
    logic [63:0] value /* verilator public */;
    int bad /* verilator public */;
    seq_count = 0;
    for (int k = 0; k < 4; k++) begin
      int g /* verilator public */;
      g = free_group();
      value = {48'd0, 16'(rand32()) & 16'hE7FF};
      sh_begin(E_GROUP + g, value, 1'b0);
      entries.push_back(E_GROUP + g);
      seq_push(1'b1, A_GROUP + 4 * g, value[31:0]);
      if (k == 1)
        seq_push(1'b0, A_ID, 32'h0);
    end
    n = alloc_node();
    value = {rand32(), rand32()};
    sh_begin(E_NODE + n, value, 1'b0);
    entries.push_back(E_NODE + n);
    seq_push(1'b1, A_NODE + 8 * n, value[31:0]);
    seq_push(1'b1, A_NODE + 8 * n + 4, value[63:32]);
    do begin
      p = rand_range(1, 254);
    end while (prof_used[p]);
    prof_used[p] = 1'b1;
    value = random_profile();
    sh_begin(E_PROF + p, value, 1'b0);
    entries.push_back(E_PROF + p);
    seq_push(1'b1, A_PROF + 8 * p, value[31:0]);
    seq_push(1'b1, A_PROF + 8 * p + 4, value[63:32]);
    seq_push(1'b0, A_STATUS, 32'h0);
    bad = seq_count;
    seq_push(1'b1, A_GROUP + 2, 32'h0);
    do begin
      i = rand_range(1, 63);
    end while (inst_used[i]);
    inst_used[i] = 1'b1;
    value = {rand32(), rand32()};
    sh_begin(E_PSTATE + i, value, 1'b0);
    entries.push_back(E_PSTATE + i);
    seq_push(1'b1, A_PSTATE + 8 * i, value[31:0]);
    seq_push(1'b1, A_PSTATE + 8 * i + 4, value[63:32]);
    seq_push(1'b0, A_ID, 32'h0);
    ahb_sequence(seq_count);
    foreach (entries[k])
      sh_end(entries[k]);
    for (int k = 0; k < seq_count; k++) begin
      if (seq_result[k] != ((k == bad) ? AHB_ERROR : AHB_OKAY))
        fail($sformatf("back-to-back transfer %0d at 0x%05h answered %s", k, seq_addr[k],
                       choose(seq_result[k] == AHB_ERROR, "ERROR", "OKAY")));
      else if (!seq_write[k] && seq_addr[k] == A_ID && seq_rdata[k] != ID_VALUE)
        fail($sformatf("back-to-back ID read gives 0x%08h", seq_rdata[k]));
      else if (!seq_write[k] && seq_addr[k] == A_STATUS && seq_rdata[k][0])
        fail("back-to-back STATUS read shows the core in reset");
    end

    // Read every entry back, back to back as well
    seq_count = 0;
    foreach (entries[k]) begin
      int e /* verilator public */;
      e = entries[k];
      if (e < E_NODE) begin
        seq_push(1'b0, A_GROUP + 4 * (e - E_GROUP), 32'h0);
      end else if (e < E_VLAN) begin
        seq_push(1'b0, A_NODE + 8 * (e - E_NODE), 32'h0);
        seq_push(1'b0, A_NODE + 8 * (e - E_NODE) + 4, 32'h0);
      end else if (e < E_PROF) begin
        seq_push(1'b0, A_PSTATE + 8 * (e - E_PSTATE), 32'h0);
        seq_push(1'b0, A_PSTATE + 8 * (e - E_PSTATE) + 4, 32'h0);
      end else begin
        seq_push(1'b0, A_PROF + 8 * (e - E_PROF), 32'h0);
        seq_push(1'b0, A_PROF + 8 * (e - E_PROF) + 4, 32'h0);
      end
    end
    ahb_sequence(seq_count);
    seq_count = 0;
    foreach (entries[k]) begin
      int e /* verilator public */;
      logic [63:0] expected /* verilator public */;
      logic [63:0] seen /* verilator public */;
      e = entries[k];
      expected = sh_latest(e);
      if (e < E_NODE) begin
        seen = {48'd0, seq_rdata[seq_count][15:0]};
        seq_count++;
      end else begin
        seen = {seq_rdata[seq_count + 1], seq_rdata[seq_count]};
        seq_count += 2;
      end
      if (seen != expected)
        fail($sformatf("%s reads %h after back-to-back writes, expected %h", entry_name(e), seen, expected));
    end
    note($sformatf("control: %0d back-to-back writes and reads agree", entries.size()));
  endtask

  // Copies to the source port, routed and bridged

  static function logic [25:0] fixed_copy(input int port, input int vlan);
    return {8'(prof_ids[rand_range(0, prof_ids.size() - 1)]), 12'(vlan), 6'(port)};
  endfunction

  // Outcome of one copy of a packet from `source`, from the tables as written
  static function int source_outcome(input logic [25:0] copy, input int source);
    logic [63:0] state;
    if (eqm_now[copy[5:0]])
      return DROP_CONG;
    if (int'(copy[5:0]) == source)
      return DROP_SRC;
    state = sh_latest(E_PSTATE + int'(sh_latest(E_VLAN + int'(copy[17:6]))[5:0]));
    return state[copy[5:0]] ? SENT : DROP_STATE;
  endfunction

  // Write a list whose nodes take `sizes` copies each from `copies`, in order
  static task write_list(input logic [25:0] copies [$], input int sizes [$], output int head);
    int next /* verilator public */;
    int at /* verilator public */;
    logic [63:0] node /* verilator public */;
    next = 0;
    at = copies.size();
    for (int k = sizes.size() - 1; k >= 0; k--) begin
      int n /* verilator public */;
      n = alloc_node();
      at -= sizes[k];
      node = {rand32(), rand32()};
      node[25:0] = copies[at];
      node[26] = sizes[k] == 2;
      if (sizes[k] == 2)
        node[52:27] = copies[at + 1];
      node[63:53] = 11'(next);
      write_node(n, node, 1'b0);
      next = n;
    end
    head = next;
  endtask

  static task test_source_port();
    string shape_text [4] = '{"first, in lane 0", "last, in lane 1", "in both lanes of one node",
                              "last, alone in lane 0"};
    string state_text [4] = '{"forwarding", "forwarding", "blocked", "blocked"};
    int shape [10] = '{0, 0, 1, 1, 2, 2, 2, 2, 3, 3};
    int first_vlan [10] = '{0, 2, 1, 3, 0, 2, 1, 3, 0, 2};
    int second_vlan [10] = '{0, 0, 0, 0, 1, 3, 2, 0, 0, 0};
    logic [25:0] copies [10][$];
    int groups [$];
    int vlans [4] /* verilator public */;
    int group [10][2] /* verilator public */;
    int heads [10] /* verilator public */;
    int total [4] /* verilator public */;
    int source /* verilator public */;
    int blocking /* verilator public */;
    int filler /* verilator public */;
    int long_group /* verilator public */;
    int accepted /* verilator public */;
    int others [2] /* verilator public */;
    logic [63:0] taken /* verilator public */;
    start_up(0);
    setup_instances(1, 0);
    setup_vlans(4, 1);
    setup_profiles(4);
    group_used[20] = 1'b1;
    group_used[21] = 1'b1;

    // Run the framing steps first, because the bench has room for twelve runs only
    framing_steps();
    copy_log_on = 1'b1;
    source_pair();

    // VLANs 0 and 1 forward every port, VLANs 2 and 3 map to an instance that blocks only the source port
    source = rand_range(0, 63);
    do begin
      blocking = rand_range(0, 63);
    end while (inst_used[blocking]);
    inst_used[blocking] = 1'b1;
    write_pstate(blocking, ~(64'd1 << source));
    vlans[0] = vlan_ids[0];
    vlans[1] = vlan_ids[1];
    for (int k = 2; k < 4; k++) begin
      do begin
        vlans[k] = rand_range(0, 4095);
      end while (vlan_used[vlans[k]]);
      vlan_used[vlans[k]] = 1'b1;
      write_vlan(vlans[k], {2'(rand32()), 6'(blocking)});
    end
    taken = 64'd1 << source;
    for (int k = 0; k < 2; k++) begin
      others[k] = int'(pick_port(taken, '1));
      taken[others[k]] = 1'b1;
    end

    // Ten lists, each shared by a routed and a bridged group
    note($sformatf("source_port: source port %0d, ten lists each read by a routed and a bridged group", source));
    for (int l = 0; l < 10; l++) begin
      int sizes [$];
      int head /* verilator public */;
      logic [25:0] to_source /* verilator public */;
      to_source = fixed_copy(source, vlans[first_vlan[l]]);
      case (shape[l])
        0: begin
          copies[l] = '{to_source, fixed_copy(others[0], vlans[0]), fixed_copy(others[1], vlans[1])};
          sizes = '{2, 1};
        end
        1: begin
          copies[l] = '{fixed_copy(others[0], vlans[0]), fixed_copy(others[1], vlans[1]), to_source};
          sizes = '{1, 2};
        end
        2: begin
          copies[l] = '{fixed_copy(others[0], vlans[0]), to_source, fixed_copy(source, vlans[second_vlan[l]]),
                        fixed_copy(others[1], vlans[1])};
          sizes = '{1, 2, 1};
        end
        default: begin
          copies[l] = '{fixed_copy(others[0], vlans[0]), fixed_copy(others[1], vlans[1]), to_source};
          sizes = '{2, 1};
        end
      endcase
      write_list(copies[l], sizes, head);
      heads[l] = head;
      for (int r = 0; r < 2; r++) begin
        group[l][r] = free_group();
        write_group(group[l][r], {3'(rand32()), r == 0, 1'b1, 11'(head)}, 1'b0);
        groups.push_back(group[l][r]);
      end
    end

    // One packet at a time, each copy checked for its outcome, port, edits and counter. The counts
    // start from those left by the framing steps.
    total[SENT] = exp_copy_out;
    total[DROP_CONG] = exp_drop[DROP_CONG];
    total[DROP_SRC] = exp_drop[DROP_SRC];
    total[DROP_STATE] = exp_drop[DROP_STATE];
    for (int phase = 0; phase < 2; phase++) begin
      set_eqm((phase == 1) ? 64'd1 << source : '0);
      note($sformatf("source_port: one packet per group from port %0d, port %0d %s", source, source,
                     choose(phase == 1, "congested", "not congested")));
      for (int l = 0; l < 10; l++) begin
        for (int r = 0; r < 2; r++) begin
          int id /* verilator public */;
          int kind /* verilator public */;
          int first /* verilator public */;
          int count [4] /* verilator public */;
          int ports [$];
          bit keeps [$];
          string state /* verilator public */;
          id = new_packet(group[l][r], source);
          kind = 2 * rand_range(0, 1);
          p_hdr[id] = make_header(kind);
          p_hdr[id][8 * (kind == 0 ? 22 : 26) +: 8] = 8'(rand_range(1, 255));
          first = copy_descs.size();
          send(id);
          wait_quiet(2000, "source_port");
          for (int k = 0; k < 4; k++)
            count[k] = 0;
          foreach (copies[l][j]) begin
            int outcome /* verilator public */;
            outcome = source_outcome(copies[l][j], source);
            count[outcome]++;
            total[outcome]++;
            if (outcome == SENT) begin
              ports.push_back(int'(copies[l][j][5:0]));
              keeps.push_back(sh_latest(E_PROF + int'(copies[l][j][25:18]))[53]);
            end
          end
          state = state_text[first_vlan[l]];
          if (shape[l] == 2 && first_vlan[l] / 2 != second_vlan[l] / 2)
            state = {state, " then ", state_text[second_vlan[l]]};
          else if (shape[l] == 2)
            state = {"both ", state};
          if (copy_descs.size() - first != ports.size()) begin
            fail($sformatf("source_port: %s group, source port %s, %s: %0d copies sent, expected %0d",
                           choose(r == 0, "routed", "bridged"), shape_text[shape[l]], state,
                           copy_descs.size() - first, ports.size()));
          end else begin
            foreach (ports[j]) begin
              logic [63:0] desc /* verilator public */;
              desc = copy_descs[first + j];
              if (int'(desc[51:46]) != ports[j])
                fail($sformatf("source_port: copy %0d sent to port %0d, expected port %0d", j, desc[51:46],
                               ports[j]));
              if (desc[55:54] != {r == 0, r == 0 && !keeps[j]})
                fail($sformatf("source_port: copy %0d to port %0d has MAC and TTL edit bits %b", j, desc[51:46],
                               desc[55:54]));
            end
          end
          reg_expect(A_COPY_OUT, '1, total[SENT], "COPY_OUT");
          reg_expect(A_DROP_CONG, '1, total[DROP_CONG], "DROP_CONG");
          reg_expect(A_DROP_SRC, '1, total[DROP_SRC], "DROP_SRC");
          reg_expect(A_DROP_STATE, '1, total[DROP_STATE], "DROP_STATE");
          note($sformatf("source_port: %s, source port %s, %s%s: %0d sent, DROP_CONG %0d, DROP_SRC %0d, %s %0d",
                         choose(r == 0, "routed", "bridged"), shape_text[shape[l]], state,
                         choose(phase == 1, ", congested", ""), count[SENT], count[DROP_CONG], count[DROP_SRC],
                         "DROP_STATE", count[DROP_STATE]));
        end
      end
      check_counters($sformatf("source_port phase %0d", phase));
    end
    set_eqm('0);

    // A routed list of 16 copies whose last copy, to the source port, is dropped, so that one slot has 15
    // copies in flight and one dropped behind them
    begin
      logic [25:0] long_copies [$];
      int sizes [$];
      int head /* verilator public */;
      logic [63:0] ports /* verilator public */;
      ports = 64'd1 << source;
      for (int k = 0; k < 15; k++) begin
        int port /* verilator public */;
        port = int'(pick_port(ports, '1));
        ports[port] = 1'b1;
        long_copies.push_back(fixed_copy(port, vlans[k % 2]));
      end
      long_copies.push_back(fixed_copy(source, vlans[0]));
      sizes = '{2, 2, 2, 2, 2, 2, 2, 2};
      write_list(long_copies, sizes, head);
      long_group = free_group();
      write_group(long_group, {3'(rand32()), 1'b1, 1'b1, 11'(head)}, 1'b0);
    end

    // Fill every slot with packets whose last copy, to the source port, is dropped, the first of 16 copies
    note("source_port: credits held, 72 routed packets whose last copy goes to the source port, the first of 16 copies");
    filler = free_group();
    build_group(filler, 1, 1'b0, 1'b0, ~(64'd1 << source), -1);
    credit_hold = 1'b1;
    for (int k = 0; k < EG_CREDITS; k++)
      send(new_packet(filler, source));
    wait_copies(copies_seen + EG_CREDITS, 2000, "source_port");
    accepted = exp_pkt_in;
    send(new_packet(long_group, source));
    for (int k = 1; k < SLOTS + 8; k++)
      send(new_packet(group[(k % 2 == 0) ? 8 : 2][0], source));
    wait_clk(600);
    if (exp_pkt_in - accepted != SLOTS)
      fail($sformatf("source_port: %0d packets taken with every copy stalled, expected %0d", exp_pkt_in - accepted,
                     SLOTS));
    else
      note($sformatf("source_port: exactly %0d packets taken, one in every slot", SLOTS));
    credit_hold = 1'b0;
    wait_quiet(20000, "source_port");
    check_counters("source_port after the slots were filled");

    // Stream the 16-copy list, so that every slot in turn holds 15 copies in flight and a dropped one
    note("source_port: 96 packets of the 16-copy list back to back");
    accepted = exp_pkt_in;
    for (int k = 0; k < 96; k++)
      send(new_packet(long_group, source));
    wait_accepted(accepted + 96, 20000, "source_port");
    wait_quiet(20000, "source_port");
    check_counters("source_port after the 16-copy packets");

    // Reuse the slots under traffic of every list
    note("source_port: 192 packets of all twenty groups from the source port, back to back, credit stalls");
    stall_on = 1'b1;
    fork
      credit_stalls(150);
    join_none
    accepted = exp_pkt_in;
    for (int k = 0; k < 3 * SLOTS; k++)
      send(new_packet(groups[rand_range(0, groups.size() - 1)], source));
    wait_accepted(accepted + 3 * SLOTS, 20000, "source_port");
    stall_on = 1'b0;
    credit_hold = 1'b0;
    wait_quiet(20000, "source_port");
    check_counters("source_port");

    // The first list starts with a copy to the source port in a forwarding VLAN
    begin
      int sent /* verilator public */;
      sent = 0;
      foreach (copies[0][j])
        sent += int'(source_outcome(copies[0][j], source) == SENT);
      routed_flip(heads[0], long_group, source, sent);
    end
  endtask

  // Groups 20 (routed) and 21 (bridged) share the list {(5, a), (9, b)}, {(12, c), (5, b)}, {(5, c)}, which
  // names port 5 in both lanes and in three VLANs. Of 40 packets, alternating, 30 come from port 5: all 20
  // of group 20 and every other one of group 21. The rest come from a port outside the list.
  static task source_pair();
    string counter_text [4] = '{"DROP_CONG", "DROP_SRC", "DROP_STATE", "COPY_OUT"};
    logic [31:0] counter_addr [4] = '{A_DROP_CONG, A_DROP_SRC, A_DROP_STATE, A_COPY_OUT};
    int expected [4] = '{0, 90, 0, 110};
    logic [25:0] copies [$];
    int sizes [$];
    logic [31:0] count_start [4] /* verilator public */;
    logic [31:0] count_end [4] /* verilator public */;
    int vlan [3] /* verilator public */;
    int from_five [64] /* verilator public */;
    int from_other [64] /* verilator public */;
    int head /* verilator public */;
    int other /* verilator public */;
    int first /* verilator public */;
    logic [63:0] ports /* verilator public */;
    for (int k = 0; k < 3; k++)
      vlan[k] = vlan_ids[k];
    ports = (64'd1 << 5) | (64'd1 << 9) | (64'd1 << 12);
    other = int'(pick_port(ports, '1));
    copies = '{fixed_copy(5, vlan[0]), fixed_copy(9, vlan[1]), fixed_copy(12, vlan[2]), fixed_copy(5, vlan[1]),
               fixed_copy(5, vlan[2])};
    sizes = '{2, 2, 1};
    write_list(copies, sizes, head);
    write_group(20, {3'(rand32()), 1'b1, 1'b1, 11'(head)}, 1'b0);
    write_group(21, {3'(rand32()), 1'b0, 1'b1, 11'(head)}, 1'b0);
    grp_ports[20] = ports;
    grp_ports[21] = ports;
    note($sformatf("source_port: groups 20 routed and 21 bridged on one list, (5, %0d) (9, %0d), (12, %0d) (5, %0d), (5, %0d), 40 packets, 30 from port 5 and 10 of group 21 from port %0d",
                   vlan[0], vlan[1], vlan[2], vlan[1], vlan[2], other));

    // Send the packets back to back, every port forwarding and no congestion
    for (int k = 0; k < 4; k++)
      reg_read(counter_addr[k], count_start[k]);
    first = copy_descs.size();
    for (int k = 0; k < 40; k++) begin
      int g /* verilator public */;
      g = (k % 2 == 0) ? 20 : 21;
      send(new_packet(g, (g == 20 || (k / 2) % 2 == 0) ? 5 : other));
    end
    wait_quiet(5000, "source_port");

    // Check the ports of the copies and the counters
    foreach (from_five[p]) begin
      from_five[p] = 0;
      from_other[p] = 0;
    end
    for (int k = first; k < copy_descs.size(); k++) begin
      int id /* verilator public */;
      id = ptr_to_id[copy_descs[k][31:0]];
      if (p_desc[id][17:12] == 6'd5)
        from_five[copy_descs[k][51:46]]++;
      else
        from_other[copy_descs[k][51:46]]++;
    end
    if (from_five[5] != 0)
      fail($sformatf("source_port: %0d copies of packets from port 5 left on port 5", from_five[5]));
    if (from_five[9] != 30 || from_five[12] != 30)
      fail($sformatf("source_port: packets from port 5 sent %0d copies to port 9 and %0d to port 12, expected 30 each",
                     from_five[9], from_five[12]));
    if (from_other[5] != 30 || from_other[9] != 10 || from_other[12] != 10)
      fail($sformatf("source_port: packets from port %0d sent %0d, %0d and %0d copies to ports 5, 9 and 12, expected 30, 10 and 10",
                     other, from_other[5], from_other[9], from_other[12]));
    for (int k = 0; k < 4; k++) begin
      reg_read(counter_addr[k], count_end[k]);
      if (count_end[k] - count_start[k] != 32'(expected[k]))
        fail($sformatf("source_port: %s rose by %0d over the 40 packets, expected %0d", counter_text[k],
                       count_end[k] - count_start[k], expected[k]));
    end
    note($sformatf("source_port: packets from port 5 sent %0d copies to port 5, %0d to port 9 and %0d to port 12; DROP_SRC +%0d, COPY_OUT +%0d, DROP_CONG +%0d, DROP_STATE +%0d",
                   from_five[5], from_five[9], from_five[12], count_end[1] - count_start[1], count_end[3] - count_start[3],
                   count_end[0] - count_start[0], count_end[2] - count_start[2]));
    check_counters("source_port after groups 20 and 21");
  endtask

  // Flip the routed bit of a group by AHB-Lite while its packets, each with a copy to its source port, are in
  // flight. A packet accepted after a write's OKAY must take the new bit; one accepted before may take either;
  // all copies of a packet follow one bit; and the packets take each new bit in acceptance order. The copy to
  // the source port is dropped under either bit, so every packet sends `sent` copies.
  static task routed_flip(input int head, input int long_group, input int source, input int sent);
    int ids [$];
    longint okay [$];
    longint started [$];
    bit value [$];
    int in_flight [$];
    bit bit_of [int];
    int copies_of [int];
    int flip_group /* verilator public */;
    int version /* verilator public */;
    int last_seq /* verilator public */;
    bit flipping /* verilator public */;
    bit heavy /* verilator public */;
    logic [15:0] entry /* verilator public */;
    int accepted [FLIPS+1] /* verilator public */;
    int early [FLIPS+1] /* verilator public */;
    longint earliest [FLIPS+1] /* verilator public */;
    flip_group = free_group();
    entry = {3'(rand32()), 1'b1, 1'b1, 11'(head)};
    write_group(flip_group, entry, 1'b0);
    okay.push_back(-1);
    started.push_back(-1);
    value.push_back(1'b1);
    note($sformatf("source_port: GROUP[%0d] routed bit flipped %0d times by AHB-Lite under its packets, with and without the 16-copy list, credit stalls",
                   flip_group, FLIPS));

    // Packets from the source port. Before every other flip a third of them are of the 16-copy list, which
    // keeps the walker busy so that group reads come late. Before the others only the group's own packets
    // run, and their group reads follow their acceptance closely.
    flipping = 1'b1;
    heavy = 1'b0;
    stall_on = 1'b1;
    fork
      credit_stalls(150);
    join_none
    fork
      while (flipping) begin
        int g /* verilator public */;
        int id /* verilator public */;
        g = (heavy && rand_range(0, 2) == 0) ? long_group : flip_group;
        id = new_packet(g, source);
        if (g == flip_group)
          ids.push_back(id);
        send(id);
        while (flipping && (drv_q.size() >= 2 || open_packets() >= 24))
          @(posedge clk);
      end
      begin
        for (int f = 1; f <= FLIPS; f++) begin
          int busy /* verilator public */;
          heavy = f % 2 == 1;
          wait_clk(rand_range(150, 350));
          busy = 0;
          foreach (ids[k])
            busy += int'(p_state[ids[k]] == PS_PENDING);
          in_flight.push_back(busy);
          entry[12] = ~entry[12];
          started.push_back(cyc);
          write_group(flip_group, entry, 1'b0);
          okay.push_back(group_okay_cycle);
          value.push_back(entry[12]);
        end
        wait_clk(200);
        flipping = 1'b0;
      end
    join
    stall_on = 1'b0;
    credit_hold = 1'b0;
    wait_quiet(20000, "source_port");
    check_counters("source_port after the routed bit flips");

    // The bit each packet took, from its copies
    foreach (copy_descs[k]) begin
      if (ptr_to_id.exists(copy_descs[k][31:0])) begin
        int id /* verilator public */;
        id = ptr_to_id[copy_descs[k][31:0]];
        if (p_desc[id][11:0] == 12'(flip_group)) begin
          if (!copies_of.exists(id)) begin
            copies_of[id] = 0;
            bit_of[id] = copy_descs[k][55];
          end else if (bit_of[id] != copy_descs[k][55]) begin
            fail($sformatf("source_port: packet %0d of GROUP[%0d] has routed and bridged copies", id, flip_group));
          end
          copies_of[id]++;
        end
      end
    end

    // Give each packet, in acceptance order, the first version with its bit that is no older than the last
    // version taken and no older than the last OKAY before its acceptance. No version may start its write
    // after the packet's first copy has left.
    for (int f = 0; f <= FLIPS; f++) begin
      accepted[f] = 0;
      early[f] = 0;
      earliest[f] = 0;
    end
    version = 0;
    last_seq = -1;
    foreach (ids[k]) begin
      int id /* verilator public */;
      int after /* verilator public */;
      id = ids[k];
      if (!copies_of.exists(id)) begin
        fail($sformatf("source_port: packet %0d of GROUP[%0d] sent no copy", id, flip_group));
        continue;
      end
      if (copies_of[id] != sent)
        fail($sformatf("source_port: %s packet %0d of GROUP[%0d] sent %0d copies, expected %0d",
                       choose(bit_of[id], "routed", "bridged"), id, flip_group, copies_of[id], sent));
      if (p_seq[id] <= last_seq)
        fail("source_port: bench lost the acceptance order of the flipped group");
      last_seq = p_seq[id];
      after = 0;
      for (int f = 1; f <= FLIPS; f++) begin
        if (okay[f] < p_accept[id])
          after = f;
      end
      accepted[after]++;
      if (version < after)
        version = after;
      if (value[version] != bit_of[id])
        version++;
      if (version > FLIPS || started[version] >= first_copy_cycle[id]) begin
        fail($sformatf("source_port: packet %0d of GROUP[%0d], accepted in cycle %0d after %0d OKAYs, first copy in cycle %0d, takes routed bit %0d out of the window",
                       id, flip_group, p_accept[id], after, first_copy_cycle[id], bit_of[id]));
        version = after;
      end else if (version > after) begin
        early[after + 1]++;
        if (okay[after + 1] - p_accept[id] > earliest[after + 1])
          earliest[after + 1] = okay[after + 1] - p_accept[id];
      end
    end
    for (int f = 1; f <= FLIPS; f++)
      note($sformatf("source_port: flip %0d to %s%s with %0d packets in flight, OKAY after cycle %0d: %0d packets accepted since the last OKAY, %0d took the new bit, up to %0d cycles before the OKAY",
                     f, choose(value[f], "routed", "bridged"), choose(f % 2 == 1, " beside the 16-copy list", ""),
                     in_flight[f-1], okay[f], accepted[f-1], early[f], earliest[f]));
    note($sformatf("source_port: %0d packets of GROUP[%0d] each on one routed bit, in acceptance order, %0d accepted after the last OKAY",
                   ids.size(), flip_group, accepted[FLIPS]));
  endtask

  // Keep TTL (profile bit 53)

  // Tag operation performed for a profile's operation on a header
  static function logic [1:0] performed_op(input logic [1:0] op, input bit with_tag);
    case (op)
      OP_REPLACE: return with_tag ? OP_REPLACE : OP_INSERT;
      OP_STRIP:   return with_tag ? OP_STRIP : OP_KEEP;
      default:    return op;
    endcase
  endfunction

  // IPv4 header with a valid checksum, or a non-IPv4 one (IPv6 untagged, ARP tagged), with `ttl` at the TTL's place
  static function logic [1023:0] keep_header(input bit with_tag, input bit ipv4, input logic [7:0] ttl);
    logic [1023:0] h;
    int ip;
    ip = with_tag ? 18 : 14;
    h = make_header(with_tag ? (ipv4 ? 2 : 5) : (ipv4 ? 0 : 4));
    h[8*(ip+8) +: 8] = ttl;
    return ipv4 ? ip_checksum(h, ip) : h;
  endfunction

  // Fields of a copy that break the editing rules for one profile, or an empty string
  static function string keep_check(input int id, input logic [63:0] prof, input bit routed,
                                    input logic [1023:0] h, input logic [63:0] desc);
    logic [1023:0] hin;
    logic [1:0] op;
    logic [7:0] ttl;
    bit with_tag;
    bit ipv4;
    bit edited;
    int ip;
    int ether;
    string why;
    hin = p_hdr[id];
    why = "";
    with_tag = hdr_byte(hin, 12) == 8'h81 && hdr_byte(hin, 13) == 8'h00;
    ether = with_tag ? 16 : 12;
    ipv4 = hdr_byte(hin, ether) == 8'h08 && hdr_byte(hin, ether + 1) == 8'h00 && hdr_byte(hin, ether + 2) >> 4 == 4'd4;
    ttl = hdr_byte(hin, ether + 10);
    edited = routed && ipv4 && ttl != 8'd0 && !prof[53];
    op = performed_op(prof[49:48], with_tag);
    if (desc[53:52] != op)
      why = {why, $sformatf(" operation %0d, expected %0d;", desc[53:52], op)};
    ip = ether + 2 + ((op == OP_INSERT) ? 4 : (op == OP_STRIP) ? -4 : 0);
    if (hdr_byte(h, ip + 8) != (edited ? ttl - 8'd1 : ttl))
      why = {why, $sformatf(" TTL %0d, expected %0d;", hdr_byte(h, ip + 8), edited ? ttl - 8'd1 : ttl)};
    if (edited && !ip_valid(h, ip))
      why = {why, $sformatf(" checksum %h does not sum to FFFF;", h[8*(ip+10) +: 16])};
    if (!edited && h[8*(ip+10) +: 16] != hin[8*(ether+12) +: 16])
      why = {why, $sformatf(" checksum %h changed from %h;", h[8*(ip+10) +: 16], hin[8*(ether+12) +: 16])};
    if (desc[54] != edited)
      why = {why, $sformatf(" TTL-edited bit %0d;", desc[54])};
    if (desc[55] != routed)
      why = {why, $sformatf(" MAC-edited bit %0d;", desc[55])};
    for (int j = 0; j < 6; j++) begin
      if (hdr_byte(h, 6 + j) != (routed ? prof[8*(5-j) +: 8] : hdr_byte(hin, 6 + j))) begin
        why = {why, $sformatf(" source MAC %h, expected %h;", h[8*6 +: 48],
                              routed ? {prof[7:0], prof[15:8], prof[23:16], prof[31:24], prof[39:32], prof[47:40]} :
                                       hin[8*6 +: 48])};
        break;
      end
    end
    return why;
  endfunction

  static function string header_text(input int id);
    logic [1023:0] h;
    bit with_tag;
    int ether;
    h = p_hdr[id];
    with_tag = hdr_byte(h, 12) == 8'h81 && hdr_byte(h, 13) == 8'h00;
    ether = with_tag ? 16 : 12;
    if (hdr_byte(h, ether) != 8'h08 || hdr_byte(h, ether + 1) != 8'h00)
      return $sformatf("%s non-IPv4", choose(with_tag, "tagged", "untagged"));
    return $sformatf("%s IPv4 TTL %0d", choose(with_tag, "tagged", "untagged"), hdr_byte(h, ether + 10));
  endfunction

  // The edits run, then directed keep-TTL cases and a profile rewritten under traffic
  static task test_keep_ttl();
    int ttls [4] = '{0, 1, 16, 255};
    string op_text [4] = '{"keep", "insert", "replace", "strip"};
    logic [25:0] copies [$];
    int sizes [$];
    int ids [$];
    int count [int];
    int case_of [int];
    logic [63:0] profs [8] /* verilator public */;
    int prof_index [8] /* verilator public */;
    int port_copy [64] /* verilator public */;
    int group [2] /* verilator public */;
    int head /* verilator public */;
    int source /* verilator public */;
    int vlan /* verilator public */;
    int kept [2][2][5] /* verilator public */;
    int edited [2][2][5] /* verilator public */;
    int insert_kept /* verilator public */;
    logic [63:0] ports /* verilator public */;

    // Run the edits first, because the design file already lists twelve runs, the most that sign-off takes
    test_edits();
    do begin
      vlan = rand_range(1, 4094);
    end while (vlan_used[vlan]);
    vlan_used[vlan] = 1'b1;
    write_vlan(vlan, {2'(rand32()), 6'(inst_ids[0])});

    // Write eight profiles, one for each tag operation with keep TTL set and clear, reserved bits random
    note("keep_ttl: eight profiles, each tag operation with bit 53 set and clear, each copy on its own port");
    ports = '0;
    foreach (port_copy[p])
      port_copy[p] = -1;
    for (int c = 0; c < 8; c++) begin
      int port /* verilator public */;
      do begin
        prof_index[c] = rand_range(0, 255);
      end while (prof_used[prof_index[c]]);
      prof_used[prof_index[c]] = 1'b1;
      profs[c] = random_profile();
      profs[c][49:48] = 2'(c % 4);
      profs[c][53] = c >= 4;
      write_prof(prof_index[c], profs[c]);
      port = int'(pick_port(ports, '1));
      ports[port] = 1'b1;
      port_copy[port] = c;
      copies.push_back({8'(prof_index[c]), 12'(vlan), 6'(port)});
    end
    source = int'(pick_port(ports, '1));
    sizes = '{2, 2, 2, 2};
    write_list(copies, sizes, head);
    for (int r = 0; r < 2; r++) begin
      group[r] = free_group();
      grp_ports[group[r]] = ports;
      write_group(group[r], {3'(rand32()), r == 0, 1'b1, 11'(head)}, 1'b0);
    end

    // Send routed and bridged packets, untagged and tagged, IPv4 at each TTL and one non-IPv4 header
    note("keep_ttl: routed and bridged packets, untagged and tagged, IPv4 at TTLs 0, 1, 16 and 255, and non-IPv4");
    log_hdrs.delete();
    log_descs.delete();
    hdr_log_on = 1'b1;
    for (int tag = 0; tag < 2; tag++) begin
      for (int t = 0; t < 5; t++) begin
        for (int r = 0; r < 2; r++) begin
          int id /* verilator public */;
          id = new_packet(group[r], source);
          p_hdr[id] = keep_header(tag == 1, t < 4, (t < 4) ? 8'(ttls[t]) : 8'd16);
          ids.push_back(id);
          count[id] = 0;
          case_of[id] = t;
          kept[r][tag][t] = 0;
          edited[r][tag][t] = 0;
          send(id);
        end
      end
    end
    wait_quiet(5000, "keep_ttl");
    hdr_log_on = 1'b0;
    check_counters("keep_ttl after the directed cases");

    // Check every copy against its own profile
    insert_kept = 0;
    foreach (log_descs[k]) begin
      logic [63:0] desc /* verilator public */;
      int id /* verilator public */;
      int c /* verilator public */;
      int r /* verilator public */;
      int tag /* verilator public */;
      int t /* verilator public */;
      string why;
      desc = log_descs[k];
      if (!ptr_to_id.exists(desc[31:0]) || !count.exists(ptr_to_id[desc[31:0]])) begin
        fail($sformatf("keep_ttl: copy to port %0d of a packet outside the directed cases", desc[51:46]));
        continue;
      end
      id = ptr_to_id[desc[31:0]];
      c = port_copy[desc[51:46]];
      if (c < 0) begin
        fail($sformatf("keep_ttl: packet %0d sent a copy to port %0d, which is not in its list", id, desc[51:46]));
        continue;
      end
      count[id]++;
      r = (p_desc[id][11:0] == 12'(group[0])) ? 0 : 1;
      tag = int'(hdr_byte(p_hdr[id], 12) == 8'h81);
      t = case_of[id];
      why = keep_check(id, profs[c], r == 0, log_hdrs[k], desc);
      if (why != "") begin
        fail($sformatf("keep_ttl: %s %s copy, profile %s with bit 53 %s:%s", choose(r == 0, "routed", "bridged"),
                       header_text(id), op_text[c % 4], choose(profs[c][53], "set", "clear"), why));
        continue;
      end
      if (desc[54])
        edited[r][tag][t]++;
      else
        kept[r][tag][t]++;
      if (r == 0 && tag == 1 && t > 0 && t < 4 && c == 5)
        insert_kept++;
    end
    foreach (ids[k]) begin
      if (count[ids[k]] != 8)
        fail($sformatf("keep_ttl: packet %0d (%s) sent %0d copies, expected 8", ids[k], header_text(ids[k]),
                       count[ids[k]]));
    end
    for (int r = 0; r < 2; r++) begin
      for (int tag = 0; tag < 2; tag++) begin
        for (int t = 0; t < 5; t++) begin
          note($sformatf("keep_ttl: %s %s %s: %0d copies with no TTL edit, %0d with the TTL decremented",
                         choose(r == 0, "routed", "bridged"), choose(tag == 1, "tagged", "untagged"),
                         (t < 4) ? $sformatf("IPv4 TTL %0d", ttls[t]) : "non-IPv4", kept[r][tag][t], edited[r][tag][t]));
          if (edited[r][tag][t] != ((r == 0 && t > 0 && t < 4) ? 4 : 0))
            fail($sformatf("keep_ttl: %0d copies of this kind had their TTL decremented, expected %0d",
                           edited[r][tag][t], (r == 0 && t > 0 && t < 4) ? 4 : 0));
        end
      end
    end
    note($sformatf("keep_ttl: %0d routed tagged IPv4 copies with a live TTL, a tag insert and bit 53 set kept their TTL",
                   insert_kept));
    if (insert_kept != 3)
      fail($sformatf("keep_ttl: %0d routed tagged IPv4 copies with a tag insert and bit 53 set checked, expected 3",
                     insert_kept));

    keep_rewrite(vlan, ports, profs, prof_index);
    for (int c = 0; c < 8; c++)
      check_entry(E_PROF + prof_index[c]);
    note("keep_ttl: every profile reads back as written, reserved bits included");
  endtask

  // Rewrite one profile while its copies are edited, bit 53 alone or the whole profile
  static task keep_rewrite(input int vlan, input logic [63:0] taken, input logic [63:0] fixed [8],
                           input int fixed_index [8]);
    logic [25:0] copies [$];
    int sizes [$];
    int ids [$];
    logic [63:0] value [KEEP_WRITES+1] /* verilator public */;
    longint started [KEEP_WRITES+1] /* verilator public */;
    longint done [KEEP_WRITES+1] /* verilator public */;
    int used [KEEP_WRITES+1] /* verilator public */;
    int in_window [KEEP_WRITES+1] /* verilator public */;
    int took_new [KEEP_WRITES+1] /* verilator public */;
    logic [63:0] list_prof [4] /* verilator public */;
    logic [63:0] ports /* verilator public */;
    int list_port [4] /* verilator public */;
    int prof /* verilator public */;
    int head /* verilator public */;
    int source /* verilator public */;
    int group [2] /* verilator public */;
    bit writing /* verilator public */;
    int checked /* verilator public */;

    // Give copies 0 and 2 the rewritten profile and copies 1 and 3 a fixed one, bit 53 set and clear
    do begin
      prof = rand_range(0, 255);
    end while (prof_used[prof]);
    prof_used[prof] = 1'b1;
    value[0] = random_profile();
    value[0][53] = 1'b0;
    write_prof(prof, value[0]);
    ports = taken;
    for (int c = 0; c < 4; c++) begin
      list_port[c] = int'(pick_port(ports, '1));
      ports[list_port[c]] = 1'b1;
      list_prof[c] = (c == 1) ? fixed[5] : fixed[2];
      copies.push_back({8'((c % 2 == 0) ? prof : (c == 1) ? fixed_index[5] : fixed_index[2]), 12'(vlan),
                        6'(list_port[c])});
    end
    source = int'(pick_port(ports, '1));
    sizes = '{2, 2};
    write_list(copies, sizes, head);
    for (int r = 0; r < 2; r++) begin
      group[r] = free_group();
      grp_ports[group[r]] = ports & ~taken;
      write_group(group[r], {3'(rand32()), r == 0, 1'b1, 11'(head)}, 1'b0);
    end
    for (int f = 1; f <= KEEP_WRITES; f++) begin
      if (f % 4 == 1 || f % 4 == 2) begin
        value[f] = value[f-1];
      end else begin
        value[f] = random_profile();
        value[f][49:48] = value[f-1][49:48] + 2'(rand_range(1, 3));
      end
      value[f][53] = ~value[f-1][53];
    end
    started[0] = -1;
    done[0] = -1;
    note($sformatf("keep_ttl: PROF[%0d] written %0d times under its copies, bit 53 alone or the whole profile, credit stalls",
                   prof, KEEP_WRITES));

    // Keep a few packets in flight, so that each meets at most two versions of the profile
    copy_cycles.delete();
    copy_descs.delete();
    log_hdrs.delete();
    log_descs.delete();
    copy_log_on = 1'b1;
    hdr_log_on = 1'b1;
    writing = 1'b1;
    stall_on = 1'b1;
    fork
      credit_stalls(60);
    join_none
    fork
      while (writing) begin
        int id /* verilator public */;
        int tag /* verilator public */;
        int ttl /* verilator public */;
        tag = rand_range(0, 1);
        case (rand_range(0, 7))
          0: ttl = 0;
          1: ttl = 1;
          2: ttl = 255;
          default: ttl = rand_range(2, 254);
        endcase
        id = new_packet(group[int'(rand_range(0, 3) == 0)], source);
        p_hdr[id] = keep_header(tag == 1, 1'b1, 8'(ttl));
        ids.push_back(id);
        send(id);
        while (writing && (drv_q.size() >= 2 || pending.size() >= 6))
          @(posedge clk);
      end
      begin
        wait_clk(100);
        for (int f = 1; f <= KEEP_WRITES; f++) begin
          started[f] = cyc;
          write_prof(prof, value[f]);
          done[f] = cyc + 1;
          wait_clk(rand_range(80, 160));
        end
        writing = 1'b0;
      end
    join
    stall_on = 1'b0;
    credit_hold = 1'b0;
    wait_quiet(5000, "keep_ttl");
    copy_log_on = 1'b0;
    hdr_log_on = 1'b0;
    check_counters("keep_ttl after the profile rewrites");

    // Match each copy with one whole version of the profile that it may see. It may not see a version whose write
    // began after it left, nor one that a later write replaced before its packet was accepted.
    foreach (used[f]) begin
      used[f] = 0;
      in_window[f] = 0;
      took_new[f] = 0;
    end
    checked = 0;
    foreach (log_descs[k]) begin
      logic [63:0] desc /* verilator public */;
      logic [1087:0] expected /* verilator public */;
      int id /* verilator public */;
      int c /* verilator public */;
      int match /* verilator public */;
      bit routed /* verilator public */;
      string why;
      desc = log_descs[k];
      if (!ptr_to_id.exists(desc[31:0])) begin
        fail($sformatf("keep_ttl: copy to port %0d with unknown pointer %h", desc[51:46], desc[31:0]));
        continue;
      end
      id = ptr_to_id[desc[31:0]];
      routed = p_desc[id][11:0] == 12'(group[0]);
      c = 0;
      while (c < 4 && list_port[c] != int'(desc[51:46]))
        c++;
      if (c == 4) begin
        fail($sformatf("keep_ttl: packet %0d sent a copy to port %0d, which is not in its list", id, desc[51:46]));
        continue;
      end
      checked++;
      if (c % 2 == 1) begin
        why = keep_check(id, list_prof[c], routed, log_hdrs[k], desc);
        if (why != "")
          fail($sformatf("keep_ttl: %s %s copy with the fixed profile, bit 53 %s:%s", choose(routed, "routed", "bridged"),
                         header_text(id), choose(list_prof[c][53], "set", "clear"), why));
        continue;
      end
      match = -1;
      why = "";
      for (int f = 0; f <= KEEP_WRITES; f++) begin
        bit allowed /* verilator public */;
        string field;
        allowed = (f == KEEP_WRITES || p_accept[id] <= done[f+1]) && copy_cycles[k] >= started[f];
        if (!allowed)
          continue;
        field = keep_check(id, value[f], routed, log_hdrs[k], desc);
        expected = edit_copy(p_hdr[id], p_desc[id], 6'(list_port[c]), 12'(vlan), value[f], routed);
        if (field == "" && expected == {desc, log_hdrs[k]}) begin
          match = f;
          break;
        end
        why = {why, $sformatf(" as version %0d:%s", f, (field == "") ? " the header differs elsewhere" : field)};
      end
      if (match < 0) begin
        fail($sformatf("keep_ttl: %s %s copy of packet %0d, accepted in cycle %0d and sent in cycle %0d, is edited with no whole version of PROF[%0d] that it may see;%s",
                       choose(routed, "routed", "bridged"), header_text(id), id, p_accept[id], copy_cycles[k], prof, why));
        continue;
      end
      used[match]++;
      for (int f = 1; f <= KEEP_WRITES; f++) begin
        if (p_accept[id] <= done[f] && copy_cycles[k] >= started[f]) begin
          in_window[f]++;
          if (match >= f)
            took_new[f]++;
        end
      end
    end
    for (int f = 1; f <= KEEP_WRITES; f++) begin
      note($sformatf("keep_ttl: write %0d of PROF[%0d] sets bit 53 to %0d%s in cycles %0d to %0d: %0d copies edited with it, %0d of the %0d copies that could take the old or the new profile took the new",
                     f, prof, value[f][53], choose(f % 4 == 1 || f % 4 == 2, " alone", " with a new MAC and tag operation"),
                     started[f], done[f], used[f], took_new[f], in_window[f]));
      if (used[f] == 0)
        fail($sformatf("keep_ttl: no copy was edited with write %0d of PROF[%0d]", f, prof));
    end
    note($sformatf("keep_ttl: %0d copies of %0d packets checked across the rewrites, each with one whole profile",
                   checked, ids.size()));
    if (checked == 0)
      fail("keep_ttl: no copy left during the profile rewrites");
    check_entry(E_PROF + prof);
  endtask
