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
    note("mixed: tables with partly blocked instances");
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

  // Packets of one group keep their order at every port and VLAN
  static task test_ordering();
    int long_group /* verilator public */;
    int mid_group /* verilator public */;
    int short_group /* verilator public */;
    start_up(0);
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
    check_counters("drain");
  endtask

  // Beat framing
  static task test_framing();
    int groups [$];
    int id /* verilator public */;
    start_up(0);
    setup_instances(1, 0);
    setup_vlans(4, 1);
    setup_profiles(4);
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
    if (!vector_file("tests/cases/edit_hdr_in.hex") || !vector_file("tests/cases/edit_desc_in.hex") ||
        !vector_file("tests/cases/edit_prof.hex") || !vector_file("tests/cases/edit_copy.hex") ||
        !vector_file("tests/cases/edit_hdr_out.hex") || !vector_file("tests/cases/edit_desc_out.hex"))
      return;
    for (int k = 0; k < VECTORS; k++) begin
      v_hdr_in[k] = 'x;
      v_desc_out[k] = 'x;
    end
    $readmemh("tests/cases/edit_hdr_in.hex", v_hdr_in);
    $readmemh("tests/cases/edit_desc_in.hex", v_desc_in);
    $readmemh("tests/cases/edit_prof.hex", v_prof);
    $readmemh("tests/cases/edit_copy.hex", v_copy);
    $readmemh("tests/cases/edit_hdr_out.hex", v_hdr_out);
    $readmemh("tests/cases/edit_desc_out.hex", v_desc_out);
    if ($isunknown(v_hdr_in[VECTORS-1]) || $isunknown(v_desc_out[VECTORS-1])) begin
      fail("edits: vector files hold fewer than 64 words");
      return;
    end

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
      write_prof(k, v_prof[k]);
      write_node(n, {11'd0, 26'(rand32()), 1'b0, 8'(k), v_copy[k][17:6], v_copy[k][5:0]}, 1'b0);
      write_group(base_group + k, {3'b000, v_copy[k][18], 1'b1, 11'(n)}, 1'b0);
    end

    // One packet at a time, compared with the vector's expected words
    note("edits: 64 vectors through the block");
    mismatches = 0;
    sent = 0;
    vector_mode = 1'b1;
    for (int k = 0; k < VECTORS; k++) begin
      int id /* verilator public */;
      longint start /* verilator public */;
      if (v_desc_in[k][17:12] == v_copy[k][5:0]) begin
        note($sformatf("edits: vector %0d has its source port as egress port, skipped", k));
        continue;
      end
      id = new_packet(base_group + k, 0);
      p_hdr[id] = v_hdr_in[k];
      p_desc[id] = {v_desc_in[k][63:12], 12'(base_group + k)};
      vector_seen = 0;
      send(id);
      start = cyc;
      while (vector_seen == 0 && cyc - start < 200)
        @(posedge clk);
      wait_clk(20);
      sent++;
      if (vector_seen != 1) begin
        fail($sformatf("edits: vector %0d gave %0d copies", k, vector_seen));
      end else if (vector_desc != v_desc_out[k] || vector_hdr != v_hdr_out[k]) begin
        mismatches++;
        fail($sformatf("edits: vector %0d: eg_desc %h, expected %h%s", k, vector_desc, v_desc_out[k],
                       choose(vector_hdr != v_hdr_out[k], ", eg_hdr differs", "")));
      end
    end
    vector_mode = 1'b0;
    note($sformatf("edits: %0d of %0d vectors match", sent - mismatches, sent));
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
