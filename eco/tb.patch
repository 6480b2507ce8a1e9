--- a/tb/mre_tb.sv
+++ b/tb/mre_tb.sv
@@ -271,6 +271,7 @@
       "drain":        bench::test_drain();
       "framing":      bench::test_framing();
       "edits":        bench::test_edits();
+      "routed_source": bench::test_routed_source();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/mre_tb_agents.svh
+++ b/tb/mre_tb_agents.svh
@@ -105,8 +105,10 @@
           fail("eg_valid high while the core is in reset");
         copies_seen++;
         last_copy_cycle = cyc;
-        if (copy_log_on)
+        if (copy_log_on) begin
           copy_cycles.push_back(cyc);
+          copy_descs.push_back(eg_desc);
+        end
         if (!core_in_reset) begin
           outstanding++;
           if (outstanding > EG_CREDITS)
--- a/tb/mre_tb_build.svh
+++ b/tb/mre_tb_build.svh
@@ -23,6 +23,7 @@
     traffic_groups.delete();
     traffic_src_hit = 0;
     traffic_gap = 0;
+    same_port_share = 0;
     traffic_sent = 0;
   endfunction
 
--- a/tb/mre_tb_env.svh
+++ b/tb/mre_tb_env.svh
@@ -67,7 +67,8 @@
     end
   endtask
 
-  // Build a list of `copies` copies on distinct ports; pairs_only keeps copy 1 present where it can
+  // Build a list of `copies` copies on distinct ports, apart from the nodes that same_port_share puts on one
+  // port in two VLANs; pairs_only keeps copy 1 present where it can
   static task build_group(input int g, input int copies, input bit routed, input bit pairs_only,
                           input logic [63:0] allowed, input int head);
     int sizes [$];
@@ -99,8 +100,12 @@
       node[25:0] = random_copy(port0);
       if (sizes[k] == 2) begin
         port1 = pick_port(taken, allowed);
+        if (same_port_share > 0 && rand_range(0, 99) < same_port_share)
+          port1 = port0;
         taken[port1] = 1'b1;
         node[52:27] = random_copy(port1);
+        while (port1 == port0 && node[44:33] == node[17:6])
+          node[52:27] = random_copy(port1);
         node[26] = 1'b1;
       end else begin
         node[26] = 1'b0;
--- a/tb/mre_tb_score.svh
+++ b/tb/mre_tb_score.svh
@@ -173,7 +173,7 @@
     if (eqm_now[port]) begin
       it.may_drop = 1'b1;
       it.reason = 2'(DROP_CONG);
-    end else if (port == src) begin
+    end else if (port == src && !routed) begin
       it.may_drop = 1'b1;
       it.reason = 2'(DROP_SRC);
     end else begin
--- a/tb/mre_tb_state.svh
+++ b/tb/mre_tb_state.svh
@@ -10,6 +10,7 @@
   localparam int DROP_CONG  = 0;
   localparam int DROP_SRC   = 1;
   localparam int DROP_STATE = 2;
+  localparam int SENT       = 3;
 
   // Register map
   localparam logic [31:0] A_ID           = 32'h00000;
@@ -122,6 +123,7 @@
   int            target_node_r;
   int            target_inst_r;
   int            b2_group;
+  int            same_port_share;
 
   // Ingress driver
   localparam int D_IDLE  = 0;
@@ -165,6 +167,7 @@
   int            copies_seen;
   longint        last_copy_cycle;
   longint        copy_cycles [$];
+  logic [63:0]   copy_descs [$];
   bit            copy_log_on = 1'b0;
   bit            ready_check_pending = 1'b0;
   int            ready_wait;
--- a/tb/mre_tb_tests.svh
+++ b/tb/mre_tb_tests.svh
@@ -175,7 +175,8 @@
   static task test_mixed();
     logic [63:0] congested /* verilator public */;
     start_up(0);
-    note("mixed: tables with partly blocked instances");
+    note("mixed: tables with partly blocked instances, about a quarter of two-copy nodes on one port in two VLANs");
+    same_port_share = 25;
     setup_base(0, 8);
     setup_instances(2, 40);
     setup_vlans(8, 0);
@@ -1204,12 +1205,17 @@
 
   // Beat framing
   static task test_framing();
-    int groups [$];
-    int id /* verilator public */;
     start_up(0);
     setup_instances(1, 0);
     setup_vlans(4, 1);
     setup_profiles(4);
