// Spodumene-MRE top level
module mre
  import mre_pkg::*;
#(
  parameter int COPY_FIFO_DEPTH = 32,
  parameter int EG_CREDITS      = 16
) (
  // Core clock and reset
  input  logic                clk,
  input  logic                rst_n,

  // Ingress
  input  logic                ing_valid,
  output logic                ing_ready,
  input  logic                ing_last,
  input  logic [511:0]        ing_data,
  input  logic [63:0]         ing_desc,

  // Egress
  output logic                eg_valid,
  output logic [1023:0]       eg_hdr,
  output logic [63:0]         eg_desc,
  input  logic                eg_credit,

  // Congestion drop vector
  input  logic [63:0]         eqm_drop,

  // AHB-Lite slave
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                hsel,
  input  logic [31:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [2:0]          hburst,
  input  logic [3:0]          hprot,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic                hreadyout,
  output logic                hresp,
  output logic [31:0]         hrdata,

  // Scan
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // Core reset synchronizer
  logic rst_sync_n;
  logic core_rst;

  mre_sync u_rst_sync (
    .clk   (clk),
    .d     (rst_n),
    .q     (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst <= ~rst_sync_n;
  end

  // Ingress to walker: walk queue head
  logic                 wq_valid;
  logic [SLOT_W-1:0]    wq_slot;
  logic [GROUP_W-1:0]   wq_group;
  logic [PORT_W-1:0]    wq_src;
  logic                 wq_pop;

  // Ingress and slot tracker: allocation and release
  logic                 alloc_valid;
  logic [SLOT_W-1:0]    alloc_slot;
  logic                 free_valid;
  logic [SLOT_W-1:0]    free_slot;

  // Beat bus, ingress to header block
  logic                 bb_valid;
  logic                 bb_last;
  logic [SLOT_W-1:0]    bb_slot;
  logic [511:0]         bb_data;
  logic [63:0]          bb_desc;

  // Walker and copy FIFO reservations
  logic                 res_ok;
  logic                 res_take;

  // Walker to slot tracker
  logic                 node_issue_valid;
  logic [SLOT_W-1:0]    node_issue_slot;
  logic                 walk_done_valid;
  logic [SLOT_W-1:0]    walk_done_slot;

  // Walker to prune: captured node and control slot
  logic                 nd_valid;
  logic [63:0]          nd_node;
  logic [SLOT_W-1:0]    nd_slot;
  logic [PORT_W-1:0]    nd_src;
  logic                 nd_routed;
  logic                 nd_ctl_valid;
  logic                 nd_ctl_write;
  logic [1:0]           nd_ctl_table;
  logic [11:0]          nd_ctl_addr;
  logic [127:0]         nd_ctl_wdata;

  // Prune to copy FIFO and slot tracker
  logic                 fifo_wr0_valid;
  logic [ENTRY_W-1:0]   fifo_wr0_entry;
  logic                 fifo_wr1_valid;
  logic [ENTRY_W-1:0]   fifo_wr1_entry;
  logic [1:0]           res_return;
  logic                 dec_valid;
  logic [SLOT_W-1:0]    dec_slot;
  logic [1:0]           dec_count;

  // Copy FIFO to editor
  logic                 head_valid;
  logic [ENTRY_W-1:0]   head_entry;
  logic                 head_pop;

  // Editor and slot tracker
  logic                 hdr_wr_valid;
  logic [SLOT_W-1:0]    hdr_wr_slot;
  logic                 copy_rd_valid;
  logic [SLOT_W-1:0]    copy_rd_slot;
  logic [SLOTS-1:0]     slot_written;

  // Control to walker: table access in an issue slot
  logic                 cq_valid;
  logic                 cq_write;
  logic [1:0]           cq_table;
  logic [11:0]          cq_addr;
  logic [127:0]         cq_wdata;
  logic                 cq_grant;
  logic                 walk_rsp_valid;
  logic [63:0]          walk_rsp_data;
  logic                 prune_rsp_valid;
  logic [127:0]         prune_rsp_data;
  logic                 drain_start;
  logic                 drain_busy;

  // Control to editor: profile access in an editor cycle
  logic                 pq_valid;
  logic                 pq_write;
  logic [7:0]           pq_addr;
  logic [63:0]          pq_wdata;
  logic                 pq_grant;
  logic                 prof_rsp_valid;
  logic [63:0]          prof_rsp_data;

  // Port-state write port, on hclk
  logic                 ps_we;
  logic [INST_W-1:0]    ps_addr;
  logic [63:0]          ps_wmask;
  logic [63:0]          ps_wdata;

  // Counter events
  logic                 ev_pkt_in;
  logic                 ev_beat_discard;
  logic                 ev_copy_out;
  logic [1:0]           ev_drop_cong;
  logic [1:0]           ev_drop_src;
  logic [1:0]           ev_drop_state;
  logic [CREDIT_W-1:0]  credit_count;

  // Units
  mre_ingress u_ingress (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .ing_valid        (ing_valid),
    .ing_ready        (ing_ready),
    .ing_last         (ing_last),
    .ing_data         (ing_data),
    .ing_desc         (ing_desc),
    .wq_valid         (wq_valid),
    .wq_slot          (wq_slot),
    .wq_group         (wq_group),
    .wq_src           (wq_src),
    .wq_pop           (wq_pop),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .bb_valid         (bb_valid),
    .bb_last          (bb_last),
    .bb_slot          (bb_slot),
    .bb_data          (bb_data),
    .bb_desc          (bb_desc),
    .ev_pkt_in        (ev_pkt_in),
    .ev_beat_discard  (ev_beat_discard)
  );

  mre_walker u_walker (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .wq_valid         (wq_valid),
    .wq_slot          (wq_slot),
    .wq_group         (wq_group),
    .wq_src           (wq_src),
    .wq_pop           (wq_pop),
    .res_ok           (res_ok),
    .res_take         (res_take),
    .node_issue_valid (node_issue_valid),
    .node_issue_slot  (node_issue_slot),
    .walk_done_valid  (walk_done_valid),
    .walk_done_slot   (walk_done_slot),
    .nd_valid         (nd_valid),
    .nd_node          (nd_node),
    .nd_slot          (nd_slot),
    .nd_src           (nd_src),
    .nd_routed        (nd_routed),
    .nd_ctl_valid     (nd_ctl_valid),
    .nd_ctl_write     (nd_ctl_write),
    .nd_ctl_table     (nd_ctl_table),
    .nd_ctl_addr      (nd_ctl_addr),
    .nd_ctl_wdata     (nd_ctl_wdata),
    .cq_valid         (cq_valid),
    .cq_write         (cq_write),
    .cq_table         (cq_table),
    .cq_addr          (cq_addr),
    .cq_wdata         (cq_wdata),
    .cq_grant         (cq_grant),
    .walk_rsp_valid   (walk_rsp_valid),
    .walk_rsp_data    (walk_rsp_data),
    .drain_start      (drain_start),
    .drain_busy       (drain_busy)
  );

  mre_prune u_prune (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .eqm_drop         (eqm_drop),
    .nd_valid         (nd_valid),
    .nd_node          (nd_node),
    .nd_slot          (nd_slot),
    .nd_src           (nd_src),
    .nd_routed        (nd_routed),
    .nd_ctl_valid     (nd_ctl_valid),
    .nd_ctl_write     (nd_ctl_write),
    .nd_ctl_table     (nd_ctl_table),
    .nd_ctl_addr      (nd_ctl_addr),
    .nd_ctl_wdata     (nd_ctl_wdata),
    .fifo_wr0_valid   (fifo_wr0_valid),
    .fifo_wr0_entry   (fifo_wr0_entry),
    .fifo_wr1_valid   (fifo_wr1_valid),
    .fifo_wr1_entry   (fifo_wr1_entry),
    .res_return       (res_return),
    .dec_valid        (dec_valid),
    .dec_slot         (dec_slot),
    .dec_count        (dec_count),
    .prune_rsp_valid  (prune_rsp_valid),
    .prune_rsp_data   (prune_rsp_data),
    .hclk             (hclk),
    .ps_we            (ps_we),
    .ps_addr          (ps_addr),
    .ps_wmask         (ps_wmask),
    .ps_wdata         (ps_wdata),
    .ev_drop_cong     (ev_drop_cong),
    .ev_drop_src      (ev_drop_src),
    .ev_drop_state    (ev_drop_state)
  );

  mre_copy_fifo #(
    .DEPTH            (COPY_FIFO_DEPTH)
  ) u_copy_fifo (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .res_ok           (res_ok),
    .res_take         (res_take),
    .res_return       (res_return),
    .wr0_valid        (fifo_wr0_valid),
    .wr0_entry        (fifo_wr0_entry),
    .wr1_valid        (fifo_wr1_valid),
    .wr1_entry        (fifo_wr1_entry),
    .head_valid       (head_valid),
    .head_entry       (head_entry),
    .head_pop         (head_pop)
  );

  mre_slot_tracker #(
    .DEPTH            (COPY_FIFO_DEPTH)
  ) u_slot_tracker (
    .clk              (clk),
    .core_rst         (core_rst),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .node_issue_valid (node_issue_valid),
    .node_issue_slot  (node_issue_slot),
    .walk_done_valid  (walk_done_valid),
    .walk_done_slot   (walk_done_slot),
    .dec_valid        (dec_valid),
    .dec_slot         (dec_slot),
    .dec_count        (dec_count),
    .hdr_wr_valid     (hdr_wr_valid),
    .hdr_wr_slot      (hdr_wr_slot),
    .copy_rd_valid    (copy_rd_valid),
    .copy_rd_slot     (copy_rd_slot),
    .slot_written     (slot_written),
    .free_valid       (free_valid),
    .free_slot        (free_slot)
  );

  mre_editor #(
    .EG_CREDITS       (EG_CREDITS)
  ) u_editor (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .bb_valid         (bb_valid),
    .bb_last          (bb_last),
    .bb_slot          (bb_slot),
    .bb_data          (bb_data),
    .bb_desc          (bb_desc),
    .head_valid       (head_valid),
    .head_entry       (head_entry),
    .head_pop         (head_pop),
    .hdr_wr_valid     (hdr_wr_valid),
    .hdr_wr_slot      (hdr_wr_slot),
    .copy_rd_valid    (copy_rd_valid),
    .copy_rd_slot     (copy_rd_slot),
    .slot_written     (slot_written),
    .pq_valid         (pq_valid),
    .pq_write         (pq_write),
    .pq_addr          (pq_addr),
    .pq_wdata         (pq_wdata),
    .pq_grant         (pq_grant),
    .prof_rsp_valid   (prof_rsp_valid),
    .prof_rsp_data    (prof_rsp_data),
    .eg_valid         (eg_valid),
    .eg_hdr           (eg_hdr),
    .eg_desc          (eg_desc),
    .eg_credit        (eg_credit),
    .credit_count     (credit_count),
    .ev_copy_out      (ev_copy_out)
  );

  mre_control u_control (
    .clk              (clk),
    .core_rst         (core_rst),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hburst           (hburst),
    .hprot            (hprot),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .cq_valid         (cq_valid),
    .cq_write         (cq_write),
    .cq_table         (cq_table),
    .cq_addr          (cq_addr),
    .cq_wdata         (cq_wdata),
    .cq_grant         (cq_grant),
    .walk_rsp_valid   (walk_rsp_valid),
    .walk_rsp_data    (walk_rsp_data),
    .prune_rsp_valid  (prune_rsp_valid),
    .prune_rsp_data   (prune_rsp_data),
    .drain_start      (drain_start),
    .drain_busy       (drain_busy),
    .pq_valid         (pq_valid),
    .pq_write         (pq_write),
    .pq_addr          (pq_addr),
    .pq_wdata         (pq_wdata),
    .pq_grant         (pq_grant),
    .prof_rsp_valid   (prof_rsp_valid),
    .prof_rsp_data    (prof_rsp_data),
    .ps_we            (ps_we),
    .ps_addr          (ps_addr),
    .ps_wmask         (ps_wmask),
    .ps_wdata         (ps_wdata),
    .ev_pkt_in        (ev_pkt_in),
    .ev_beat_discard  (ev_beat_discard),
    .ev_copy_out      (ev_copy_out),
    .ev_drop_cong     (ev_drop_cong),
    .ev_drop_src      (ev_drop_src),
    .ev_drop_state    (ev_drop_state),
    .credit_count     (credit_count)
  );

  // Scan outputs are driven once the chains are stitched in the layout
  assign scan_out = '0;

endmodule
