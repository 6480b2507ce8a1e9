// Copy pruning
module mre_prune
  import mre_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst,
  input  logic                scan_en,

  // Congestion drop vector
  input  logic [63:0]         eqm_drop,

  // Captured node
  input  logic                nd_valid,
  input  logic [63:0]         nd_node,
  input  logic [SLOT_W-1:0]   nd_slot,
  input  logic [PORT_W-1:0]   nd_src,
  input  logic                nd_routed,

  // Control access in a node slot
  input  logic                nd_ctl_valid,
  input  logic                nd_ctl_write,
  input  logic [1:0]          nd_ctl_table,
  input  logic [11:0]         nd_ctl_addr,
  input  logic [127:0]        nd_ctl_wdata,

  // Copy FIFO writes, reservation returns and slot count
  output logic                fifo_wr0_valid,
  output logic [ENTRY_W-1:0]  fifo_wr0_entry,
  output logic                fifo_wr1_valid,
  output logic [ENTRY_W-1:0]  fifo_wr1_entry,
  output logic [1:0]          res_return,
  output logic                dec_valid,
  output logic [SLOT_W-1:0]   dec_slot,
  output logic [1:0]          dec_count,

  // Control response
  output logic                prune_rsp_valid,
  output logic [127:0]        prune_rsp_data,

  // Port-state write port
  input  logic                hclk,
  input  logic                ps_we,
  input  logic [INST_W-1:0]   ps_addr,
  input  logic [63:0]         ps_wmask,
  input  logic [63:0]         ps_wdata,

  // Drop counter events
  output logic [1:0]          ev_drop_cong,
  output logic [1:0]          ev_drop_src,
  output logic [1:0]          ev_drop_state
);

  localparam int LANES = 2;

  // Register the local reset
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= core_rst;
  end

  // Register the drop vector at its port
  logic [63:0] drop_q;

  always_ff @(posedge clk) begin
    drop_q <= eqm_drop;
  end

  // Split the node into its copies
  logic [LANES-1:0]     present;
  logic [PORT_W-1:0]    port    [LANES];
  logic [VLAN_W-1:0]    vlan    [LANES];
  logic [PROFILE_W-1:0] profile [LANES];

  assign present[0] = nd_valid;
  assign present[1] = nd_valid & nd_node[26];
  assign port[0]    = nd_node[5:0];
  assign vlan[0]    = nd_node[17:6];
  assign profile[0] = nd_node[25:18];
  assign port[1]    = nd_node[32:27];
  assign vlan[1]    = nd_node[44:33];
  assign profile[1] = nd_node[52:45];

  // Bits that this unit does not use
  logic [NODE_W-1:0] next_unused;
  logic [3:0]        ctl_addr_unused;

  assign next_unused     = nd_node[63:53];
  assign ctl_addr_unused = nd_ctl_addr[11:8];

  // Decode control accesses
  logic ctl_vlan;
  logic ctl_vlan_write;
  logic ctl_vlan_read;
  logic ctl_pstate;

  assign ctl_vlan       = nd_ctl_valid & (nd_ctl_table == TABLE_VLAN);
  assign ctl_vlan_write = ctl_vlan & nd_ctl_write;
  assign ctl_vlan_read  = ctl_vlan & ~nd_ctl_write;
  assign ctl_pstate     = nd_ctl_valid & (nd_ctl_table == TABLE_PSTATE);

  // VLAN maps, written together, with control reads on lane 0
  logic [LANES-1:0] vlan_ce;
  logic [7:0]       vlan_addr  [LANES];
  logic [127:0]     vlan_rdata [LANES];

  assign vlan_ce[0] = present[0] | ctl_vlan;
  assign vlan_ce[1] = present[1] | ctl_vlan_write;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      vlan_addr[l] = nd_ctl_valid ? nd_ctl_addr[7:0] : vlan[l][11:4];
    end
  end

  mre_ram_256x128 u_vlan0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (vlan_ce[0]),
    .we      (ctl_vlan_write),
    .addr    (vlan_addr[0]),
    .wdata   (nd_ctl_wdata),
    .rdata   (vlan_rdata[0])
  );

  mre_ram_256x128 u_vlan1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (vlan_ce[1]),
    .we      (ctl_vlan_write),
    .addr    (vlan_addr[1]),
    .wdata   (nd_ctl_wdata),
    .rdata   (vlan_rdata[1])
  );

  // Check congestion and the source port
  logic [LANES-1:0] congested;
  logic [LANES-1:0] to_source;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      congested[l] = drop_q[port[l]];
      to_source[l] = port[l] == nd_src;
    end
  end

  // Register the checks beside the VLAN map read (edge 6)
  logic                 s6_valid;
  logic [LANES-1:0]     s6_cong;
  logic [LANES-1:0]     s6_src;
  logic [LANES-1:0]     s6_cand;
  logic                 s6_ctl_vlan;
  logic                 s6_ctl_read;
  logic                 s6_ctl_pstate;
  logic [INST_W-1:0]    s6_ctl_inst;
  logic [SLOT_W-1:0]    s6_slot;
  logic                 s6_routed;
  logic [PORT_W-1:0]    s6_port    [LANES];
  logic [VLAN_W-1:0]    s6_vlan    [LANES];
  logic [PROFILE_W-1:0] s6_profile [LANES];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      s6_valid      <= 1'b0;
      s6_cong       <= '0;
      s6_src        <= '0;
      s6_cand       <= '0;
      s6_ctl_vlan   <= 1'b0;
      s6_ctl_read   <= 1'b0;
      s6_ctl_pstate <= 1'b0;
    end else begin
      s6_valid      <= nd_valid;
      s6_cong       <= present & congested;
      s6_src        <= present & ~congested & to_source;
      s6_cand       <= present & ~congested & ~to_source;
      s6_ctl_vlan   <= ctl_vlan;
      s6_ctl_read   <= ctl_vlan_read;
      s6_ctl_pstate <= ctl_pstate;
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_pstate) begin
      s6_ctl_inst <= nd_ctl_addr[INST_W-1:0];
    end
  end

  logic s6_clk;

  mre_clock_gate u_s6_gate (
    .clk     (clk),
    .en      (nd_valid),
    .scan_en (scan_en),
    .gclk    (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_slot   <= nd_slot;
    s6_routed <= nd_routed;
    for (int l = 0; l < LANES; l++) begin
      s6_port[l]    <= port[l];
      s6_vlan[l]    <= vlan[l];
      s6_profile[l] <= profile[l];
    end
  end

  // Select the spanning-tree instance straight from the map output
  logic [INST_W-1:0] instance_sel [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      instance_sel[l] = vlan_rdata[l][8*s6_vlan[l][3:0] +: INST_W];
    end
  end

  // Port-state tables, written on hclk, with control reads on lane 0
  logic [LANES-1:0]  ps_re;
  logic [INST_W-1:0] ps_raddr [LANES];
  logic [63:0]       ps_rdata [LANES];

  assign ps_re[0]    = s6_cand[0] | s6_ctl_pstate;
  assign ps_re[1]    = s6_cand[1];
  assign ps_raddr[0] = s6_ctl_pstate ? s6_ctl_inst : instance_sel[0];
  assign ps_raddr[1] = instance_sel[1];

  mre_regfile_64x64 u_pstate0 (
    .rclk    (clk),
    .wclk    (hclk),
    .scan_en (scan_en),
    .re      (ps_re[0]),
    .raddr   (ps_raddr[0]),
    .rdata   (ps_rdata[0]),
    .we      (ps_we),
    .waddr   (ps_addr),
    .wmask   (ps_wmask),
    .wdata   (ps_wdata)
  );

  mre_regfile_64x64 u_pstate1 (
    .rclk    (clk),
    .wclk    (hclk),
    .scan_en (scan_en),
    .re      (ps_re[1]),
    .raddr   (ps_raddr[1]),
    .rdata   (ps_rdata[1]),
    .we      (ps_we),
    .waddr   (ps_addr),
    .wmask   (ps_wmask),
    .wdata   (ps_wdata)
  );

  // Carry the copies past the port-state read (edge 7)
  logic                 s7_valid;
  logic [LANES-1:0]     s7_cong;
  logic [LANES-1:0]     s7_src;
  logic [LANES-1:0]     s7_cand;
  logic                 s7_ctl_pstate;
  logic [SLOT_W-1:0]    s7_slot;
  logic                 s7_routed;
  logic [PORT_W-1:0]    s7_port    [LANES];
  logic [VLAN_W-1:0]    s7_vlan    [LANES];
  logic [PROFILE_W-1:0] s7_profile [LANES];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      s7_valid      <= 1'b0;
      s7_cong       <= '0;
      s7_src        <= '0;
      s7_cand       <= '0;
      s7_ctl_pstate <= 1'b0;
    end else begin
      s7_valid      <= s6_valid;
      s7_cong       <= s6_cong;
      s7_src        <= s6_src;
      s7_cand       <= s6_cand;
      s7_ctl_pstate <= s6_ctl_pstate;
    end
  end

  logic s7_clk;

  mre_clock_gate u_s7_gate (
    .clk     (clk),
    .en      (s6_valid),
    .scan_en (scan_en),
    .gclk    (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_slot   <= s6_slot;
    s7_routed <= s6_routed;
    for (int l = 0; l < LANES; l++) begin
      s7_port[l]    <= s6_port[l];
      s7_vlan[l]    <= s6_vlan[l];
      s7_profile[l] <= s6_profile[l];
    end
  end

  // Carry the copies to the decision (edge 8)
  logic                 s8_valid;
  logic [LANES-1:0]     s8_cong;
  logic [LANES-1:0]     s8_src;
  logic [LANES-1:0]     s8_cand;
  logic [SLOT_W-1:0]    s8_slot;
  logic                 s8_routed;
  logic [PORT_W-1:0]    s8_port    [LANES];
  logic [VLAN_W-1:0]    s8_vlan    [LANES];
  logic [PROFILE_W-1:0] s8_profile [LANES];

  // Capture each lane's port-state bit in exactly one flop, because a write on hclk can change the macro output
  // under the read, and the FIFO write, the reservation return and the slot count must see the same value
  logic [LANES-1:0] forward_q;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      forward_q[l] <= ps_rdata[l][s7_port[l]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      s8_valid <= 1'b0;
      s8_cong  <= '0;
      s8_src   <= '0;
      s8_cand  <= '0;
    end else begin
      s8_valid <= s7_valid;
      s8_cong  <= s7_cong;
      s8_src   <= s7_src;
      s8_cand  <= s7_cand;
    end
  end

  logic s8_clk;

  mre_clock_gate u_s8_gate (
    .clk     (clk),
    .en      (s7_valid),
    .scan_en (scan_en),
    .gclk    (s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    s8_slot   <= s7_slot;
    s8_routed <= s7_routed;
    for (int l = 0; l < LANES; l++) begin
      s8_port[l]    <= s7_port[l];
      s8_vlan[l]    <= s7_vlan[l];
      s8_profile[l] <= s7_profile[l];
    end
  end

  // Decide, and write the FIFO at edge 9
  logic [LANES-1:0] send;
  logic [LANES-1:0] state_drop;

  assign send       = s8_cand & forward_q;
  assign state_drop = s8_cand & ~forward_q;

  assign fifo_wr0_valid = send[0];
  assign fifo_wr1_valid = send[1];
  assign fifo_wr0_entry = {s8_routed, s8_profile[0], s8_vlan[0], s8_port[0], s8_slot};
  assign fifo_wr1_entry = {s8_routed, s8_profile[1], s8_vlan[1], s8_port[1], s8_slot};

  // Every node holds two reservations, so the lanes that do not write return theirs
  assign res_return = {s8_valid & ~send[0] & ~send[1], s8_valid & (send[0] ^ send[1])};
  assign dec_valid  = s8_valid & ~(send[0] & send[1]);
  assign dec_slot   = s8_slot;
  assign dec_count  = res_return;

  // Count the drops
  always_ff @(posedge clk) begin
    if (rst_q) begin
      ev_drop_cong  <= '0;
      ev_drop_src   <= '0;
      ev_drop_state <= '0;
    end else begin
      ev_drop_cong  <= {s8_cong[0] & s8_cong[1], s8_cong[0] ^ s8_cong[1]};
      ev_drop_src   <= {s8_src[0] & s8_src[1], s8_src[0] ^ s8_src[1]};
      ev_drop_state <= {state_drop[0] & state_drop[1], state_drop[0] ^ state_drop[1]};
    end
  end

  // Answer control, a VLAN access at edge 7 and a port-state read at edge 8
  logic         rsp_load;
  logic         rsp_clk;
  logic [127:0] rsp_word;

  assign rsp_load = s6_ctl_read | s7_ctl_pstate;
  assign rsp_word = s7_ctl_pstate ? {64'b0, ps_rdata[0]} : vlan_rdata[0];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      prune_rsp_valid <= 1'b0;
    end else begin
      prune_rsp_valid <= s6_ctl_vlan | s7_ctl_pstate;
    end
  end

  mre_clock_gate u_rsp_gate (
    .clk     (clk),
    .en      (rsp_load),
    .scan_en (scan_en),
    .gclk    (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    prune_rsp_data <= rsp_word;
  end

  // Check the invariants
  lane_classes_apart: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    ((s8_cong & s8_src) | (s8_cong & s8_cand) | (s8_src & s8_cand)) == '0);
  lanes_need_node: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    ~s8_valid |-> ((s8_cong | s8_src | s8_cand) == '0));
  lane0_present: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    s8_valid |-> (s8_cong[0] | s8_src[0] | s8_cand[0]));
  one_response: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) ~(s6_ctl_vlan & s7_ctl_pstate));
  ctl_not_with_node: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) ~(nd_ctl_valid & nd_valid));

endmodule
