// Copy FIFO
module mre_copy_fifo
  import mre_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                scan_en,

  // Reservations
  output logic                res_ok,
  input  logic                res_take,
  input  logic [1:0]          res_return,

  // Two writes a cycle, lane 0 first
  input  logic                wr0_valid,
  input  logic [ENTRY_W-1:0]  wr0_entry,
  input  logic                wr1_valid,
  input  logic [ENTRY_W-1:0]  wr1_entry,

  // Oldest entry
  output logic                head_valid,
  output logic [ENTRY_W-1:0]  head_entry,
  input  logic                head_pop
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  // Register the local reset
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= core_rst;
  end

  // One-hot pointers to the next free entry and to the oldest entry, which the head register mirrors
  logic [DEPTH-1:0]   wr_ptr;
  logic [DEPTH-1:0]   rd_ptr;
  logic [COUNT_W-1:0] used;
  logic [COUNT_W-1:0] committed;

  logic [DEPTH-1:0] wr_ptr_1;
  logic [DEPTH-1:0] wr_ptr_2;
  logic [DEPTH-1:0] rd_ptr_1;

  assign wr_ptr_1 = {wr_ptr[DEPTH-2:0], wr_ptr[DEPTH-1]};
  assign wr_ptr_2 = {wr_ptr[DEPTH-3:0], wr_ptr[DEPTH-1:DEPTH-2]};
  assign rd_ptr_1 = {rd_ptr[DEPTH-2:0], rd_ptr[DEPTH-1]};

  // Pack the write lanes, so that a lone lane 1 takes the first place
  logic               any_write;
  logic               two_writes;
  logic [ENTRY_W-1:0] first_entry;

  assign any_write   = wr0_valid | wr1_valid;
  assign two_writes  = wr0_valid & wr1_valid;
  assign first_entry = wr0_valid ? wr0_entry : wr1_entry;

  // Write the entries, each behind its own clock gate
  logic [ENTRY_W-1:0] store [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               entry_first;
    logic               entry_second;
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    assign entry_first  = wr_ptr[i] & any_write;
    assign entry_second = wr_ptr_1[i] & two_writes;

    mre_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (entry_first | entry_second),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_first ? first_entry : wr1_entry;
    end

    assign store[i] = entry_q;
  end

  // Select the second-oldest entry
  logic [ENTRY_W-1:0] second_entry;

  always_comb begin
    second_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      second_entry = second_entry | (store[i] & {ENTRY_W{rd_ptr_1[i]}});
    end
  end

  // Load the head register
  logic used_one;
  logic used_many;
  logic head_from_store;
  logic head_from_write;
  logic head_clk;

  assign used_one        = used == COUNT_W'(1);
  assign used_many       = used > COUNT_W'(1);
  assign head_from_store = head_pop & used_many;
  assign head_from_write = (~head_valid | (head_pop & used_one)) & any_write;

  mre_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_from_store | head_from_write),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= head_from_store ? second_entry : first_entry;
  end

  // Move the pointers and counts
  always_ff @(posedge clk) begin
    if (rst_q) begin
      wr_ptr     <= DEPTH'(1);
      rd_ptr     <= DEPTH'(1);
      used       <= '0;
      head_valid <= 1'b0;
    end else begin
      if (two_writes) begin
        wr_ptr <= wr_ptr_2;
      end else if (any_write) begin
        wr_ptr <= wr_ptr_1;
      end
      if (head_pop) begin
        rd_ptr <= rd_ptr_1;
      end
      used       <= used + COUNT_W'(wr0_valid) + COUNT_W'(wr1_valid) - COUNT_W'(head_pop);
      head_valid <= used_many | (used_one & ~head_pop) | any_write;
    end
  end

  // Count used and reserved entries. The walker's res_take arrives late in the cycle, so it only selects
  // between two compares.
  logic [COUNT_W-1:0] settled;

  assign settled = committed - COUNT_W'(res_return) - COUNT_W'(head_pop);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      committed <= '0;
      res_ok    <= 1'b0;
    end else begin
      committed <= settled + (res_take ? COUNT_W'(2) : COUNT_W'(0));
      res_ok    <= res_take ? (settled <= COUNT_W'(DEPTH - 4)) : (settled <= COUNT_W'(DEPTH - 2));
    end
  end

  // Check the invariants
  never_overflows: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) used <= COUNT_W'(DEPTH));
  commit_in_range: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    committed <= COUNT_W'(DEPTH) && committed >= used);
  writes_were_reserved: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    32'(wr0_valid) + 32'(wr1_valid) + 32'(res_return) <= 32'(committed) - 32'(used));
  pop_needs_head: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) head_pop |-> head_valid);
  take_needs_room: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) res_take |-> res_ok);
  head_matches_count: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) head_valid == (used != '0));

endmodule
