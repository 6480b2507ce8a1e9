// Slot tracker
module mre_slot_tracker
  import mre_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                clk,
  input  logic                core_rst,

  // Slot events
  input  logic                alloc_valid,
  input  logic [SLOT_W-1:0]   alloc_slot,
  input  logic                node_issue_valid,
  input  logic [SLOT_W-1:0]   node_issue_slot,
  input  logic                walk_done_valid,
  input  logic [SLOT_W-1:0]   walk_done_slot,
  input  logic                dec_valid,
  input  logic [SLOT_W-1:0]   dec_slot,
  input  logic [1:0]          dec_count,
  input  logic                hdr_wr_valid,
  input  logic [SLOT_W-1:0]   hdr_wr_slot,
  input  logic                copy_rd_valid,
  input  logic [SLOT_W-1:0]   copy_rd_slot,

  // Slot status
  output logic [SLOTS-1:0]    slot_written,
  output logic                free_valid,
  output logic [SLOT_W-1:0]   free_slot
);

  // Copies in flight for a slot never exceed the copy FIFO's used and reserved entries
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int GROUPS  = SLOTS / 8;

  // Register the local reset
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= core_rst;
  end

  // Register the two events that come from arbitration in other units. A late rise is safe because a walk
  // ends two cycles after its last node read, and a late fall only delays the free.
  logic              node_read_q;
  logic [SLOT_W-1:0] node_read_slot_q;
  logic              copy_read_q;
  logic [SLOT_W-1:0] copy_read_slot_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      node_read_q <= 1'b0;
      copy_read_q <= 1'b0;
    end else begin
      node_read_q <= node_issue_valid;
      copy_read_q <= copy_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (node_issue_valid) begin
      node_read_slot_q <= node_issue_slot;
    end
    if (copy_rd_valid) begin
      copy_read_slot_q <= copy_rd_slot;
    end
  end

  // Slot state
  logic [SLOTS-1:0]   allocated;
  logic [SLOTS-1:0]   walk_done;
  logic [SLOTS-1:0]   written;
  logic [COUNT_W-1:0] in_flight [SLOTS];

  assign slot_written = written;

  // Find the slots ready to free, registered so that the pick starts from flops
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] ready_q;
  logic [SLOTS-1:0] pick;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      eligible[s] = allocated[s] & walk_done[s] & written[s] & (in_flight[s] == '0);
    end
  end

  // A slot stays eligible until it is freed, so only the slot picked at this edge is taken out
  always_ff @(posedge clk) begin
    if (rst_q) begin
      ready_q <= '0;
    end else begin
      ready_q <= eligible & ~pick;
    end
  end

  // Pick the lowest ready slot, first among groups of eight, then within the group
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_pick;
  logic [SLOTS-1:0]  lane_pick;
  logic [2:0]        lane_index [GROUPS];
  logic [SLOT_W-1:0] pick_index;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |ready_q[8*g +: 8];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_pick[g] = group_any[g];
      for (int h = 0; h < g; h++) begin
        group_pick[g] = group_pick[g] & ~group_any[h];
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      lane_pick[s] = ready_q[s];
      for (int t = 8 * (s / 8); t < s; t++) begin
        lane_pick[s] = lane_pick[s] & ~ready_q[t];
      end
      pick[s] = lane_pick[s] & group_pick[s / 8];
    end
    for (int g = 0; g < GROUPS; g++) begin
      lane_index[g] = '0;
      for (int e = 0; e < 8; e++) begin
        lane_index[g] = lane_index[g] | (3'(e) & {3{lane_pick[8*g+e]}});
      end
    end
    pick_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pick_index = pick_index | ({3'(g), lane_index[g]} & {SLOT_W{group_pick[g]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= |group_any;
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= pick_index;
  end

  // Decode the count changes of each slot
  logic [SLOTS-1:0] plus;
  logic [SLOTS-1:0] minus_read;
  logic [1:0]       minus_dec [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      plus[s]       = node_read_q & (node_read_slot_q == SLOT_W'(s));
      minus_read[s] = copy_read_q & (copy_read_slot_q == SLOT_W'(s));
      minus_dec[s]  = dec_count & {2{dec_valid & (dec_slot == SLOT_W'(s))}};
    end
  end

  // Update the flags and counts, clearing every flag of a freed slot
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst_q) begin
        allocated[s] <= 1'b0;
        walk_done[s] <= 1'b0;
        written[s]   <= 1'b0;
        in_flight[s] <= '0;
      end else begin
        allocated[s] <= (allocated[s] | (alloc_valid & (alloc_slot == SLOT_W'(s)))) & ~pick[s];
        walk_done[s] <= (walk_done[s] | (walk_done_valid & (walk_done_slot == SLOT_W'(s)))) & ~pick[s];
        written[s]   <= (written[s] | (hdr_wr_valid & (hdr_wr_slot == SLOT_W'(s)))) & ~pick[s];
        in_flight[s] <= in_flight[s] + COUNT_W'({plus[s], 1'b0}) - COUNT_W'(minus_dec[s]) - COUNT_W'(minus_read[s]);
      end
    end
  end

  // Check the invariants
  for (genvar s = 0; s < SLOTS; s++) begin : g_check
    count_no_underflow: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
      32'(in_flight[s]) + 32'({plus[s], 1'b0}) >= 32'(minus_dec[s]) + 32'(minus_read[s]));
    count_no_overflow: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
      32'(in_flight[s]) + 32'({plus[s], 1'b0}) <= DEPTH + 32'(minus_dec[s]) + 32'(minus_read[s]));
    count_needs_slot: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
      (plus[s] | minus_read[s] | (minus_dec[s] != '0)) |-> allocated[s]);
  end

  pick_is_eligible: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) (pick & ~eligible) == '0);
  alloc_of_free_slot: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    alloc_valid |-> ~allocated[alloc_slot]);
  done_once: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    walk_done_valid |-> allocated[walk_done_slot] & ~walk_done[walk_done_slot]);
  written_once: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    hdr_wr_valid |-> allocated[hdr_wr_slot] & ~written[hdr_wr_slot]);
  no_node_read_after_done: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    node_read_q |-> ~walk_done[node_read_slot_q]);

endmodule