+    framing_steps();
+  endtask
+
+  // Stray beats and a core reset between two beats, on the tables that the caller set up
+  static task framing_steps();
+    int groups [$];
+    int id /* verilator public */;
     for (int k = 0; k < 3; k++) begin
       int g /* verilator public */;
       g = free_group();
@@ -1444,3 +1450,264 @@
     end
     note($sformatf("control: %0d back-to-back writes and reads agree", entries.size()));
   endtask
+
+  // Routed and bridged copies to the source port
+
+  static function logic [25:0] fixed_copy(input int port, input int vlan);
+    return {8'(prof_ids[rand_range(0, prof_ids.size() - 1)]), 12'(vlan), 6'(port)};
+  endfunction
+
+  // Outcome of one copy of a packet from `source`, from the tables as written
+  static function int source_outcome(input logic [25:0] copy, input bit routed, input int source);
+    logic [63:0] state;
+    if (eqm_now[copy[5:0]])
+      return DROP_CONG;
+    if (int'(copy[5:0]) == source && !routed)
+      return DROP_SRC;
+    state = sh_latest(E_PSTATE + int'(sh_latest(E_VLAN + int'(copy[17:6]))[5:0]));
+    return state[copy[5:0]] ? SENT : DROP_STATE;
+  endfunction
+
+  // Write a list whose nodes take `sizes` copies each from `copies`, in order
+  static task write_list(input logic [25:0] copies [$], input int sizes [$], output int head);
+    int next /* verilator public */;
+    int at /* verilator public */;
+    logic [63:0] node /* verilator public */;
+    next = 0;
+    at = copies.size();
+    for (int k = sizes.size() - 1; k >= 0; k--) begin
+      int n /* verilator public */;
+      n = alloc_node();
+      at -= sizes[k];
+      node = {rand32(), rand32()};
+      node[25:0] = copies[at];
+      node[26] = sizes[k] == 2;
+      if (sizes[k] == 2)
+        node[52:27] = copies[at + 1];
+      node[63:53] = 11'(next);
+      write_node(n, node, 1'b0);
+      next = n;
+    end
+    head = next;
+  endtask
+
+  static task test_routed_source();
+    string shape_text [4] = '{"first, in lane 0", "last, in lane 1", "in both lanes of one node",
+                              "last, alone in lane 0"};
+    string state_text [4] = '{"forwarding", "forwarding", "blocked", "blocked"};
+    int shape [10] = '{0, 0, 1, 1, 2, 2, 2, 2, 3, 3};
+    int first_vlan [10] = '{0, 2, 1, 3, 0, 2, 1, 3, 0, 2};
+    int second_vlan [10] = '{0, 0, 0, 0, 1, 3, 2, 0, 0, 0};
+    logic [25:0] copies [10][$];
+    int groups [$];
+    int vlans [4] /* verilator public */;
+    int group [10][2] /* verilator public */;
+    int total [4] /* verilator public */;
+    int source /* verilator public */;
+    int blocking /* verilator public */;
+    int filler /* verilator public */;
+    int long_group /* verilator public */;
+    int accepted /* verilator public */;
+    int others [2] /* verilator public */;
+    logic [63:0] taken /* verilator public */;
+    start_up(0);
+    setup_instances(1, 0);
+    setup_vlans(4, 1);
+    setup_profiles(4);
+
+    // Run the framing steps first, because the bench has room for twelve runs only
+    framing_steps();
+    copy_log_on = 1'b1;
+
+    // VLANs 0 and 1 forward every port, VLANs 2 and 3 map to an instance that blocks only the source port
+    source = rand_range(0, 63);
+    do begin
+      blocking = rand_range(0, 63);
+    end while (inst_used[blocking]);
+    inst_used[blocking] = 1'b1;
+    write_pstate(blocking, ~(64'd1 << source));
+    vlans[0] = vlan_ids[0];
+    vlans[1] = vlan_ids[1];
+    for (int k = 2; k < 4; k++) begin
+      do begin
+        vlans[k] = rand_range(0, 4095);
+      end while (vlan_used[vlans[k]]);
+      vlan_used[vlans[k]] = 1'b1;
+      write_vlan(vlans[k], {2'(rand32()), 6'(blocking)});
+    end
+    taken = 64'd1 << source;
+    for (int k = 0; k < 2; k++) begin
+      others[k] = int'(pick_port(taken, '1));
+      taken[others[k]] = 1'b1;
+    end
+
+    // Ten lists, each shared by a routed and a bridged group
+    note($sformatf("routed_source: source port %0d, ten lists each read by a routed and a bridged group", source));
+    for (int l = 0; l < 10; l++) begin
+      int sizes [$];
+      int head /* verilator public */;
+      logic [25:0] to_source /* verilator public */;
+      to_source = fixed_copy(source, vlans[first_vlan[l]]);
+      case (shape[l])
+        0: begin
+          copies[l] = '{to_source, fixed_copy(others[0], vlans[0]), fixed_copy(others[1], vlans[1])};
+          sizes = '{2, 1};
+        end
+        1: begin
+          copies[l] = '{fixed_copy(others[0], vlans[0]), fixed_copy(others[1], vlans[1]), to_source};
+          sizes = '{1, 2};
+        end
+        2: begin
+          copies[l] = '{fixed_copy(others[0], vlans[0]), to_source, fixed_copy(source, vlans[second_vlan[l]]),
+                        fixed_copy(others[1], vlans[1])};
+          sizes = '{1, 2, 1};
+        end
+        default: begin
+          copies[l] = '{fixed_copy(others[0], vlans[0]), fixed_copy(others[1], vlans[1]), to_source};
+          sizes = '{2, 1};
+        end
+      endcase
+      write_list(copies[l], sizes, head);
+      for (int r = 0; r < 2; r++) begin
+        group[l][r] = free_group();
+        write_group(group[l][r], {3'(rand32()), r == 0, 1'b1, 11'(head)}, 1'b0);
+        groups.push_back(group[l][r]);
+      end
+    end
+
+    // One packet at a time, each copy checked for its outcome, port, edits and counter. The counts
+    // start from those left by the framing steps.
+    total[SENT] = exp_copy_out;
+    total[DROP_CONG] = exp_drop[DROP_CONG];
+    total[DROP_SRC] = exp_drop[DROP_SRC];
+    total[DROP_STATE] = exp_drop[DROP_STATE];
+    for (int phase = 0; phase < 2; phase++) begin
+      set_eqm((phase == 1) ? 64'd1 << source : '0);
+      note($sformatf("routed_source: one packet per group from port %0d, port %0d %s", source, source,
+                     choose(phase == 1, "congested", "not congested")));
+      for (int l = 0; l < 10; l++) begin
+        for (int r = 0; r < 2; r++) begin
+          int id /* verilator public */;
+          int kind /* verilator public */;
+          int first /* verilator public */;
+          int count [4] /* verilator public */;
+          int ports [$];
+          string state /* verilator public */;
+          id = new_packet(group[l][r], source);
+          kind = 2 * rand_range(0, 1);
+          p_hdr[id] = make_header(kind);
+          p_hdr[id][8 * (kind == 0 ? 22 : 26) +: 8] = 8'(rand_range(1, 255));
+          first = copy_descs.size();
+          send(id);
+          wait_quiet(2000, "routed_source");
+          for (int k = 0; k < 4; k++)
+            count[k] = 0;
+          foreach (copies[l][j]) begin
+            int outcome /* verilator public */;
+            outcome = source_outcome(copies[l][j], r == 0, source);
+            count[outcome]++;
+            total[outcome]++;
+            if (outcome == SENT)
+              ports.push_back(int'(copies[l][j][5:0]));
+          end
+          state = state_text[first_vlan[l]];
+          if (shape[l] == 2 && first_vlan[l] / 2 != second_vlan[l] / 2)
+            state = {state, " then ", state_text[second_vlan[l]]};
+          else if (shape[l] == 2)
+            state = {"both ", state};
+          if (copy_descs.size() - first != ports.size()) begin
+            fail($sformatf("routed_source: %s group, source port %s, %s: %0d copies sent, expected %0d",
+                           choose(r == 0, "routed", "bridged"), shape_text[shape[l]], state,
+                           copy_descs.size() - first, ports.size()));
+          end else begin
+            foreach (ports[j]) begin
+              logic [63:0] desc /* verilator public */;
+              desc = copy_descs[first + j];
+              if (int'(desc[51:46]) != ports[j])
+                fail($sformatf("routed_source: copy %0d sent to port %0d, expected port %0d", j, desc[51:46],
+                               ports[j]));
+              if (desc[55:54] != {2{r == 0}})
+                fail($sformatf("routed_source: copy %0d to port %0d has MAC and TTL edit bits %b", j, desc[51:46],
+                               desc[55:54]));
+            end
+          end
+          reg_expect(A_COPY_OUT, '1, total[SENT], "COPY_OUT");
+          reg_expect(A_DROP_CONG, '1, total[DROP_CONG], "DROP_CONG");
+          reg_expect(A_DROP_SRC, '1, total[DROP_SRC], "DROP_SRC");
+          reg_expect(A_DROP_STATE, '1, total[DROP_STATE], "DROP_STATE");
+          note($sformatf("routed_source: %s, source port %s, %s%s: %0d sent, DROP_CONG %0d, DROP_SRC %0d, %s %0d",
+                         choose(r == 0, "routed", "bridged"), shape_text[shape[l]], state,
+                         choose(phase == 1, ", congested", ""), count[SENT], count[DROP_CONG], count[DROP_SRC],
+                         "DROP_STATE", count[DROP_STATE]));
+        end
+      end
+      check_counters($sformatf("routed_source phase %0d", phase));
+    end
+    set_eqm('0);
+
+    // A routed list of 16 copies that ends on the source port, so that one slot has 16 copies in flight
+    begin
+      logic [25:0] long_copies [$];
+      int sizes [$];
+      int head /* verilator public */;
+      logic [63:0] ports /* verilator public */;
+      ports = 64'd1 << source;
+      for (int k = 0; k < 15; k++) begin
+        int port /* verilator public */;
+        port = int'(pick_port(ports, '1));
+        ports[port] = 1'b1;
+        long_copies.push_back(fixed_copy(port, vlans[k % 2]));
+      end
+      long_copies.push_back(fixed_copy(source, vlans[0]));
+      sizes = '{2, 2, 2, 2, 2, 2, 2, 2};
+      write_list(long_copies, sizes, head);
+      long_group = free_group();
+      write_group(long_group, {3'(rand32()), 1'b1, 1'b1, 11'(head)}, 1'b0);
+    end
+
+    // Fill every slot with packets whose last copy is a routed copy to the source port, the first with 16 copies
+    note("routed_source: credits held, 72 packets that end in a routed copy to the source port, the first of 16 copies");
+    filler = free_group();
+    build_group(filler, 1, 1'b0, 1'b0, ~(64'd1 << source), -1);
+    credit_hold = 1'b1;
+    for (int k = 0; k < EG_CREDITS; k++)
+      send(new_packet(filler, source));
+    wait_copies(copies_seen + EG_CREDITS, 2000, "routed_source");
+    accepted = exp_pkt_in;
+    send(new_packet(long_group, source));
+    for (int k = 1; k < SLOTS + 8; k++)
+      send(new_packet(group[(k % 2 == 0) ? 8 : 2][0], source));
+    wait_clk(600);
+    if (exp_pkt_in - accepted != SLOTS)
+      fail($sformatf("routed_source: %0d packets taken with every copy stalled, expected %0d", exp_pkt_in - accepted,
+                     SLOTS));
+    else
+      note($sformatf("routed_source: exactly %0d packets taken, one in every slot", SLOTS));
+    credit_hold = 1'b0;
+    wait_quiet(20000, "routed_source");
+    check_counters("routed_source after the slots were filled");
+
+    // Stream the 16-copy list, so that every slot in turn holds 16 copies in flight
+    note("routed_source: 96 packets of the 16-copy list back to back");
+    accepted = exp_pkt_in;
+    for (int k = 0; k < 96; k++)
+      send(new_packet(long_group, source));
+    wait_accepted(accepted + 96, 20000, "routed_source");
+    wait_quiet(20000, "routed_source");
+    check_counters("routed_source after the 16-copy packets");
+
+    // Reuse the slots under traffic of every list
+    note("routed_source: 192 packets of all twenty groups from the source port, back to back, credit stalls");
+    stall_on = 1'b1;
+    fork
+      credit_stalls(150);
+    join_none
+    accepted = exp_pkt_in;
+    for (int k = 0; k < 3 * SLOTS; k++)
+      send(new_packet(groups[rand_range(0, groups.size() - 1)], source));
+    wait_accepted(accepted + 3 * SLOTS, 20000, "routed_source");
+    stall_on = 1'b0;
+    credit_hold = 1'b0;
+    wait_quiet(20000, "routed_source");
+    check_counters("routed_source");
+  endtask
