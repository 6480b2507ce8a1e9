// Editor with profile request fields free while no request is valid
module editor_lemma
  import mre_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst,
  input  logic               bb_valid,
  input  logic               bb_last,
  input  logic [SLOT_W-1:0]  bb_slot,
  input  logic [511:0]       bb_data,
  input  logic [63:0]        bb_desc,
  input  logic               head_valid,
  input  logic [ENTRY_W-1:0] head_entry,
  input  logic [SLOTS-1:0]   slot_written,
  input  logic               pq_valid,
  input  logic               pq_write,
  input  logic [7:0]         pq_addr,
  input  logic [63:0]        pq_wdata,
  input  logic               other_write,
  input  logic [7:0]         other_addr,
  input  logic [63:0]        other_wdata,
  input  logic               eg_credit
);

  // Outputs of each copy
  typedef struct packed {
    logic                head_pop;
    logic                hdr_wr_valid;
    logic [SLOT_W-1:0]   hdr_wr_slot;
    logic                copy_rd_valid;
    logic [SLOT_W-1:0]   copy_rd_slot;
    logic                pq_grant;
    logic                prof_rsp_valid;
    logic [63:0]         prof_rsp_data;
    logic                eg_valid;
    logic [1023:0]       eg_hdr;
    logic [63:0]         eg_desc;
    logic [CREDIT_W-1:0] credit_count;
    logic                ev_copy_out;
  } outputs_t;

  outputs_t gold_out;
  outputs_t gate_out;

  mre_editor gold (
    .clk, .core_rst, .scan_en(1'b0), .bb_valid, .bb_last, .bb_slot, .bb_data, .bb_desc, .head_valid, .head_entry,
    .head_pop(gold_out.head_pop), .hdr_wr_valid(gold_out.hdr_wr_valid), .hdr_wr_slot(gold_out.hdr_wr_slot),
    .copy_rd_valid(gold_out.copy_rd_valid), .copy_rd_slot(gold_out.copy_rd_slot), .slot_written, .pq_valid,
    .pq_write, .pq_addr, .pq_wdata, .pq_grant(gold_out.pq_grant), .prof_rsp_valid(gold_out.prof_rsp_valid),
    .prof_rsp_data(gold_out.prof_rsp_data), .eg_valid(gold_out.eg_valid), .eg_hdr(gold_out.eg_hdr),
    .eg_desc(gold_out.eg_desc), .eg_credit, .credit_count(gold_out.credit_count), .ev_copy_out(gold_out.ev_copy_out)
  );

  // The second copy sees other request fields whenever pq_valid is low
  mre_editor gate (
    .clk, .core_rst, .scan_en(1'b0), .bb_valid, .bb_last, .bb_slot, .bb_data, .bb_desc, .head_valid, .head_entry,
    .head_pop(gate_out.head_pop), .hdr_wr_valid(gate_out.hdr_wr_valid), .hdr_wr_slot(gate_out.hdr_wr_slot),
    .copy_rd_valid(gate_out.copy_rd_valid), .copy_rd_slot(gate_out.copy_rd_slot), .slot_written, .pq_valid,
    .pq_write(pq_valid ? pq_write : other_write), .pq_addr(pq_valid ? pq_addr : other_addr),
    .pq_wdata(pq_valid ? pq_wdata : other_wdata), .pq_grant(gate_out.pq_grant),
    .prof_rsp_valid(gate_out.prof_rsp_valid), .prof_rsp_data(gate_out.prof_rsp_data), .eg_valid(gate_out.eg_valid),
    .eg_hdr(gate_out.eg_hdr), .eg_desc(gate_out.eg_desc), .eg_credit, .credit_count(gate_out.credit_count),
    .ev_copy_out(gate_out.ev_copy_out)
  );

  // Every output matches
  logic assert_claim_outputs;

  assign assert_claim_outputs = gold_out == gate_out;

endmodule
