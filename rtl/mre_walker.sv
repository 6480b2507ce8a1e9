// Replication list walker
module mre_walker
  import mre_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst,
  input  logic                scan_en,

  // Walk queue head
  input  logic                wq_valid,
  input  logic [SLOT_W-1:0]   wq_slot,
  input  logic [GROUP_W-1:0]  wq_group,
  input  logic [PORT_W-1:0]   wq_src,
  output logic                wq_pop,

  // Copy FIFO reservations
  input  logic                res_ok,
  output logic                res_take,

  // Slot tracker events
  output logic                node_issue_valid,
  output logic [SLOT_W-1:0]   node_issue_slot,
  output logic                walk_done_valid,
  output logic [SLOT_W-1:0]   walk_done_slot,

  // Captured node
  output logic                nd_valid,
  output logic [63:0]         nd_node,
  output logic [SLOT_W-1:0]   nd_slot,
  output logic [PORT_W-1:0]   nd_src,
  output logic                nd_routed,

  // Control access passed down to the prune tables
  output logic                nd_ctl_valid,
  output logic                nd_ctl_write,
  output logic [1:0]          nd_ctl_table,
  output logic [11:0]         nd_ctl_addr,
  output logic [127:0]        nd_ctl_wdata,

  // Control table requests
  input  logic                cq_valid,
  input  logic                cq_write,
  input  logic [1:0]          cq_table,
  input  logic [11:0]         cq_addr,
  input  logic [127:0]        cq_wdata,
  output logic                cq_grant,
  output logic                walk_rsp_valid,
  output logic [63:0]         walk_rsp_data,

  // Drain
  input  logic                drain_start,
  output logic                drain_busy
);

  localparam int CONTEXTS = 4;
  localparam int PAIRS    = CONTEXTS * (CONTEXTS - 1) / 2;
  localparam int SOURCES  = 12;

  // Find the age bit of contexts a < b
  function automatic int pair_index(input int a, input int b);
    return a * (2 * CONTEXTS - a - 1) / 2 + (b - a - 1);
  endfunction

  // Register the local reset
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= core_rst;
  end

  // Packet contexts
  logic [CONTEXTS-1:0] ctx_busy;
  logic [CONTEXTS-1:0] ctx_ready;
  logic [CONTEXTS-1:0] ctx_mark;
  logic [CONTEXTS-1:0] ctx_stale;
  logic [CONTEXTS-1:0] ctx_routed;
  logic [SLOT_W-1:0]   ctx_slot [CONTEXTS];
  logic [PORT_W-1:0]   ctx_src  [CONTEXTS];
  logic [NODE_W-1:0]   ctx_node [CONTEXTS];

  // Age order, with bit pair_index(a, b) set when context a started before context b
  logic [PAIRS-1:0] ctx_first;

  // Pick the oldest ready context
  logic [CONTEXTS-1:0] older_ready [CONTEXTS];
  logic [CONTEXTS-1:0] oldest_ready;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int j = 0; j < CONTEXTS; j++) begin
        if (j < i) begin
          older_ready[i][j] = ctx_ready[j] & ctx_first[pair_index(j, i)];
        end else if (j > i) begin
          older_ready[i][j] = ctx_ready[j] & ~ctx_first[pair_index(i, j)];
        end else begin
          older_ready[i][j] = 1'b0;
        end
      end
      oldest_ready[i] = ctx_ready[i] & ~(|older_ready[i]);
    end
  end

  // Find the oldest busy context
  logic [CONTEXTS-1:0] older_busy [CONTEXTS];
  logic [CONTEXTS-1:0] oldest_busy;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int j = 0; j < CONTEXTS; j++) begin
        if (j < i) begin
          older_busy[i][j] = ctx_busy[j] & ctx_first[pair_index(j, i)];
        end else if (j > i) begin
          older_busy[i][j] = ctx_busy[j] & ~ctx_first[pair_index(i, j)];
        end else begin
          older_busy[i][j] = 1'b0;
        end
      end
      oldest_busy[i] = ctx_busy[i] & ~(|older_busy[i]);
    end
  end

  // Walk one context at a time while a walk in flight at a group or node write is left. Such a walk may
  // follow the old list while a younger one follows the new, so only the oldest walk reads nodes until
  // it ends; the copies then enter the copy FIFO in acceptance order.
  logic                serial;
  logic [CONTEXTS-1:0] may_read;

  assign serial   = |ctx_stale;
  assign may_read = ctx_ready & (serial ? oldest_busy : '1);

  // Pick the lowest free context
  logic [CONTEXTS-1:0] first_free;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      first_free[i] = ~ctx_busy[i];
      for (int j = 0; j < i; j++) begin
        first_free[i] = first_free[i] & ctx_busy[j];
      end
    end
  end

  // Grant the table slot to control, then the oldest ready node read, then a group read
  logic side_q;
  logic side_request;
  logic node_want;
  logic grant_ctl;
  logic node_go;
  logic group_go;
  logic side_grant;

  assign side_request = (cq_table == TABLE_VLAN) | (cq_table == TABLE_PSTATE);
  assign node_want    = res_ok & (|may_read);

  // Keep VLAN and port-state accesses a cycle apart, so that their held request is not overwritten before the
  // prune tables use it. The grants have no reset term, because every unit that sees one in the first reset
  // cycle is reset at the same edge, and a table write that it makes is whole.
  assign grant_ctl  = cq_valid & ~(side_request & side_q);
  assign node_go    = ~grant_ctl & node_want;
  assign group_go   = ~grant_ctl & ~node_want & wq_valid & ~(&ctx_busy);
  assign side_grant = grant_ctl & side_request;

  assign cq_grant = grant_ctl;
  assign wq_pop   = group_go;
  assign res_take = node_go;

  logic [CONTEXTS-1:0] node_sel;
  logic [CONTEXTS-1:0] alloc_sel;

  assign node_sel  = oldest_ready & {CONTEXTS{node_go}};
  assign alloc_sel = first_free & {CONTEXTS{group_go}};

  // Select the node pointer and slot of the node read
  logic [NODE_W-1:0] chosen_node;
  logic [SLOT_W-1:0] chosen_slot;

  always_comb begin
    chosen_node = '0;
    chosen_slot = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      chosen_node = chosen_node | (ctx_node[i] & {NODE_W{oldest_ready[i]}});
      chosen_slot = chosen_slot | (ctx_slot[i] & {SLOT_W{oldest_ready[i]}});
    end
  end

  assign node_issue_valid = node_go;
  assign node_issue_slot  = chosen_slot;

  // Decode the macro selects
  logic       ctl_group;
  logic       ctl_node;
  logic [3:0] group_ce;
  logic [7:0] node_ce;
  logic [7:0] group_addr;
  logic [7:0] node_addr;
  logic       table_we;

  // Group and node requests are never held back, so they select the address without waiting for the grant
  assign ctl_group = cq_valid & (cq_table == TABLE_GROUP);
  assign ctl_node  = cq_valid & (cq_table == TABLE_NODE);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      group_ce[k] = (group_go & (wq_group[11:10] == 2'(k))) | (ctl_group & (cq_addr[9:8] == 2'(k)));
    end
    for (int k = 0; k < 8; k++) begin
      node_ce[k] = (node_go & (chosen_node[10:8] == 3'(k))) | (ctl_node & (cq_addr[10:8] == 3'(k)));
    end
  end

  assign group_addr = ctl_group ? cq_addr[7:0] : wq_group[9:2];
  assign node_addr  = ctl_node ? cq_addr[7:0] : chosen_node[7:0];
  assign table_we   = (ctl_group | ctl_node) & cq_write;

  // Group table, word w = g >> 2 in macro w[9:8]
  logic [63:0] group_rdata [4];

  mre_ram_256x64 u_group0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (group_ce[0]),
    .we      (table_we),
    .addr    (group_addr),
    .wdata   (cq_wdata[63:0]),
    .rdata   (group_rdata[0])
  );

  mre_ram_256x64 u_group1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (group_ce[1]),
    .we      (table_we),
    .addr    (group_addr),
    .wdata   (cq_wdata[63:0]),
    .rdata   (group_rdata[1])
  );

  mre_ram_256x64 u_group2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (group_ce[2]),
    .we      (table_we),
    .addr    (group_addr),
    .wdata   (cq_wdata[63:0]),
    .rdata   (group_rdata[2])
  );

  mre_ram_256x64 u_group3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (group_ce[3]),
    .we      (table_we),
    .addr    (group_addr),
    .wdata   (cq_wdata[63:0]),
    .rdata   (group_rdata[3])
  );

  // Node banks, node n in bank n[10:8]
  logic [63:0] node_rdata [8];

  mre_ram_256x64 u_node0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (node_ce[0]),
    .we      (table_we),
    .addr    (node_addr),
    .wdata   (cq_wdata[63:0]),
    .rdata   (node_rdata[0])
  );

  mre_ram_256x64 u_node1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (node_ce[1]),
    .we      (table_we),
    .addr    (node_addr),
    .wdata   (cq_wdata[63:0]),
    .rdata   (node_rdata[1])
  );

  mre_ram_256x64 u_node2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (node_ce[2]),
    .we      (table_we),
    .addr    (node_addr),
    .wdata   (cq_wdata[63:0]),
    .rdata   (node_rdata[2])
  );

  mre_ram_256x64 u_node3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (node_ce[3]),
    .we      (table_we),
    .addr    (node_addr),
    .wdata   (cq_wdata[63:0]),
    .rdata   (node_rdata[3])
  );

  mre_ram_256x64 u_node4 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (node_ce[4]),
    .we      (table_we),
    .addr    (node_addr),
    .wdata   (cq_wdata[63:0]),
    .rdata   (node_rdata[4])
  );

  mre_ram_256x64 u_node5 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (node_ce[5]),
    .we      (table_we),
    .addr    (node_addr),
    .wdata   (cq_wdata[63:0]),
    .rdata   (node_rdata[5])
  );

  mre_ram_256x64 u_node6 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (node_ce[6]),
    .we      (table_we),
    .addr    (node_addr),
    .wdata   (cq_wdata[63:0]),
    .rdata   (node_rdata[6])
  );

  mre_ram_256x64 u_node7 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (node_ce[7]),
    .we      (table_we),
    .addr    (node_addr),
    .wdata   (cq_wdata[63:0]),
    .rdata   (node_rdata[7])
  );

  // Record what each access was for
  logic                a_group_walk;
  logic                a_node_walk;
  logic                a_ctl_read;
  logic                a_ctl_write;
  logic [CONTEXTS-1:0] a_ctx;
  logic [SOURCES-1:0]  a_source;
  logic [3:0]          a_entry;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      a_group_walk <= 1'b0;
      a_node_walk  <= 1'b0;
      a_ctl_read   <= 1'b0;
      a_ctl_write  <= 1'b0;
      a_ctx        <= '0;
      a_source     <= '0;
      a_entry      <= '0;
    end else begin
      a_group_walk <= group_go;
      a_node_walk  <= node_go;
      a_ctl_read   <= (ctl_group | ctl_node) & ~cq_write;
      a_ctl_write  <= (ctl_group | ctl_node) & cq_write;
      a_ctx        <= node_sel | alloc_sel;
      a_source     <= {node_ce, group_ce};
      for (int e = 0; e < 4; e++) begin
        a_entry[e] <= group_go & (wq_group[1:0] == 2'(e));
      end
    end
  end

  // Select the read word and the group entry
  logic [63:0] read_word;
  logic [15:0] group_entry;

  always_comb begin
    read_word = '0;
    for (int k = 0; k < 4; k++) begin
      read_word = read_word | (group_rdata[k] & {64{a_source[k]}});
    end
    for (int k = 0; k < 8; k++) begin
      read_word = read_word | (node_rdata[k] & {64{a_source[4+k]}});
    end
    group_entry = '0;
    for (int e = 0; e < 4; e++) begin
      group_entry = group_entry | (read_word[16*e +: 16] & {16{a_entry[e]}});
    end
  end

  // Decide at capture whether the walk goes on
  logic              entry_valid;
  logic              next_zero;
  logic              walk_capture;
  logic              walk_end;
  logic              walk_continue;
  logic [NODE_W-1:0] capture_node;

  assign entry_valid   = group_entry[11];
  assign next_zero     = ~(|read_word[63:53]);
  assign walk_capture  = a_group_walk | a_node_walk;
  assign walk_end      = (a_group_walk & ~entry_valid) | (a_node_walk & next_zero);
  assign walk_continue = (a_group_walk & entry_valid) | (a_node_walk & ~next_zero);
  assign capture_node  = a_group_walk ? group_entry[10:0] : read_word[63:53];

  // Select the context fields of the capture
  logic [SLOT_W-1:0] capture_slot;
  logic [PORT_W-1:0] capture_src;
  logic              capture_routed;

  always_comb begin
    capture_slot   = '0;
    capture_src    = '0;
    capture_routed = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      capture_slot   = capture_slot | (ctx_slot[i] & {SLOT_W{a_ctx[i]}});
      capture_src    = capture_src | (ctx_src[i] & {PORT_W{a_ctx[i]}});
      capture_routed = capture_routed | (ctx_routed[i] & a_ctx[i]);
    end
  end

  // Update the context state
  logic [CONTEXTS-1:0] busy_next;

  assign busy_next = (ctx_busy & ~(a_ctx & {CONTEXTS{walk_end}})) | alloc_sel;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ctx_busy  <= '0;
      ctx_ready <= '0;
      ctx_mark  <= '0;
      ctx_stale <= '0;
    end else begin
      ctx_busy  <= busy_next;
      ctx_ready <= (ctx_ready & ~node_sel) | (a_ctx & {CONTEXTS{walk_continue}});
      ctx_mark  <= (ctx_mark | {CONTEXTS{drain_start}}) & busy_next;
      ctx_stale <= (ctx_stale | {CONTEXTS{table_we}}) & busy_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (alloc_sel[i]) begin
        ctx_slot[i] <= wq_slot;
        ctx_src[i]  <= wq_src;
      end
      if (a_ctx[i] & walk_capture) begin
        ctx_node[i] <= capture_node;
      end
      if (a_ctx[i] & a_group_walk) begin
        ctx_routed[i] <= group_entry[12];
      end
    end
  end

  // Make a new context younger than every other
  always_ff @(posedge clk) begin
    for (int a = 0; a < CONTEXTS; a++) begin
      for (int b = a + 1; b < CONTEXTS; b++) begin
        if (alloc_sel[b]) begin
          ctx_first[pair_index(a, b)] <= 1'b1;
        end else if (alloc_sel[a]) begin
          ctx_first[pair_index(a, b)] <= 1'b0;
        end
      end
    end
  end

  // Track walks marked by a drain
  always_ff @(posedge clk) begin
    if (rst_q) begin
      drain_busy <= 1'b0;
    end else begin
      drain_busy <= |((ctx_mark | {CONTEXTS{drain_start}}) & busy_next);
    end
  end

  // Send the walk end and response pulses
  always_ff @(posedge clk) begin
    if (rst_q) begin
      walk_done_valid <= 1'b0;
      nd_valid        <= 1'b0;
      walk_rsp_valid  <= 1'b0;
    end else begin
      walk_done_valid <= walk_end;
      nd_valid        <= a_node_walk;
      walk_rsp_valid  <= a_ctl_read | a_ctl_write;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_capture) begin
      walk_done_slot <= capture_slot;
    end
  end

  // Capture the node, or the read data of a control access
  logic node_load;
  logic node_clk;

  assign node_load = a_node_walk | a_ctl_read;

  mre_clock_gate u_node_gate (
    .clk     (clk),
    .en      (node_load),
    .scan_en (scan_en),
    .gclk    (node_clk)
  );

  always_ff @(posedge node_clk) begin
    nd_node   <= read_word;
    nd_slot   <= capture_slot;
    nd_src    <= capture_src;
    nd_routed <= capture_routed;
  end

  assign walk_rsp_data = nd_node;

  // Hold VLAN and port-state accesses for the prune tables
  logic side_clk;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      side_q       <= 1'b0;
      nd_ctl_valid <= 1'b0;
    end else begin
      side_q       <= side_grant;
      nd_ctl_valid <= side_q;
    end
  end

  mre_clock_gate u_side_gate (
    .clk     (clk),
    .en      (side_grant),
    .scan_en (scan_en),
    .gclk    (side_clk)
  );

  always_ff @(posedge side_clk) begin
    nd_ctl_write <= cq_write;
    nd_ctl_table <= cq_table;
    nd_ctl_addr  <= cq_addr;
    nd_ctl_wdata <= cq_wdata;
  end

  // Check the invariants
  wq_pop_needs_head: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) wq_pop |-> wq_valid);
  take_needs_room: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) res_take |-> res_ok);
  ready_is_busy: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) (ctx_ready & ~ctx_busy) == '0);
  one_capture: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    $countones({a_group_walk, a_node_walk, a_ctl_read, a_ctl_write}) <= 1);
  serial_reads_oldest: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    (node_go & serial) |-> (node_sel == oldest_busy));
  capture_has_context: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    walk_capture |-> $onehot(a_ctx & ctx_busy & ~ctx_ready));

endmodule
