// Slot tracker against its mutated copy
module tracker_miter
  import mre_pkg::*;
(
  input  logic              clk,
  input  logic              core_rst,
  input  logic              alloc_valid,
  input  logic [SLOT_W-1:0] alloc_slot,
  input  logic              node_issue_valid,
  input  logic [SLOT_W-1:0] node_issue_slot,
  input  logic              walk_done_valid,
  input  logic [SLOT_W-1:0] walk_done_slot,
  input  logic              dec_valid,
  input  logic [SLOT_W-1:0] dec_slot,
  input  logic [1:0]        dec_count,
  input  logic              hdr_wr_valid,
  input  logic [SLOT_W-1:0] hdr_wr_slot,
  input  logic              copy_rd_valid,
  input  logic [SLOT_W-1:0] copy_rd_slot
);

  logic [SLOTS-1:0]  gold_written;
  logic [SLOTS-1:0]  gate_written;
  logic              gold_free_valid;
  logic              gate_free_valid;
  logic [SLOT_W-1:0] gold_free_slot;
  logic [SLOT_W-1:0] gate_free_slot;

  mre_slot_tracker gold (
    .clk, .core_rst, .alloc_valid, .alloc_slot, .node_issue_valid, .node_issue_slot, .walk_done_valid,
    .walk_done_slot, .dec_valid, .dec_slot, .dec_count, .hdr_wr_valid, .hdr_wr_slot, .copy_rd_valid,
    .copy_rd_slot, .slot_written(gold_written), .free_valid(gold_free_valid), .free_slot(gold_free_slot)
  );

  gate_mre_slot_tracker gate (
    .clk, .core_rst, .alloc_valid, .alloc_slot, .node_issue_valid, .node_issue_slot, .walk_done_valid,
    .walk_done_slot, .dec_valid, .dec_slot, .dec_count, .hdr_wr_valid, .hdr_wr_slot, .copy_rd_valid,
    .copy_rd_slot, .slot_written(gate_written), .free_valid(gate_free_valid), .free_slot(gate_free_slot)
  );

  // Start with the local reset asserted
  logic first = 1'b1;
  logic assume_start_in_reset;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  assign assume_start_in_reset = ~first | gold.rst_q;

  // A header is written only to an allocated slot, as the lifecycle proof shows
  logic assume_header_to_allocated;

  assign assume_header_to_allocated = gold.rst_q | ~hdr_wr_valid | gold.allocated[hdr_wr_slot];

  // Every output matches
  logic assert_claim_outputs;

  assign assert_claim_outputs = gold_written == gate_written && gold_free_valid == gate_free_valid &&
    gold_free_slot == gate_free_slot;

  // A written slot is allocated in the committed RTL, and a slot that the mutant holds free has no flag set
  logic assert_written_allocated;
  logic assert_gate_free_clear;

  assign assert_written_allocated = first | ((gold.written & ~gold.allocated) == '0);
  assign assert_gate_free_clear   = first | (((gate.written | gate.walk_done) & ~gate.allocated) == '0);

endmodule
