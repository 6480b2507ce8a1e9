--- a/tb/mre_tb.sv
+++ b/tb/mre_tb.sv
@@ -353,6 +353,7 @@
       "framing":      bench::test_framing();
       "edits":        bench::test_edits();
       "routed_source": bench::test_routed_source();
+      "keep_ttl":     bench::test_keep_ttl();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/mre_tb_edit.svh
+++ b/tb/mre_tb_edit.svh
@@ -63,7 +63,7 @@
         e[8*(6+j) +: 8] = prof[8*(5-j) +: 8];
     end
 
-    // Decrement TTL of IPv4 headers of routed groups
+    // Decrement TTL of IPv4 headers of routed groups, unless the profile keeps the TTL
     ether = has_tag ? 16 : 12;
     ipv4 = hdr_byte(h, ether) == 8'h08 && hdr_byte(h, ether+1) == 8'h00 && hdr_byte(h, ether+2) >> 4 == 4'd4;
     ip = ether + 2;
@@ -73,7 +73,7 @@
       ip = ip - 4;
     ttl_done = 1'b0;
     ttl = e[8*(ip+8) +: 8];
-    if (routed && ipv4 && ttl != 8'd0) begin
+    if (routed && ipv4 && ttl != 8'd0 && !prof[53]) begin
       ttl_done = 1'b1;
       e[8*(ip+8) +: 8] = ttl - 8'd1;
       csum = {e[8*(ip+10) +: 8], e[8*(ip+11) +: 8]};
--- a/tb/mre_tb_state.svh
+++ b/tb/mre_tb_state.svh
@@ -128,6 +128,9 @@
   // Routed bit writes in the routed source-port run
   localparam int FLIPS = 8;
 
+  // Profile writes in the keep-TTL run
+  localparam int KEEP_WRITES = 8;
+
   // Ingress driver
   localparam int D_IDLE  = 0;
   localparam int D_GAP0  = 1;
--- a/tb/mre_tb_tests.svh
+++ b/tb/mre_tb_tests.svh
@@ -1266,25 +1266,51 @@
     int mismatches /* verilator public */;
     int model_mismatches /* verilator public */;
     int sent /* verilator public */;
-    if (!vector_file("tests/cases/edit_hdr_in.hex") || !vector_file("tests/cases/edit_desc_in.hex") ||
-        !vector_file("tests/cases/edit_prof.hex") || !vector_file("tests/cases/edit_copy.hex") ||
-        !vector_file("tests/cases/edit_hdr_out.hex") || !vector_file("tests/cases/edit_desc_out.hex"))
+    int kept_count /* verilator public */;
+    string kept_list;
+    if (!vector_file("build/eco2/tests/cases/edit_hdr_in.hex") || !vector_file("build/eco2/tests/cases/edit_desc_in.hex") ||
+        !vector_file("build/eco2/tests/cases/edit_prof.hex") || !vector_file("build/eco2/tests/cases/edit_copy.hex") ||
+        !vector_file("build/eco2/tests/cases/edit_hdr_out.hex") || !vector_file("build/eco2/tests/cases/edit_desc_out.hex"))
       return;
     for (int k = 0; k < VECTORS; k++) begin
       v_hdr_in[k] = 'x;
       v_desc_out[k] = 'x;
     end
-    $readmemh("tests/cases/edit_hdr_in.hex", v_hdr_in);
-    $readmemh("tests/cases/edit_desc_in.hex", v_desc_in);
-    $readmemh("tests/cases/edit_prof.hex", v_prof);
-    $readmemh("tests/cases/edit_copy.hex", v_copy);
-    $readmemh("tests/cases/edit_hdr_out.hex", v_hdr_out);
-    $readmemh("tests/cases/edit_desc_out.hex", v_desc_out);
+    $readmemh("build/eco2/tests/cases/edit_hdr_in.hex", v_hdr_in);
+    $readmemh("build/eco2/tests/cases/edit_desc_in.hex", v_desc_in);
+    $readmemh("build/eco2/tests/cases/edit_prof.hex", v_prof);
+    $readmemh("build/eco2/tests/cases/edit_copy.hex", v_copy);
+    $readmemh("build/eco2/tests/cases/edit_hdr_out.hex", v_hdr_out);
+    $readmemh("build/eco2/tests/cases/edit_desc_out.hex", v_desc_out);
     if ($isunknown(v_hdr_in[VECTORS-1]) || $isunknown(v_desc_out[VECTORS-1])) begin
       fail("edits: vector files hold fewer than 64 words");
       return;
     end
 
+    // Find the vectors whose expected words differ from release 2.1's rule, which ignores bit 53. The count
+    // comes before the per-vector check, so that a copy left with release 2.1's vectors reports it.
+    kept_count = 0;
+    kept_list = "";
+    for (int k = 0; k < VECTORS; k++) begin
+      logic [1087:0] released /* verilator public */;
+      logic [63:0] released_prof /* verilator public */;
+      released_prof = v_prof[k];
+      released_prof[53] = 1'b0;
+      released = edit_copy(v_hdr_in[k], v_desc_in[k], v_copy[k][5:0], v_copy[k][17:6], released_prof, v_copy[k][18]);
+      if (released == {v_desc_out[k], v_hdr_out[k]})
+        continue;
+      if (v_prof[k][53] && released[1024+54] && !v_desc_out[k][54]) begin
+        kept_count++;
+        kept_list = {kept_list, $sformatf(" %0d", k)};
+      end else begin
+        fail($sformatf("edits: vector %0d differs from release 2.1's rule, but not by keeping its TTL under bit 53", k));
+      end
+    end
+    note($sformatf("edits: %0d routed IPv4 vectors keep their TTL under bit 53 where release 2.1 edits it:%s", kept_count,
+                   kept_list));
+    if (kept_count == 0)
+      fail("edits: no vector keeps its TTL under bit 53 where release 2.1 edits it");
+
     // The bench's own edit against the model's expected words
     model_mismatches = 0;
     for (int k = 0; k < VECTORS; k++) begin
@@ -1445,6 +1471,9 @@
       prof_used[profs[op]] = 1'b1;
       prof = random_profile();
       prof[49:48] = 2'(op);
+
+      // Clear keep TTL, so that every routed IPv4 copy with a live TTL is edited
+      prof[53] = 1'b0;
       write_prof(profs[op], prof);
       port = int'(pick_port(ports, '1));
       ports[port] = 1'b1;
