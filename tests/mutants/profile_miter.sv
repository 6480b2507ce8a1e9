// Editor and control sequencer against the copy with the mutated profile enable
module profile_miter
  import mre_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst,
  input  logic                bb_valid,
  input  logic                bb_last,
  input  logic [SLOT_W-1:0]   bb_slot,
  input  logic [511:0]        bb_data,
  input  logic [63:0]         bb_desc,
  input  logic                head_valid,
  input  logic [ENTRY_W-1:0]  head_entry,
  input  logic [SLOTS-1:0]    slot_written,
  input  logic                eg_credit,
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
  input  logic [31:0]         pkt_in,
  input  logic [31:0]         copy_out,
  input  logic [31:0]         drop_cong,
  input  logic [31:0]         drop_src,
  input  logic [31:0]         drop_state,
  input  logic [31:0]         beat_discard,
  input  logic [63:0]         profile_read,
  input  logic [63:0]         profile_extra,
  input  logic [63:0]         profile_gold_after_write,
  input  logic [63:0]         profile_gate_after_write
);

  // Outputs of each copy
  typedef struct packed {
    logic                head_pop;
    logic                hdr_wr_valid;
    logic [SLOT_W-1:0]   hdr_wr_slot;
    logic                copy_rd_valid;
    logic [SLOT_W-1:0]   copy_rd_slot;
    logic                eg_valid;
    logic [1023:0]       eg_hdr;
    logic [63:0]         eg_desc;
    logic [CREDIT_W-1:0] credit_count;
    logic                ev_copy_out;
    logic                ack;
    logic [31:0]         rsp_data;
    logic                cq_valid;
    logic                cq_write;
    logic [1:0]          cq_table;
    logic [11:0]         cq_addr;
    logic [127:0]        cq_wdata;
    logic                drain_start;
  } outputs_t;

  // Profile requests between editor and sequencer in each copy
  typedef struct packed {
    logic        pq_valid;
    logic        pq_write;
    logic [7:0]  pq_addr;
    logic [63:0] pq_wdata;
    logic        pq_grant;
    logic        prof_rsp_valid;
    logic [63:0] prof_rsp_data;
  } profile_link_t;

  outputs_t      gold_out;
  outputs_t      gate_out;
  profile_link_t gold_link;
  profile_link_t gate_link;

  mre_editor gold_editor (
    .clk, .core_rst, .scan_en(1'b0), .bb_valid, .bb_last, .bb_slot, .bb_data, .bb_desc, .head_valid, .head_entry,
    .head_pop(gold_out.head_pop), .hdr_wr_valid(gold_out.hdr_wr_valid), .hdr_wr_slot(gold_out.hdr_wr_slot),
    .copy_rd_valid(gold_out.copy_rd_valid), .copy_rd_slot(gold_out.copy_rd_slot), .slot_written,
    .pq_valid(gold_link.pq_valid), .pq_write(gold_link.pq_write), .pq_addr(gold_link.pq_addr),
    .pq_wdata(gold_link.pq_wdata), .pq_grant(gold_link.pq_grant), .prof_rsp_valid(gold_link.prof_rsp_valid),
    .prof_rsp_data(gold_link.prof_rsp_data), .eg_valid(gold_out.eg_valid), .eg_hdr(gold_out.eg_hdr),
    .eg_desc(gold_out.eg_desc), .eg_credit, .credit_count(gold_out.credit_count), .ev_copy_out(gold_out.ev_copy_out)
  );

  mre_control_sequencer gold_sequencer (
    .clk, .reset, .req_sync, .req_write, .req_region, .req_index, .req_wdata, .ack(gold_out.ack),
    .rsp_data(gold_out.rsp_data), .cq_valid(gold_out.cq_valid), .cq_write(gold_out.cq_write),
    .cq_table(gold_out.cq_table), .cq_addr(gold_out.cq_addr), .cq_wdata(gold_out.cq_wdata), .cq_grant,
    .walk_rsp_valid, .walk_rsp_data, .prune_rsp_valid, .prune_rsp_data, .drain_start(gold_out.drain_start),
    .drain_busy, .pq_valid(gold_link.pq_valid), .pq_write(gold_link.pq_write), .pq_addr(gold_link.pq_addr),
    .pq_wdata(gold_link.pq_wdata), .pq_grant(gold_link.pq_grant), .prof_rsp_valid(gold_link.prof_rsp_valid),
    .prof_rsp_data(gold_link.prof_rsp_data), .credit_count(gold_out.credit_count), .pkt_in, .copy_out,
    .drop_cong, .drop_src, .drop_state, .beat_discard
  );

  gate_mre_editor gate_editor (
    .clk, .core_rst, .scan_en(1'b0), .bb_valid, .bb_last, .bb_slot, .bb_data, .bb_desc, .head_valid, .head_entry,
    .head_pop(gate_out.head_pop), .hdr_wr_valid(gate_out.hdr_wr_valid), .hdr_wr_slot(gate_out.hdr_wr_slot),
    .copy_rd_valid(gate_out.copy_rd_valid), .copy_rd_slot(gate_out.copy_rd_slot), .slot_written,
    .pq_valid(gate_link.pq_valid), .pq_write(gate_link.pq_write), .pq_addr(gate_link.pq_addr),
    .pq_wdata(gate_link.pq_wdata), .pq_grant(gate_link.pq_grant), .prof_rsp_valid(gate_link.prof_rsp_valid),
    .prof_rsp_data(gate_link.prof_rsp_data), .eg_valid(gate_out.eg_valid), .eg_hdr(gate_out.eg_hdr),
    .eg_desc(gate_out.eg_desc), .eg_credit, .credit_count(gate_out.credit_count), .ev_copy_out(gate_out.ev_copy_out)
  );

  gate_mre_control_sequencer gate_sequencer (
    .clk, .reset, .req_sync, .req_write, .req_region, .req_index, .req_wdata, .ack(gate_out.ack),
    .rsp_data(gate_out.rsp_data), .cq_valid(gate_out.cq_valid), .cq_write(gate_out.cq_write),
    .cq_table(gate_out.cq_table), .cq_addr(gate_out.cq_addr), .cq_wdata(gate_out.cq_wdata), .cq_grant,
    .walk_rsp_valid, .walk_rsp_data, .prune_rsp_valid, .prune_rsp_data, .drain_start(gate_out.drain_start),
    .drain_busy, .pq_valid(gate_link.pq_valid), .pq_write(gate_link.pq_write), .pq_addr(gate_link.pq_addr),
    .pq_wdata(gate_link.pq_wdata), .pq_grant(gate_link.pq_grant), .prof_rsp_valid(gate_link.prof_rsp_valid),
    .prof_rsp_data(gate_link.prof_rsp_data), .credit_count(gate_out.credit_count), .pkt_in, .copy_out,
    .drop_cong, .drop_src, .drop_state, .beat_discard
  );

  // Profile macro of each copy. A read that both copies make at one address returns one free word,
  // a read that only the mutant makes returns another, and after a write each output is free.
  logic        gold_ce;
  logic        gold_we;
  logic [7:0]  gold_addr;
  logic        gate_ce;
  logic        gate_we;
  logic [7:0]  gate_addr;
  logic        shared_read;
  logic [63:0] profile_gold_rdata;
  logic [63:0] profile_gate_rdata;

  assign gold_ce     = gold_editor.u_prof.ce;
  assign gold_we     = gold_editor.u_prof.we;
  assign gold_addr   = gold_editor.u_prof.addr;
  assign gate_ce     = gate_editor.u_prof.ce;
  assign gate_we     = gate_editor.u_prof.we;
  assign gate_addr   = gate_editor.u_prof.addr;
  assign shared_read = gold_ce & ~gold_we & gate_ce & ~gate_we & (gold_addr == gate_addr);

  always_ff @(posedge clk) begin
    if (gold_ce) begin
      profile_gold_rdata <= gold_we ? profile_gold_after_write : profile_read;
    end
    if (gate_ce) begin
      profile_gate_rdata <= gate_we ? profile_gate_after_write : shared_read ? profile_read : profile_extra;
    end
  end

  // Start with the editor's local reset asserted and both profile macros showing the same word
  logic first = 1'b1;
  logic assume_start_in_reset;
  logic assume_start_profile;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  assign assume_start_in_reset = ~first | gold_editor.reset;
  assign assume_start_profile  = ~first | (profile_gold_rdata == profile_gate_rdata);

  // Every output matches, and both copies write the same profile words
  logic assert_claim_outputs;
  logic assert_claim_profile_writes;

  assign assert_claim_outputs = gold_out == gate_out;
  assign assert_claim_profile_writes = ((gold_ce & gold_we) == (gate_ce & gate_we)) &&
    (~(gold_ce & gold_we) || (gold_addr == gate_addr && gold_editor.u_prof.wdata == gate_editor.u_prof.wdata));

  // Note whether the sequencer asked for a write one and two cycles ago
  logic asked_write;
  logic asked_write_before;

  always_ff @(posedge clk) begin
    asked_write        <= gold_link.pq_write;
    asked_write_before <= asked_write;
  end

  // The profile word matches after a copy read, after a control read, and wherever it is used
  logic assert_read_data;
  logic assert_captured_profile;
  logic assert_response_after_read;

  assign assert_read_data = first | (~gold_editor.read_valid & ~(gold_editor.read_profile & ~asked_write)) |
    (profile_gold_rdata == profile_gate_rdata);
  assign assert_captured_profile = first | (~gold_editor.cap_valid & ~(gold_editor.prof_rsp_valid & ~asked_write_before)) |
    (gold_editor.cap_profile == gate_editor.cap_profile);
  assign assert_response_after_read = first | ~(gold_sequencer.state == 3'd2 && gold_sequencer.cmd_prof &&
    ~gold_sequencer.cmd_write && gold_link.prof_rsp_valid) | ~asked_write_before;

endmodule
