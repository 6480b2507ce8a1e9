// Header writes against slot allocation
module slot_lifecycle
  import mre_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst,
  input  logic               ing_valid,
  input  logic               ing_last,
  input  logic [511:0]       ing_data,
  input  logic [63:0]        ing_desc,
  input  logic               wq_pop,
  input  logic               node_issue_valid,
  input  logic [SLOT_W-1:0]  node_issue_slot,
  input  logic               walk_done_valid,
  input  logic [SLOT_W-1:0]  walk_done_slot,
  input  logic               dec_valid,
  input  logic [SLOT_W-1:0]  dec_slot,
  input  logic [1:0]         dec_count,
  input  logic               head_valid,
  input  logic [ENTRY_W-1:0] head_entry,
  input  logic               pq_valid,
  input  logic               pq_write,
  input  logic [7:0]         pq_addr,
  input  logic [63:0]        pq_wdata,
  input  logic               eg_credit
);

  // Ingress, editor and slot tracker as at the top level, with the other units free
  logic              alloc_valid;
  logic [SLOT_W-1:0] alloc_slot;
  logic              free_valid;
  logic [SLOT_W-1:0] free_slot;
  logic              bb_valid;
  logic              bb_last;
  logic [SLOT_W-1:0] bb_slot;
  logic [511:0]      bb_data;
  logic [63:0]       bb_desc;
  logic              hdr_wr_valid;
  logic [SLOT_W-1:0] hdr_wr_slot;
  logic              copy_rd_valid;
  logic [SLOT_W-1:0] copy_rd_slot;
  logic [SLOTS-1:0]  slot_written;

  mre_ingress u_ingress (
    .clk, .core_rst, .scan_en(1'b0), .ing_valid, .ing_ready(), .ing_last, .ing_data, .ing_desc,
    .wq_valid(), .wq_slot(), .wq_group(), .wq_src(), .wq_pop, .alloc_valid, .alloc_slot, .free_valid,
    .free_slot, .bb_valid, .bb_last, .bb_slot, .bb_data, .bb_desc, .ev_pkt_in(), .ev_beat_discard()
  );

  mre_editor u_editor (
    .clk, .core_rst, .scan_en(1'b0), .bb_valid, .bb_last, .bb_slot, .bb_data, .bb_desc, .head_valid,
    .head_entry, .head_pop(), .hdr_wr_valid, .hdr_wr_slot, .copy_rd_valid, .copy_rd_slot, .slot_written,
    .pq_valid, .pq_write, .pq_addr, .pq_wdata, .pq_grant(), .prof_rsp_valid(), .prof_rsp_data(),
    .eg_valid(), .eg_hdr(), .eg_desc(), .eg_credit, .credit_count(), .ev_copy_out()
  );

  mre_slot_tracker #(
    .DEPTH (32)
  ) u_slot_tracker (
    .clk, .core_rst, .alloc_valid, .alloc_slot, .node_issue_valid, .node_issue_slot, .walk_done_valid,
    .walk_done_slot, .dec_valid, .dec_slot, .dec_count, .hdr_wr_valid, .hdr_wr_slot, .copy_rd_valid,
    .copy_rd_slot, .slot_written, .free_valid, .free_slot
  );

  // Start with the local resets asserted
  logic first = 1'b1;
  logic assume_start_in_reset;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  assign assume_start_in_reset = ~first | (u_ingress.rst_q & u_editor.reset & u_slot_tracker.rst_q);

  // Slot sets, one bit per slot
  logic [SLOTS-1:0] allocated;
  logic [SLOTS-1:0] written;
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] free_map;
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] released;
  logic [SLOTS-1:0] allocating;
  logic [SLOTS-1:0] awaiting_last;
  logic [SLOTS-1:0] last_on_bus;
  logic [SLOTS-1:0] last_at_station;
  logic [SLOTS-1:0] header_due;

  assign allocated       = u_slot_tracker.allocated;
  assign written         = u_slot_tracker.written;
  assign ready           = u_slot_tracker.ready_q;
  assign free_map        = u_ingress.free_map;
  assign candidate       = u_ingress.cand_valid ? SLOTS'(1) << u_ingress.cand_slot : '0;
  assign released        = u_slot_tracker.free_valid ? SLOTS'(1) << u_slot_tracker.free_slot : '0;
  assign allocating      = u_ingress.alloc_valid ? SLOTS'(1) << u_ingress.bb_slot : '0;
  assign awaiting_last   = u_ingress.expect_last ? SLOTS'(1) << u_ingress.bb_slot : '0;
  assign last_on_bus     = (u_ingress.bb_valid & u_ingress.bb_last) ? SLOTS'(1) << u_ingress.bb_slot : '0;
  assign last_at_station = (u_editor.beat_valid[1] & u_editor.beat_last[1]) ? SLOTS'(1) << u_editor.beat_slot[1] : '0;
  assign header_due      = awaiting_last | last_on_bus | last_at_station;

  // The local resets of the three units move together
  logic assert_resets_together;

  assign assert_resets_together = first | (u_ingress.rst_q == u_slot_tracker.rst_q && u_editor.reset == u_slot_tracker.rst_q);

  // Each packet whose header is due holds its own slot, allocated or being allocated, and not yet written
  logic assert_header_due;

  assign assert_header_due = first | (
    (awaiting_last & last_on_bus) == '0 && (awaiting_last & last_at_station) == '0 &&
    (last_on_bus & last_at_station) == '0 && (allocating & ~awaiting_last) == '0 &&
    (allocating & allocated) == '0 && (header_due & ~allocated & ~allocating) == '0 && (header_due & written) == '0);

  // A free slot is in exactly one place, and never allocated or due a header
  logic assert_free_slots;

  assign assert_free_slots = first | (
    (free_map & candidate) == '0 && (free_map & released) == '0 && (candidate & released) == '0 &&
    ((free_map | candidate | released) & (allocated | header_due)) == '0);

  // Only allocated slots are written, and only written ones are ready to free
  logic assert_slot_flags;

  assign assert_slot_flags = first | ((written & ~allocated) == '0 && (ready & ~(allocated & written)) == '0);

  // A header is written only to an allocated slot
  logic assert_claim_header_allocated;

  assign assert_claim_header_allocated = first | u_slot_tracker.rst_q | ~hdr_wr_valid |
    u_slot_tracker.allocated[hdr_wr_slot];

endmodule
