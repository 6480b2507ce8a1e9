// Packets and scoreboard

  static function void sb_init();
    pkt_count = 0;
    for (int p = 0; p < POOL; p++) begin
      pool_used[p] = 1'b0;
      c_n[p] = 0;
      h_n[p] = 0;
    end
    for (int g = 0; g < 4096; g++)
      grp_ports[g] = '0;
    exp_pkt_in = 0;
    exp_copy_out = 0;
    exp_drop[0] = 0;
    exp_drop[1] = 0;
    exp_drop[2] = 0;
    exp_discard = 0;
    accept_seq = 0;
    order_misses = 0;
    for (int g = 0; g < 4096; g++)
      order_failed[g] = 1'b0;
    eqm_now = '0;
    drv_state = D_IDLE;
    drv_id = -1;
    drv_count = 0;
    drv_enable = 1'b0;
    drv_flush = 1'b0;
    expect_beat1 = 1'b0;
    expect_beat1_id = -1;
    free_empty_seen = 1'b0;
    free_empty_cycle = 0;
    mon_enable = 1'b0;
    core_quiet = 1'b0;
    core_in_reset = 1'b1;
    outstanding = 0;
    credit_delay = 4;
    credit_hold = 1'b0;
    credit_noise = 1'b0;
    copies_seen = 0;
    last_copy_cycle = 0;
    ahb_transfers = 0;
    for (int e = 0; e < E_TOTAL; e++)
      sh_count[e] = 0;
  endfunction

  // Packet creation

  static function logic [1023:0] make_header(input int kind);
    logic [1023:0] h;
    int ip;
    for (int k = 0; k < 32; k++)
      h[32*k +: 32] = rand32();
    ip = 14;
    case (kind)
      0, 1, 2, 3: begin
        // IPv4, untagged or tagged
        if (kind >= 2) begin
          h[8*12 +: 16] = 16'h0081;
          h[8*14 +: 8] = rand32();
          h[8*15 +: 8] = rand32();
          h[8*16 +: 16] = 16'h0008;
          ip = 18;
        end else begin
          h[8*12 +: 16] = 16'h0008;
        end
        h[8*ip +: 8] = 8'h45;
        if (kind == 1 || kind == 3)
          h[8*(ip+8) +: 8] = (rand32() % 3 == 0) ? 8'd0 : 8'd1;
      end
      4: h[8*12 +: 16] = 16'hDD86;
      5: begin
        h[8*12 +: 16] = 16'h0081;
        h[8*16 +: 16] = 16'h0608;
      end
      6: begin
        // Double tag: the inner tag hides the IPv4 EtherType
        h[8*12 +: 16] = 16'h0081;
        h[8*16 +: 16] = 16'h0081;
        h[8*20 +: 16] = 16'h0008;
        h[8*22 +: 8] = 8'h45;
      end
      7: begin
        // 0x81 0x01 is no tag
        h[8*12 +: 16] = 16'h0181;
        h[8*16 +: 16] = 16'h0008;
        h[8*18 +: 8] = 8'h45;
      end
      8: begin
        h[8*12 +: 16] = 16'h0008;
        h[8*14 +: 8] = 8'h65;
      end
      default: begin
        // Checksums near the end-around carry
        h[8*12 +: 16] = 16'h0008;
        h[8*14 +: 8] = 8'h45;
        h[8*22 +: 8] = 8'd1 + rand32() % 255;
        case (rand32() % 4)
          0: h[8*24 +: 16] = 16'hFFFF;
          1: h[8*24 +: 16] = 16'h0000;
          2: h[8*24 +: 16] = 16'h0001;
          default: h[8*24 +: 16] = 16'h01FF;
        endcase
      end
    endcase
    return h;
  endfunction

  static function logic [13:0] make_length();
    case (rand32() % 6)
      0: return 14'(rand32() % 8);
      1: return 14'(120 + rand32() % 16);
      2: return 14'(60 + rand32() % 64);
      3: return 14'h3FFC + 14'(rand32() % 4);
      default: return 14'(rand32());
    endcase
  endfunction

  // Create a packet with a pointer that identifies it, with or without an inserted tag
  static function int new_packet(input int group, input int src);
    int id;
    logic [31:0] pointer;
    id = pkt_count;
    if (id >= MAXP) begin
      fail("bench packet table is full");
      return 0;
    end
    pkt_count++;
    do begin
      pointer = rand32();
    end while (ptr_to_id.exists(pointer) || ptr_to_id.exists(pointer - 32'd4));
    ptr_to_id[pointer] = id;
    ptr_to_id[pointer - 32'd4] = id;
    p_hdr[id] = make_header(int'(rand32() % 10));
    p_desc[id] = {pointer, make_length(), 6'(src), 12'(group)};
    p_state[id] = PS_NEW;
    p_gap_before[id] = 0;
    p_gap_mid[id] = 0;
    p_b1_last[id] = 1'b1;
    p_pool[id] = -1;
    first_copy_cycle[id] = -1;
    return id;
  endfunction

  static function void send(input int id);
    drv_q.push_back(id);
  endfunction

  // A beat with ing_last high while beat 0 is expected
  static function void send_stray();
    drv_q.push_back(-1);
  endfunction

  // Candidate lists from the shadow

  static function item_t make_item(input logic [5:0] port, input logic [11:0] vlan, input logic [7:0] prof,
                                   input logic routed, input logic [5:0] src, input longint accepted);
    item_t it;
    logic [HIST-1:0][63:0] vlans;
    logic [HIST-1:0][63:0] states;
    logic [HIST-1:0][63:0] profs;
    int nv;
    int ns;
    int np;
    bit any_on;
    bit any_off;
    it = '0;
    it.port = port;
    it.vlan = vlan;
    it.routed = routed;
    np = sh_visible(E_PROF + int'(prof), accepted, profs);
    if (np > MAXPROF)
      np = MAXPROF;
    it.nprof = 3'(np);
    for (int k = 0; k < np; k++)
      it.prof[k] = profs[k];
    if (eqm_now[port]) begin
      it.may_drop = 1'b1;
      it.reason = 2'(DROP_CONG);
    end else if (port == src) begin
      it.may_drop = 1'b1;
      it.reason = 2'(DROP_SRC);
    end else begin
      any_on = 1'b0;
      any_off = 1'b0;
      nv = sh_visible(E_VLAN + int'(vlan), accepted, vlans);
      for (int v = 0; v < nv; v++) begin
        ns = sh_visible(E_PSTATE + int'(vlans[v][5:0]), accepted, states);
        for (int s = 0; s < ns; s++) begin
          if (states[s][port])
            any_on = 1'b1;
          else
            any_off = 1'b1;
        end
      end
      it.may_send = any_on;
      it.may_drop = any_off;
      it.reason = 2'(DROP_STATE);
    end
    return it;
  endfunction

  static function void add_node(input int pe, input int c, input logic [63:0] node, input logic routed,
                                input logic [5:0] src, input longint accepted);
    if (c_len[pe][c] + 2 > MAXI) begin
      fail("bench candidate list too long");
      return;
    end
    c_item[pe][c][c_len[pe][c]] = make_item(node[5:0], node[17:6], node[25:18], routed, src, accepted);
    c_len[pe][c]++;
    if (node[26]) begin
      c_item[pe][c][c_len[pe][c]] = make_item(node[32:27], node[44:33], node[52:45], routed, src, accepted);
      c_len[pe][c]++;
    end
  endfunction

  // Enumerate every list a walk may see, one candidate per choice of versions
  static function void build_candidates(input int pe, input int id);
    logic [HIST-1:0][63:0] groups;
    logic [HIST-1:0][63:0] nodes;
    int ng;
    int nn;
    int n;
    int cur [MAXC];
    bit walking [MAXC];
    logic routed [MAXC];
    logic [5:0] src;
    longint accepted;
    accepted = p_accept[id];
    src = p_desc[id][17:12];
    ng = sh_visible(E_GROUP + int'(p_desc[id][11:0]), accepted, groups);
    n = 0;
    for (int k = 0; k < ng && n < MAXC; k++) begin
      c_len[pe][n] = 0;
      c_pos[pe][n] = 0;
      c_alive[pe][n] = 1'b1;
      c_hit[pe][n] = '0;
      routed[n] = groups[k][12];
      walking[n] = groups[k][11];
      cur[n] = int'(groups[k][10:0]);
      n++;
    end
    for (int step = 0; step < 64; step++) begin
      bit any;
      int count;
      any = 1'b0;
      count = n;
      for (int c = 0; c < count; c++) begin
        if (walking[c]) begin
          any = 1'b1;
          nn = sh_visible(E_NODE + cur[c], accepted, nodes);
          for (int j = 1; j < nn; j++) begin
            if (n < MAXC) begin
              c_item[pe][n] = c_item[pe][c];
              c_len[pe][n] = c_len[pe][c];
              c_pos[pe][n] = 0;
              c_alive[pe][n] = 1'b1;
              c_hit[pe][n] = '0;
              routed[n] = routed[c];
              add_node(pe, n, nodes[j], routed[n], src, accepted);
              cur[n] = int'(nodes[j][63:53]);
              walking[n] = nodes[j][63:53] != 11'd0;
              n++;
            end else begin
              fail("bench has too many candidate lists");
            end
          end
          if (nn > 0) begin
            add_node(pe, c, nodes[0], routed[c], src, accepted);
            cur[c] = int'(nodes[0][63:53]);
            walking[c] = nodes[0][63:53] != 11'd0;
          end else begin
            walking[c] = 1'b0;
          end
        end
      end
      if (!any)
        break;
      if (step == 63)
        fail($sformatf("bench list of group %0d does not end", p_desc[id][11:0]));
    end
    c_n[pe] = n;
  endfunction

  static function bit item_matches(input int id, input item_t it, input logic [1023:0] hdr, input logic [63:0] desc);
    logic [1087:0] expected;
    for (int k = 0; k < int'(it.nprof); k++) begin
      expected = edit_copy(p_hdr[id], p_desc[id], it.port, it.vlan, it.prof[k], it.routed);
      if (expected == {desc, hdr})
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Advance every live candidate of a packet over one received copy
  static function bit match_copy(input int pe, input logic [1023:0] hdr, input logic [63:0] desc);
    bit any;
    int id;
    id = pool_id[pe];
    any = 1'b0;
    for (int c = 0; c < c_n[pe]; c++) begin
      if (c_alive[pe][c]) begin
        bit found;
        int j;
        found = 1'b0;
        j = c_pos[pe][c];
        while (j < c_len[pe][c]) begin
          if (c_item[pe][c][j].may_send && item_matches(id, c_item[pe][c][j], hdr, desc)) begin
            found = 1'b1;
            break;
          end
          if (!c_item[pe][c][j].may_drop)
            break;
          j++;
        end
        if (found) begin
          c_pos[pe][c] = j + 1;
          c_hit[pe][c][j] = 1'b1;
          any = 1'b1;
        end else begin
          c_alive[pe][c] = 1'b0;
        end
      end
    end
    return any;
  endfunction

  static function bit replay_history(input int pe);
    for (int k = 0; k < h_n[pe]; k++) begin
      if (!match_copy(pe, h_hdr[pe][k], h_desc[pe][k]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // A candidate is complete when all its items left are droppable
  static function int complete_candidate(input int pe);
    for (int c = 0; c < c_n[pe]; c++) begin
      if (c_alive[pe][c]) begin
        bit done;
        done = 1'b1;
        for (int j = c_pos[pe][c]; j < c_len[pe][c]; j++) begin
          if (!c_item[pe][c][j].may_drop)
            done = 1'b0;
        end
        if (done)
          return c;
      end
    end
    return -1;
  endfunction

  static function void sb_rebuild_all();
    foreach (pending[k]) begin
      int pe;
      pe = p_pool[pending[k]];
      build_candidates(pe, pending[k]);
      if (!replay_history(pe))
        fail($sformatf("packet %0d: copies already sent fit no list after a table write", pending[k]));
    end
  endfunction

  static function string item_text(input item_t it);
    string text;
    text = $sformatf("port %0d VLAN %0d", it.port, it.vlan);
    if (!it.may_send)
      text = {text, " (drop)"};
    else if (it.may_drop)
      text = {text, " (send or drop)"};
    if (it.routed)
      text = {text, " routed"};
    return text;
  endfunction

  static function string list_text(input int pe, input int c);
    string s;
    s = "";
    for (int j = 0; j < c_len[pe][c]; j++)
      s = {s, choose(j == 0, "", ", "), item_text(c_item[pe][c][j])};
    return choose(s == "", "no copies", s);
  endfunction

  // Beat 0 accepted
  static function void sb_accept(input int id);
    int pe;
    pe = -1;
    for (int p = 0; p < POOL; p++) begin
      if (!pool_used[p]) begin
        pe = p;
        break;
      end
    end
    if (pe < 0) begin
      fail("bench pending table is full");
      return;
    end
    pool_used[pe] = 1'b1;
    pool_id[pe] = id;
    h_n[pe] = 0;
    p_pool[id] = pe;
    p_accept[id] = cyc;
    p_seq[id] = accept_seq;
    accept_seq++;
    p_state[id] = PS_PENDING;
    pending.push_back(id);
    exp_pkt_in++;
    build_candidates(pe, id);
  endfunction

  static function void release_pool(input int id);
    pool_used[p_pool[id]] = 1'b0;
    p_pool[id] = -1;
  endfunction

  // One copy at the egress port
  static function void sb_copy(input logic [1023:0] hdr, input logic [63:0] desc);
    int id;
    int pe;
    if (!ptr_to_id.exists(desc[31:0])) begin
      fail($sformatf("copy with unknown pointer %h (port %0d)", desc[31:0], desc[51:46]));
      return;
    end
    id = ptr_to_id[desc[31:0]];
    if (p_state[id] == PS_NEW) begin
      fail($sformatf("copy of packet %0d before its beat 0 was accepted (port %0d)", id, desc[51:46]));
      return;
    end
    if (p_state[id] == PS_CUT) begin
      fail($sformatf("copy of packet %0d after a core reset dropped it (port %0d)", id, desc[51:46]));
      return;
    end
    if (p_state[id] == PS_DONE) begin
      fail($sformatf("copy of packet %0d after all its copies were sent (port %0d)", id, desc[51:46]));
      return;
    end
    pe = p_pool[id];
    if (first_copy_cycle[id] < 0)
      first_copy_cycle[id] = cyc;
    if (h_n[pe] >= MAXI) begin
      fail($sformatf("packet %0d sends too many copies", id));
      return;
    end
    h_hdr[pe][h_n[pe]] = hdr;
    h_desc[pe][h_n[pe]] = desc;
    h_n[pe]++;
    if (!match_copy(pe, hdr, desc)) begin
      report_mismatch(id, pe, hdr, desc);
      return;
    end

    check_order(id, pe, desc[51:46]);
    retire_if_done(id);
  endfunction

  // Packets of one group reach each port and VLAN in acceptance order. Where a list names one port and VLAN
  // more than once, the order holds for each of those entries on its own, so the key counts the entries of
  // the same port and VLAN ahead of the one that this copy matched.
  static function void check_order(input int id, input int pe, input logic [5:0] port);
    bit [39:0] key;
    item_t it;
    int entry;
    int c;
    int j;
    c = 0;
    while (c < c_n[pe] - 1 && !c_alive[pe][c])
      c++;
    j = c_pos[pe][c] - 1;
    it = c_item[pe][c][j];
    entry = 0;
    for (int k = 0; k < j; k++) begin
      if (c_item[pe][c][k].port == port && c_item[pe][c][k].vlan == it.vlan)
        entry++;
    end
    key = {8'(entry), p_desc[id][11:0], port, it.vlan};
    if (order_seq.exists(key) && order_seq[key] > p_seq[id]) begin
      int other;
      other = order_id[key];
      if (!order_failed[p_desc[id][11:0]]) begin
        order_failed[p_desc[id][11:0]] = 1'b1;
        fail($sformatf("group %0d out of order at port %0d VLAN %0d%s: packet %0d (accepted in cycle %0d) leaves in cycle %0d, after packet %0d (accepted in cycle %0d) left in cycle %0d",
                       p_desc[id][11:0], port, it.vlan, choose(entry > 0, $sformatf(", entry %0d", entry + 1), ""),
                       id, p_accept[id], cyc, other, p_accept[other], order_cycle[key]));
      end else begin
        order_misses++;
      end
    end
    order_seq[key] = p_seq[id];
    order_id[key] = id;
    order_cycle[key] = cyc;
  endfunction

  static function void report_mismatch(input int id, input int pe, input logic [1023:0] hdr, input logic [63:0] desc);
    logic [1087:0] expected;
    item_t it;
    int c;
    int first;
    fail($sformatf("packet %0d (group %0d, source port %0d): copy %0d to port %0d fits no expected copy",
                   id, p_desc[id][11:0], p_desc[id][17:12], h_n[pe], desc[51:46]));
    c = 0;
    $display("  received desc %h", desc);
    if (c_len[pe][c] > h_n[pe] - 1) begin
      it = c_item[pe][c][h_n[pe]-1];
      for (int j = 0; j < c_len[pe][c]; j++) begin
        if (c_item[pe][c][j].port == desc[51:46])
          it = c_item[pe][c][j];
      end
      expected = edit_copy(p_hdr[id], p_desc[id], it.port, it.vlan, it.prof[0], it.routed);
      $display("  expected desc %h for %s", expected[1087:1024], item_text(it));
      first = -1;
      for (int k = 127; k >= 0; k--) begin
        if (expected[8*k +: 8] != hdr[8*k +: 8])
          first = k;
      end
      if (first >= 0)
        $display("  header differs first at byte %0d: received %h, expected %h", first, hdr[8*first +: 8],
                 expected[8*first +: 8]);
    end
    $display("  list: %s", list_text(pe, 0));
  endfunction

  // Judge a packet whose copies are all in; the first complete list gives the drop counts
  static function void finalize(input int id);
    int pe;
    int c;
    pe = p_pool[id];
    c = complete_candidate(pe);
    if (c < 0) begin
      fail($sformatf("packet %0d (group %0d): %0d copies received, list %s", id, p_desc[id][11:0], h_n[pe],
                     list_text(pe, 0)));
    end else begin
      for (int j = 0; j < c_len[pe][c]; j++) begin
        if (!c_hit[pe][c][j])
          exp_drop[c_item[pe][c][j].reason]++;
      end
    end
    exp_copy_out += h_n[pe];
    p_copies[id] = h_n[pe];
    p_state[id] = PS_DONE;
    release_pool(id);
  endfunction

  // Close every pending packet at a quiet point
  static function void sb_finalize_all();
    while (pending.size() > 0)
      finalize(pending.pop_front());
  endfunction

  // Close a packet early once every list it may follow is used up; a list that still ends in dropped
  // copies stays open, because a table write may yet let those copies through
  static function void retire_if_done(input int id);
    int pe;
    pe = p_pool[id];
    if (h_n[pe] == 0)
      return;
    for (int c = 0; c < c_n[pe]; c++) begin
      if (c_alive[pe][c] && c_pos[pe][c] < c_len[pe][c])
        return;
    end
    foreach (pending[k]) begin
      if (pending[k] == id) begin
        pending.delete(k);
        break;
      end
    end
    finalize(id);
  endfunction

  // Drop every pending packet at a core reset
  static function void sb_cut_all();
    while (pending.size() > 0) begin
      int id;
      id = pending.pop_front();
      p_state[id] = PS_CUT;
      release_pool(id);
    end
  endfunction

  // Pending packets that still owe a copy; a packet whose list ends in dropped copies stays pending after its last
  // copy, until the next quiet point
  static function int open_packets();
    int count;
    count = 0;
    foreach (pending[k]) begin
      if (complete_candidate(p_pool[pending[k]]) < 0)
        count++;
    end
    return count;
  endfunction

  static function bit sb_all_complete();
    foreach (pending[k]) begin
      if (complete_candidate(p_pool[pending[k]]) < 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  static function void sb_clear_counts();
    exp_pkt_in = 0;
    exp_copy_out = 0;
    exp_drop[0] = 0;
    exp_drop[1] = 0;
    exp_drop[2] = 0;
    exp_discard = 0;
    order_seq.delete();
    order_id.delete();
    order_cycle.delete();
  endfunction
