// Ingress port, slot allocation and walk queue
module mre_ingress
  import mre_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst,
  input  logic                scan_en,

  // Ingress port
  input  logic                ing_valid,
  output logic                ing_ready,
  input  logic                ing_last,
  input  logic [511:0]        ing_data,
  input  logic [63:0]         ing_desc,

  // Walk queue head
  output logic                wq_valid,
  output logic [SLOT_W-1:0]   wq_slot,
  output logic [GROUP_W-1:0]  wq_group,
  output logic [PORT_W-1:0]   wq_src,
  input  logic                wq_pop,

  // Slot allocation and release
  output logic                alloc_valid,
  output logic [SLOT_W-1:0]   alloc_slot,
  input  logic                free_valid,
  input  logic [SLOT_W-1:0]   free_slot,

  // Beat bus
  output logic                bb_valid,
  output logic                bb_last,
  output logic [SLOT_W-1:0]   bb_slot,
  output logic [511:0]        bb_data,
  output logic [63:0]         bb_desc,

  // Counter events
  output logic                ev_pkt_in,
  output logic                ev_beat_discard
);

  localparam int QUEUE_W = GROUP_W + PORT_W + SLOT_W;
  localparam int COUNT_W = SLOT_W + 1;
  localparam int GROUPS  = SLOTS / 8;

  // Register the local reset
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= core_rst;
  end

  // Classify the accepted beat
  logic expect_last;
  logic accept;
  logic take_first;
  logic take_last;
  logic discard;

  assign accept     = ing_valid & ing_ready;
  assign take_first = accept & ~expect_last & ~ing_last;
  assign take_last  = accept & expect_last;
  assign discard    = accept & ~expect_last & ing_last;

  // Free list, a map of free slots and a candidate taken out of it ahead of the next packet
  logic [SLOTS-1:0]  free_map;
  logic              cand_valid;
  logic [SLOT_W-1:0] cand_slot;

  // Pick the lowest slot of the map, first among groups of eight, then within the group
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_pick;
  logic [SLOTS-1:0]  lane_pick;
  logic [SLOTS-1:0]  map_pick;
  logic [2:0]        lane_index [GROUPS];
  logic [SLOT_W-1:0] map_index;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |free_map[8*g +: 8];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_pick[g] = group_any[g];
      for (int h = 0; h < g; h++) begin
        group_pick[g] = group_pick[g] & ~group_any[h];
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      lane_pick[s] = free_map[s];
      for (int t = 8 * (s / 8); t < s; t++) begin
        lane_pick[s] = lane_pick[s] & ~free_map[t];
      end
      map_pick[s] = lane_pick[s] & group_pick[s / 8];
    end
    for (int g = 0; g < GROUPS; g++) begin
      lane_index[g] = '0;
      for (int e = 0; e < 8; e++) begin
        lane_index[g] = lane_index[g] | (3'(e) & {3{lane_pick[8*g+e]}});
      end
    end
    map_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      map_index = map_index | ({3'(g), lane_index[g]} & {SLOT_W{group_pick[g]}});
    end
  end

  // Refill the candidate when it is taken. A slot freed while the map is empty becomes the candidate at once.
  logic             refill;
  logic             map_any;
  logic             free_direct;
  logic             cand_valid_next;
  logic [SLOTS-1:0] free_onehot;

  assign refill          = ~cand_valid | take_first;
  assign map_any         = |group_any;
  assign free_direct     = refill & ~map_any & free_valid;
  assign cand_valid_next = ~refill | map_any | free_valid;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      free_onehot[s] = free_valid & ~free_direct & (free_slot == SLOT_W'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      free_map   <= '1;
      cand_valid <= 1'b0;
    end else begin
      free_map   <= (free_map & ~(map_pick & {SLOTS{refill}})) | free_onehot;
      cand_valid <= cand_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      cand_slot <= map_any ? map_index : free_slot;
    end
  end

  // Track which beat is expected
  logic expect_last_next;

  assign expect_last_next = take_first | (expect_last & ~take_last);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      expect_last <= 1'b0;
    end else begin
      expect_last <= expect_last_next;
    end
  end

  // Drop ready on core_rst itself, a cycle ahead of the local copy, so that the port never accepts a beat
  // while this unit is in reset
  always_ff @(posedge clk) begin
    ing_ready <= ~core_rst & ~rst_q & (expect_last_next | cand_valid_next);
  end

  // Register the beat at the port
  logic beat_keep;
  logic beat_clk;
  logic first_clk;

  assign beat_keep = take_first | take_last;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      bb_valid        <= 1'b0;
      alloc_valid     <= 1'b0;
      ev_beat_discard <= 1'b0;
    end else begin
      bb_valid        <= beat_keep;
      alloc_valid     <= take_first;
      ev_beat_discard <= discard;
    end
  end

  mre_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (beat_keep),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    bb_last <= expect_last;
    bb_data <= ing_data;
  end

  mre_clock_gate u_first_gate (
    .clk     (clk),
    .en      (take_first),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    bb_slot <= cand_slot;
    bb_desc <= ing_desc;
  end

  assign alloc_slot = bb_slot;
  assign ev_pkt_in  = alloc_valid;

  // Store every queued walk from the port registers, one cycle after its beat 0. The head register mirrors the
  // oldest walk and is loaded straight from the port when the queue is empty.
  logic [QUEUE_W-1:0] queue [SLOTS];
  logic [SLOT_W-1:0]  queue_wr;
  logic [SLOT_W-1:0]  queue_second;
  logic [COUNT_W-1:0] stored;
  logic [QUEUE_W-1:0] pending_entry;

  assign pending_entry = {bb_slot, bb_desc[17:12], bb_desc[11:0]};

  for (genvar i = 0; i < SLOTS; i++) begin : g_queue
    logic               entry_clk;
    logic [QUEUE_W-1:0] entry_q;

    mre_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (alloc_valid & (queue_wr == SLOT_W'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= pending_entry;
    end

    assign queue[i] = entry_q;
  end

  // Refill the head from the store, from the port registers while the next walk is still there, or from the port
  // when the queue runs empty
  logic stored_one;
  logic stored_many;
  logic queue_empty;
  logic head_from_store;
  logic head_from_pending;
  logic head_from_port;

  assign stored_one        = stored == COUNT_W'(1);
  assign stored_many       = stored > COUNT_W'(1);
  assign queue_empty       = (stored == '0) & ~alloc_valid;
  assign head_from_store   = wq_pop & stored_many;
  assign head_from_pending = wq_pop & stored_one & alloc_valid;
  assign head_from_port    = take_first & (queue_empty | (wq_pop & stored_one));

  always_ff @(posedge clk) begin
    if (rst_q) begin
      wq_valid     <= 1'b0;
      queue_wr     <= '0;
      queue_second <= SLOT_W'(1);
      stored       <= '0;
    end else begin
      wq_valid <= (wq_valid & ~wq_pop) | head_from_store | head_from_pending | head_from_port;
      if (alloc_valid) begin
        queue_wr <= queue_wr + SLOT_W'(1);
      end
      if (wq_pop) begin
        queue_second <= queue_second + SLOT_W'(1);
      end
      stored <= stored + COUNT_W'(alloc_valid) - COUNT_W'(wq_pop);
    end
  end

  logic [QUEUE_W-1:0] head_next;
  logic               head_load;
  logic               head_clk;

  always_comb begin
    if (head_from_store) begin
      head_next = queue[queue_second];
    end else if (head_from_pending) begin
      head_next = pending_entry;
    end else begin
      head_next = {cand_slot, ing_desc[17:12], ing_desc[11:0]};
    end
  end

  assign head_load = head_from_store | head_from_pending | head_from_port;

  mre_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {wq_slot, wq_src, wq_group} <= head_next;
  end

  // Check the invariants
  queue_in_range: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    32'(stored) + 32'(alloc_valid) <= SLOTS);
  head_matches_queue: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    wq_valid == ((stored != '0) | alloc_valid));
  first_needs_slot: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) take_first |-> cand_valid);
  no_push_while_pending: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) ~(take_first & alloc_valid));
  free_of_used_slot: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    free_valid |-> ~free_map[free_slot] & ~(cand_valid & (cand_slot == free_slot)));
  pop_needs_head: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) wq_pop |-> wq_valid);

endmodule
