// Walker with table request fields free while no request is valid
module walker_lemma
  import mre_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst,
  input  logic               wq_valid,
  input  logic [SLOT_W-1:0]  wq_slot,
  input  logic [GROUP_W-1:0] wq_group,
  input  logic [PORT_W-1:0]  wq_src,
  input  logic               res_ok,
  input  logic               cq_valid,
  input  logic               cq_write,
  input  logic [1:0]         cq_table,
  input  logic [11:0]        cq_addr,
  input  logic [127:0]       cq_wdata,
  input  logic               other_write,
  input  logic [1:0]         other_table,
  input  logic [11:0]        other_addr,
  input  logic [127:0]       other_wdata,
  input  logic               drain_start
);

  // Outputs of each copy
  typedef struct packed {
    logic               wq_pop;
    logic               res_take;
    logic               node_issue_valid;
    logic [SLOT_W-1:0]  node_issue_slot;
    logic               walk_done_valid;
    logic [SLOT_W-1:0]  walk_done_slot;
    logic               nd_valid;
    logic [63:0]        nd_node;
    logic [SLOT_W-1:0]  nd_slot;
    logic [PORT_W-1:0]  nd_src;
    logic               nd_routed;
    logic               nd_ctl_valid;
    logic               nd_ctl_write;
    logic [1:0]         nd_ctl_table;
    logic [11:0]        nd_ctl_addr;
    logic [127:0]       nd_ctl_wdata;
    logic               cq_grant;
    logic               walk_rsp_valid;
    logic [63:0]        walk_rsp_data;
    logic               drain_busy;
  } outputs_t;

  outputs_t gold_out;
  outputs_t gate_out;

  mre_walker gold (
    .clk, .core_rst, .scan_en(1'b0), .wq_valid, .wq_slot, .wq_group, .wq_src, .wq_pop(gold_out.wq_pop), .res_ok,
    .res_take(gold_out.res_take), .node_issue_valid(gold_out.node_issue_valid),
    .node_issue_slot(gold_out.node_issue_slot), .walk_done_valid(gold_out.walk_done_valid),
    .walk_done_slot(gold_out.walk_done_slot), .nd_valid(gold_out.nd_valid), .nd_node(gold_out.nd_node),
    .nd_slot(gold_out.nd_slot), .nd_src(gold_out.nd_src), .nd_routed(gold_out.nd_routed),
    .nd_ctl_valid(gold_out.nd_ctl_valid), .nd_ctl_write(gold_out.nd_ctl_write),
    .nd_ctl_table(gold_out.nd_ctl_table), .nd_ctl_addr(gold_out.nd_ctl_addr),
    .nd_ctl_wdata(gold_out.nd_ctl_wdata), .cq_valid, .cq_write, .cq_table, .cq_addr, .cq_wdata,
    .cq_grant(gold_out.cq_grant), .walk_rsp_valid(gold_out.walk_rsp_valid),
    .walk_rsp_data(gold_out.walk_rsp_data), .drain_start, .drain_busy(gold_out.drain_busy)
  );

  // The second copy sees other request fields whenever cq_valid is low
  mre_walker gate (
    .clk, .core_rst, .scan_en(1'b0), .wq_valid, .wq_slot, .wq_group, .wq_src, .wq_pop(gate_out.wq_pop), .res_ok,
    .res_take(gate_out.res_take), .node_issue_valid(gate_out.node_issue_valid),
    .node_issue_slot(gate_out.node_issue_slot), .walk_done_valid(gate_out.walk_done_valid),
    .walk_done_slot(gate_out.walk_done_slot), .nd_valid(gate_out.nd_valid), .nd_node(gate_out.nd_node),
    .nd_slot(gate_out.nd_slot), .nd_src(gate_out.nd_src), .nd_routed(gate_out.nd_routed),
    .nd_ctl_valid(gate_out.nd_ctl_valid), .nd_ctl_write(gate_out.nd_ctl_write),
    .nd_ctl_table(gate_out.nd_ctl_table), .nd_ctl_addr(gate_out.nd_ctl_addr),
    .nd_ctl_wdata(gate_out.nd_ctl_wdata), .cq_valid,
    .cq_write(cq_valid ? cq_write : other_write), .cq_table(cq_valid ? cq_table : other_table),
    .cq_addr(cq_valid ? cq_addr : other_addr), .cq_wdata(cq_valid ? cq_wdata : other_wdata),
    .cq_grant(gate_out.cq_grant), .walk_rsp_valid(gate_out.walk_rsp_valid),
    .walk_rsp_data(gate_out.walk_rsp_data), .drain_start, .drain_busy(gate_out.drain_busy)
  );

  // Every output matches
  logic assert_claim_outputs;

  assign assert_claim_outputs = gold_out == gate_out;

endmodule