@@ -1781,6 +1810,7 @@
           int first /* verilator public */;
           int count [4] /* verilator public */;
           int ports [$];
+          bit keeps [$];
           string state /* verilator public */;
           id = new_packet(group[l][r], source);
           kind = 2 * rand_range(0, 1);
@@ -1796,8 +1826,10 @@
             outcome = source_outcome(copies[l][j], r == 0, source);
             count[outcome]++;
             total[outcome]++;
-            if (outcome == SENT)
+            if (outcome == SENT) begin
               ports.push_back(int'(copies[l][j][5:0]));
+              keeps.push_back(sh_latest(E_PROF + int'(copies[l][j][25:18]))[53]);
+            end
           end
           state = state_text[first_vlan[l]];
           if (shape[l] == 2 && first_vlan[l] / 2 != second_vlan[l] / 2)
@@ -1815,7 +1847,7 @@
               if (int'(desc[51:46]) != ports[j])
                 fail($sformatf("routed_source: copy %0d sent to port %0d, expected port %0d", j, desc[51:46],
                                ports[j]));
-              if (desc[55:54] != {2{r == 0}})
+              if (desc[55:54] != {r == 0, r == 0 && !keeps[j]})
                 fail($sformatf("routed_source: copy %0d to port %0d has MAC and TTL edit bits %b", j, desc[51:46],
                                desc[55:54]));
             end
@@ -2056,3 +2088,420 @@
     note($sformatf("routed_source: %0d packets of GROUP[%0d] each on one routed bit, in acceptance order, %0d accepted after the last OKAY",
                    ids.size(), flip_group, accepted[FLIPS]));
   endtask
+
+  // Keep TTL (profile bit 53)
+
+  // Tag operation performed for a profile's operation on a header
+  static function logic [1:0] performed_op(input logic [1:0] op, input bit with_tag);
+    case (op)
+      OP_REPLACE: return with_tag ? OP_REPLACE : OP_INSERT;
+      OP_STRIP:   return with_tag ? OP_STRIP : OP_KEEP;
+      default:    return op;
+    endcase
+  endfunction
+
+  // IPv4 header with a valid checksum, or a non-IPv4 one (IPv6 untagged, ARP tagged), with `ttl` at the TTL's place
+  static function logic [1023:0] keep_header(input bit with_tag, input bit ipv4, input logic [7:0] ttl);
+    logic [1023:0] h;
+    int ip;
+    ip = with_tag ? 18 : 14;
+    h = make_header(with_tag ? (ipv4 ? 2 : 5) : (ipv4 ? 0 : 4));
+    h[8*(ip+8) +: 8] = ttl;
+    return ipv4 ? ip_checksum(h, ip) : h;
+  endfunction
+
+  // Fields of a copy that break the editing rules for one profile, or an empty string
+  static function string keep_check(input int id, input logic [63:0] prof, input bit routed,
+                                    input logic [1023:0] h, input logic [63:0] desc);
+    logic [1023:0] hin;
+    logic [1:0] op;
+    logic [7:0] ttl;
+    bit with_tag;
+    bit ipv4;
+    bit edited;
+    int ip;
+    int ether;
+    string why;
+    hin = p_hdr[id];
+    why = "";
+    with_tag = hdr_byte(hin, 12) == 8'h81 && hdr_byte(hin, 13) == 8'h00;
+    ether = with_tag ? 16 : 12;
+    ipv4 = hdr_byte(hin, ether) == 8'h08 && hdr_byte(hin, ether + 1) == 8'h00 && hdr_byte(hin, ether + 2) >> 4 == 4'd4;
+    ttl = hdr_byte(hin, ether + 10);
+    edited = routed && ipv4 && ttl != 8'd0 && !prof[53];
+    op = performed_op(prof[49:48], with_tag);
+    if (desc[53:52] != op)
+      why = {why, $sformatf(" operation %0d, expected %0d;", desc[53:52], op)};
+    ip = ether + 2 + ((op == OP_INSERT) ? 4 : (op == OP_STRIP) ? -4 : 0);
+    if (hdr_byte(h, ip + 8) != (edited ? ttl - 8'd1 : ttl))
+      why = {why, $sformatf(" TTL %0d, expected %0d;", hdr_byte(h, ip + 8), edited ? ttl - 8'd1 : ttl)};
+    if (edited && !ip_valid(h, ip))
+      why = {why, $sformatf(" checksum %h does not sum to FFFF;", h[8*(ip+10) +: 16])};
+    if (!edited && h[8*(ip+10) +: 16] != hin[8*(ether+12) +: 16])
+      why = {why, $sformatf(" checksum %h changed from %h;", h[8*(ip+10) +: 16], hin[8*(ether+12) +: 16])};
+    if (desc[54] != edited)
+      why = {why, $sformatf(" TTL-edited bit %0d;", desc[54])};
+    if (desc[55] != routed)
+      why = {why, $sformatf(" MAC-edited bit %0d;", desc[55])};
+    for (int j = 0; j < 6; j++) begin
+      if (hdr_byte(h, 6 + j) != (routed ? prof[8*(5-j) +: 8] : hdr_byte(hin, 6 + j))) begin
+        why = {why, $sformatf(" source MAC %h, expected %h;", h[8*6 +: 48],
+                              routed ? {prof[7:0], prof[15:8], prof[23:16], prof[31:24], prof[39:32], prof[47:40]} :
+                                       hin[8*6 +: 48])};
+        break;
+      end
+    end
+    return why;
+  endfunction
+
+  static function string header_text(input int id);
+    logic [1023:0] h;
+    bit with_tag;
+    int ether;
+    h = p_hdr[id];
+    with_tag = hdr_byte(h, 12) == 8'h81 && hdr_byte(h, 13) == 8'h00;
+    ether = with_tag ? 16 : 12;
+    if (hdr_byte(h, ether) != 8'h08 || hdr_byte(h, ether + 1) != 8'h00)
+      return $sformatf("%s non-IPv4", choose(with_tag, "tagged", "untagged"));
+    return $sformatf("%s IPv4 TTL %0d", choose(with_tag, "tagged", "untagged"), hdr_byte(h, ether + 10));
+  endfunction
+
+  // The edits run, then directed keep-TTL cases and a profile rewritten under traffic
+  static task test_keep_ttl();
+    int ttls [4] = '{0, 1, 16, 255};
+    string op_text [4] = '{"keep", "insert", "replace", "strip"};
+    logic [25:0] copies [$];
+    int sizes [$];
+    int ids [$];
+    int count [int];
+    int case_of [int];
+    logic [63:0] profs [8] /* verilator public */;
+    int prof_index [8] /* verilator public */;
+    int port_copy [64] /* verilator public */;
+    int group [2] /* verilator public */;
+    int head /* verilator public */;
+    int source /* verilator public */;
+    int vlan /* verilator public */;
+    int kept [2][2][5] /* verilator public */;
+    int edited [2][2][5] /* verilator public */;
+    int insert_kept /* verilator public */;
+    logic [63:0] ports /* verilator public */;
+
+    // Run the edits first, because the design file already lists twelve runs, the most that sign-off takes
+    test_edits();
+    do begin
+      vlan = rand_range(1, 4094);
+    end while (vlan_used[vlan]);
+    vlan_used[vlan] = 1'b1;
+    write_vlan(vlan, {2'(rand32()), 6'(inst_ids[0])});
+
+    // Write eight profiles, one for each tag operation with keep TTL set and clear, reserved bits random
+    note("keep_ttl: eight profiles, each tag operation with bit 53 set and clear, each copy on its own port");
+    ports = '0;
+    foreach (port_copy[p])
+      port_copy[p] = -1;
+    for (int c = 0; c < 8; c++) begin
+      int port /* verilator public */;
+      do begin
+        prof_index[c] = rand_range(0, 255);
+      end while (prof_used[prof_index[c]]);
+      prof_used[prof_index[c]] = 1'b1;
+      profs[c] = random_profile();
+      profs[c][49:48] = 2'(c % 4);
+      profs[c][53] = c >= 4;
+      write_prof(prof_index[c], profs[c]);
+      port = int'(pick_port(ports, '1));
+      ports[port] = 1'b1;
+      port_copy[port] = c;
+      copies.push_back({8'(prof_index[c]), 12'(vlan), 6'(port)});
+    end
+    source = int'(pick_port(ports, '1));
+    sizes = '{2, 2, 2, 2};
+    write_list(copies, sizes, head);
+    for (int r = 0; r < 2; r++) begin
+      group[r] = free_group();
+      grp_ports[group[r]] = ports;
+      write_group(group[r], {3'(rand32()), r == 0, 1'b1, 11'(head)}, 1'b0);
+    end
+
+    // Send routed and bridged packets, untagged and tagged, IPv4 at each TTL and one non-IPv4 header
+    note("keep_ttl: routed and bridged packets, untagged and tagged, IPv4 at TTLs 0, 1, 16 and 255, and non-IPv4");
+    log_hdrs.delete();
+    log_descs.delete();
+    hdr_log_on = 1'b1;
+    for (int tag = 0; tag < 2; tag++) begin
+      for (int t = 0; t < 5; t++) begin
+        for (int r = 0; r < 2; r++) begin
+          int id /* verilator public */;
+          id = new_packet(group[r], source);
+          p_hdr[id] = keep_header(tag == 1, t < 4, (t < 4) ? 8'(ttls[t]) : 8'd16);
+          ids.push_back(id);
+          count[id] = 0;
+          case_of[id] = t;
+          kept[r][tag][t] = 0;
+          edited[r][tag][t] = 0;
+          send(id);
+        end
+      end
+    end
+    wait_quiet(5000, "keep_ttl");
+    hdr_log_on = 1'b0;
+    check_counters("keep_ttl after the directed cases");
+
+    // Check every copy against its own profile
+    insert_kept = 0;
+    foreach (log_descs[k]) begin
+      logic [63:0] desc /* verilator public */;
+      int id /* verilator public */;
+      int c /* verilator public */;
+      int r /* verilator public */;
+      int tag /* verilator public */;
+      int t /* verilator public */;
+      string why;
+      desc = log_descs[k];
+      if (!ptr_to_id.exists(desc[31:0]) || !count.exists(ptr_to_id[desc[31:0]])) begin
+        fail($sformatf("keep_ttl: copy to port %0d of a packet outside the directed cases", desc[51:46]));
+        continue;
+      end
+      id = ptr_to_id[desc[31:0]];
+      c = port_copy[desc[51:46]];
+      if (c < 0) begin
+        fail($sformatf("keep_ttl: packet %0d sent a copy to port %0d, which is not in its list", id, desc[51:46]));
+        continue;
+      end
+      count[id]++;
+      r = (p_desc[id][11:0] == 12'(group[0])) ? 0 : 1;
+      tag = int'(hdr_byte(p_hdr[id], 12) == 8'h81);
+      t = case_of[id];
+      why = keep_check(id, profs[c], r == 0, log_hdrs[k], desc);
+      if (why != "") begin
+        fail($sformatf("keep_ttl: %s %s copy, profile %s with bit 53 %s:%s", choose(r == 0, "routed", "bridged"),
+                       header_text(id), op_text[c % 4], choose(profs[c][53], "set", "clear"), why));
+        continue;
+      end
+      if (desc[54])
+        edited[r][tag][t]++;
+      else
+        kept[r][tag][t]++;
+      if (r == 0 && tag == 1 && t > 0 && t < 4 && c == 5)
+        insert_kept++;
+    end
+    foreach (ids[k]) begin
+      if (count[ids[k]] != 8)
+        fail($sformatf("keep_ttl: packet %0d (%s) sent %0d copies, expected 8", ids[k], header_text(ids[k]),
+                       count[ids[k]]));
+    end
+    for (int r = 0; r < 2; r++) begin
+      for (int tag = 0; tag < 2; tag++) begin
+        for (int t = 0; t < 5; t++) begin
+          note($sformatf("keep_ttl: %s %s %s: %0d copies with no TTL edit, %0d with the TTL decremented",
+                         choose(r == 0, "routed", "bridged"), choose(tag == 1, "tagged", "untagged"),
+                         (t < 4) ? $sformatf("IPv4 TTL %0d", ttls[t]) : "non-IPv4", kept[r][tag][t], edited[r][tag][t]));
+          if (edited[r][tag][t] != ((r == 0 && t > 0 && t < 4) ? 4 : 0))
+            fail($sformatf("keep_ttl: %0d copies of this kind had their TTL decremented, expected %0d",
+                           edited[r][tag][t], (r == 0 && t > 0 && t < 4) ? 4 : 0));
+        end
+      end
+    end
+    note($sformatf("keep_ttl: %0d routed tagged IPv4 copies with a live TTL, a tag insert and bit 53 set kept their TTL",
+                   insert_kept));
+    if (insert_kept != 3)
+      fail($sformatf("keep_ttl: %0d routed tagged IPv4 copies with a tag insert and bit 53 set checked, expected 3",
+                     insert_kept));
+
+    keep_rewrite(vlan, ports, profs, prof_index);
+    for (int c = 0; c < 8; c++)
+      check_entry(E_PROF + prof_index[c]);
+    note("keep_ttl: every profile reads back as written, reserved bits included");
+  endtask
+
+  // Rewrite one profile while its copies are edited, bit 53 alone or the whole profile
+  static task keep_rewrite(input int vlan, input logic [63:0] taken, input logic [63:0] fixed [8],
+                           input int fixed_index [8]);
+    logic [25:0] copies [$];
+    int sizes [$];
+    int ids [$];
+    logic [63:0] value [KEEP_WRITES+1] /* verilator public */;
+    longint started [KEEP_WRITES+1] /* verilator public */;
+    longint done [KEEP_WRITES+1] /* verilator public */;
+    int used [KEEP_WRITES+1] /* verilator public */;
+    int in_window [KEEP_WRITES+1] /* verilator public */;
+    int took_new [KEEP_WRITES+1] /* verilator public */;
+    logic [63:0] list_prof [4] /* verilator public */;
+    logic [63:0] ports /* verilator public */;
+    int list_port [4] /* verilator public */;
+    int prof /* verilator public */;
+    int head /* verilator public */;
+    int source /* verilator public */;
+    int group [2] /* verilator public */;
+    bit writing /* verilator public */;
+    int checked /* verilator public */;
+
+    // Give copies 0 and 2 the rewritten profile and copies 1 and 3 a fixed one, bit 53 set and clear
+    do begin
+      prof = rand_range(0, 255);
+    end while (prof_used[prof]);
+    prof_used[prof] = 1'b1;
+    value[0] = random_profile();
+    value[0][53] = 1'b0;
+    write_prof(prof, value[0]);
+    ports = taken;
+    for (int c = 0; c < 4; c++) begin
+      list_port[c] = int'(pick_port(ports, '1));
+      ports[list_port[c]] = 1'b1;
+      list_prof[c] = (c == 1) ? fixed[5] : fixed[2];
+      copies.push_back({8'((c % 2 == 0) ? prof : (c == 1) ? fixed_index[5] : fixed_index[2]), 12'(vlan),
+                        6'(list_port[c])});
+    end
+    source = int'(pick_port(ports, '1));
+    sizes = '{2, 2};
+    write_list(copies, sizes, head);
+    for (int r = 0; r < 2; r++) begin
+      group[r] = free_group();
+      grp_ports[group[r]] = ports & ~taken;
+      write_group(group[r], {3'(rand32()), r == 0, 1'b1, 11'(head)}, 1'b0);
+    end
+    for (int f = 1; f <= KEEP_WRITES; f++) begin
+      if (f % 4 == 1 || f % 4 == 2) begin
+        value[f] = value[f-1];
+      end else begin
+        value[f] = random_profile();
+        value[f][49:48] = value[f-1][49:48] + 2'(rand_range(1, 3));
+      end
+      value[f][53] = ~value[f-1][53];
+    end
+    started[0] = -1;
+    done[0] = -1;
+    note($sformatf("keep_ttl: PROF[%0d] written %0d times under its copies, bit 53 alone or the whole profile, credit stalls",
+                   prof, KEEP_WRITES));
+
+    // Keep a few packets in flight, so that each meets at most two versions of the profile
+    copy_cycles.delete();
+    copy_descs.delete();
+    log_hdrs.delete();
+    log_descs.delete();
+    copy_log_on = 1'b1;
+    hdr_log_on = 1'b1;
+    writing = 1'b1;
+    stall_on = 1'b1;
+    fork
+      credit_stalls(60);
+    join_none
+    fork
+      while (writing) begin
+        int id /* verilator public */;
+        int tag /* verilator public */;
+        int ttl /* verilator public */;
+        tag = rand_range(0, 1);
+        case (rand_range(0, 7))
+          0: ttl = 0;
+          1: ttl = 1;
+          2: ttl = 255;
+          default: ttl = rand_range(2, 254);
+        endcase
+        id = new_packet(group[int'(rand_range(0, 3) == 0)], source);
+        p_hdr[id] = keep_header(tag == 1, 1'b1, 8'(ttl));
+        ids.push_back(id);
+        send(id);
+        while (writing && (drv_q.size() >= 2 || pending.size() >= 6))
+          @(posedge clk);
+      end
+      begin
+        wait_clk(100);
+        for (int f = 1; f <= KEEP_WRITES; f++) begin
+          started[f] = cyc;
+          write_prof(prof, value[f]);
+          done[f] = cyc + 1;
+          wait_clk(rand_range(80, 160));
+        end
+        writing = 1'b0;
+      end
+    join
+    stall_on = 1'b0;
+    credit_hold = 1'b0;
+    wait_quiet(5000, "keep_ttl");
+    copy_log_on = 1'b0;
+    hdr_log_on = 1'b0;
+    check_counters("keep_ttl after the profile rewrites");
+
+    // Match each copy with one whole version of the profile that it may see. It may not see a version whose write
+    // began after it left, nor one that a later write replaced before its packet was accepted.
+    foreach (used[f]) begin
+      used[f] = 0;
+      in_window[f] = 0;
+      took_new[f] = 0;
+    end
+    checked = 0;
+    foreach (log_descs[k]) begin
+      logic [63:0] desc /* verilator public */;
+      logic [1087:0] expected /* verilator public */;
+      int id /* verilator public */;
+      int c /* verilator public */;
+      int match /* verilator public */;
+      bit routed /* verilator public */;
+      string why;
+      desc = log_descs[k];
+      if (!ptr_to_id.exists(desc[31:0])) begin
+        fail($sformatf("keep_ttl: copy to port %0d with unknown pointer %h", desc[51:46], desc[31:0]));
+        continue;
+      end
+      id = ptr_to_id[desc[31:0]];
+      routed = p_desc[id][11:0] == 12'(group[0]);
+      c = 0;
+      while (c < 4 && list_port[c] != int'(desc[51:46]))
+        c++;
+      if (c == 4) begin
+        fail($sformatf("keep_ttl: packet %0d sent a copy to port %0d, which is not in its list", id, desc[51:46]));
+        continue;
+      end
+      checked++;
+      if (c % 2 == 1) begin
+        why = keep_check(id, list_prof[c], routed, log_hdrs[k], desc);
+        if (why != "")
+          fail($sformatf("keep_ttl: %s %s copy with the fixed profile, bit 53 %s:%s", choose(routed, "routed", "bridged"),
+                         header_text(id), choose(list_prof[c][53], "set", "clear"), why));
+        continue;
+      end
+      match = -1;
+      why = "";
+      for (int f = 0; f <= KEEP_WRITES; f++) begin
+        bit allowed /* verilator public */;
+        string field;
+        allowed = (f == KEEP_WRITES || p_accept[id] <= done[f+1]) && copy_cycles[k] >= started[f];
+        if (!allowed)
+          continue;
+        field = keep_check(id, value[f], routed, log_hdrs[k], desc);
+        expected = edit_copy(p_hdr[id], p_desc[id], 6'(list_port[c]), 12'(vlan), value[f], routed);
+        if (field == "" && expected == {desc, log_hdrs[k]}) begin
+          match = f;
+          break;
+        end
+        why = {why, $sformatf(" as version %0d:%s", f, (field == "") ? " the header differs elsewhere" : field)};
+      end
+      if (match < 0) begin
+        fail($sformatf("keep_ttl: %s %s copy of packet %0d, accepted in cycle %0d and sent in cycle %0d, is edited with no whole version of PROF[%0d] that it may see;%s",
+                       choose(routed, "routed", "bridged"), header_text(id), id, p_accept[id], copy_cycles[k], prof, why));
+        continue;
+      end
+      used[match]++;
+      for (int f = 1; f <= KEEP_WRITES; f++) begin
+        if (p_accept[id] <= done[f] && copy_cycles[k] >= started[f]) begin
+          in_window[f]++;
+          if (match >= f)
+            took_new[f]++;
+        end
+      end
+    end
+    for (int f = 1; f <= KEEP_WRITES; f++) begin
+      note($sformatf("keep_ttl: write %0d of PROF[%0d] sets bit 53 to %0d%s in cycles %0d to %0d: %0d copies edited with it, %0d of the %0d copies that could take the old or the new profile took the new",
+                     f, prof, value[f][53], choose(f % 4 == 1 || f % 4 == 2, " alone", " with a new MAC and tag operation"),
+                     started[f], done[f], used[f], took_new[f], in_window[f]));
+      if (used[f] == 0)
+        fail($sformatf("keep_ttl: no copy was edited with write %0d of PROF[%0d]", f, prof));
+    end
+    note($sformatf("keep_ttl: %0d copies of %0d packets checked across the rewrites, each with one whole profile",
+                   checked, ids.size()));
+    if (checked == 0)
+      fail("keep_ttl: no copy left during the profile rewrites");
+    check_entry(E_PROF + prof);
+  endtask
