// Control sequencer against its mutated copy
module sequencer_miter
  import mre_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                req_sync,
  input  logic                req_write,
  input  logic [2:0]          req_region,
  input  logic [11:0]         req_index,
  input  logic [63:0]         req_wdata,
  input  logic                cq_grant,
  input  logic                walk_rsp_valid,
  input  logic [63:0]         walk_rsp_data,
  input  logic                prune_rsp_valid,
  input  logic [127:0]        prune_rsp_data,
  input  logic                drain_busy,
  input  logic                pq_grant,
  input  logic                prof_rsp_valid,
  input  logic [63:0]         prof_rsp_data,
  input  logic [CREDIT_W-1:0] credit_count,
  input  logic [31:0]         pkt_in,
  input  logic [31:0]         copy_out,
  input  logic [31:0]         drop_cong,
  input  logic [31:0]         drop_src,
  input  logic [31:0]         drop_state,
  input  logic [31:0]         beat_discard
);

  // Outputs of each copy
  typedef struct packed {
    logic         ack;
    logic [31:0]  rsp_data;
    logic         cq_valid;
    logic         cq_write;
    logic [1:0]   cq_table;
    logic [11:0]  cq_addr;
    logic [127:0] cq_wdata;
    logic         drain_start;
    logic         pq_valid;
    logic         pq_write;
    logic [7:0]   pq_addr;
    logic [63:0]  pq_wdata;
  } outputs_t;

  outputs_t gold_out;
  outputs_t gate_out;

  mre_control_sequencer gold (
    .clk, .reset, .req_sync, .req_write, .req_region, .req_index, .req_wdata,
    .ack(gold_out.ack), .rsp_data(gold_out.rsp_data), .cq_valid(gold_out.cq_valid), .cq_write(gold_out.cq_write),
    .cq_table(gold_out.cq_table), .cq_addr(gold_out.cq_addr), .cq_wdata(gold_out.cq_wdata), .cq_grant,
    .walk_rsp_valid, .walk_rsp_data, .prune_rsp_valid, .prune_rsp_data, .drain_start(gold_out.drain_start),
    .drain_busy, .pq_valid(gold_out.pq_valid), .pq_write(gold_out.pq_write), .pq_addr(gold_out.pq_addr),
    .pq_wdata(gold_out.pq_wdata), .pq_grant, .prof_rsp_valid, .prof_rsp_data, .credit_count, .pkt_in,
    .copy_out, .drop_cong, .drop_src, .drop_state, .beat_discard
  );

  gate_mre_control_sequencer gate (
    .clk, .reset, .req_sync, .req_write, .req_region, .req_index, .req_wdata,
    .ack(gate_out.ack), .rsp_data(gate_out.rsp_data), .cq_valid(gate_out.cq_valid), .cq_write(gate_out.cq_write),
    .cq_table(gate_out.cq_table), .cq_addr(gate_out.cq_addr), .cq_wdata(gate_out.cq_wdata), .cq_grant,
    .walk_rsp_valid, .walk_rsp_data, .prune_rsp_valid, .prune_rsp_data, .drain_start(gate_out.drain_start),
    .drain_busy, .pq_valid(gate_out.pq_valid), .pq_write(gate_out.pq_write), .pq_addr(gate_out.pq_addr),
    .pq_wdata(gate_out.pq_wdata), .pq_grant, .prof_rsp_valid, .prof_rsp_data, .credit_count, .pkt_in,
    .copy_out, .drop_cong, .drop_src, .drop_state, .beat_discard
  );

  // Start in reset
  logic first = 1'b1;
  logic assume_start_in_reset;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  assign assume_start_in_reset = ~first | reset;

  // Out of reset, a request seen by the core is always to a mapped region, as the request proof shows
  logic assume_request_mapped;

  assign assume_request_mapped = reset | ~req_sync | (req_region <= 3'd5);

  // Every output matches. Table and profile request fields are compared while their request is
  // valid, because the walker and the editor ignore them otherwise, as the two lemma proofs show.
  logic assert_claim_outputs;

  assign assert_claim_outputs =
    gold_out.ack == gate_out.ack &&
    gold_out.rsp_data == gate_out.rsp_data &&
    gold_out.cq_valid == gate_out.cq_valid &&
    gold_out.cq_write == gate_out.cq_write &&
    gold_out.drain_start == gate_out.drain_start &&
    gold_out.pq_valid == gate_out.pq_valid &&
    gold_out.pq_write == gate_out.pq_write &&
    (~gold_out.cq_valid || (gold_out.cq_table == gate_out.cq_table && gold_out.cq_addr == gate_out.cq_addr &&
                            gold_out.cq_wdata == gate_out.cq_wdata)) &&
    (~gold_out.pq_valid || (gold_out.pq_addr == gate_out.pq_addr && gold_out.pq_wdata == gate_out.pq_wdata));

  // A request in flight has the same table and row in both copies
  logic in_flight;
  logic assert_request_fields;

  assign in_flight = gold.state inside {3'd1, 3'd2, 3'd3, 3'd4};
  assign assert_request_fields = ~in_flight | (gold.cmd_table == gate.cmd_table && gold.cmd_addr == gate.cmd_addr);

endmodule
