// Header block and editor
module mre_editor
  import mre_pkg::*;
#(
  parameter int EG_CREDITS    = 16,
  parameter int BEAT_STATIONS = 1
) (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                scan_en,

  // Beat bus
  input  logic                bb_valid,
  input  logic                bb_last,
  input  logic [SLOT_W-1:0]   bb_slot,
  input  logic [511:0]        bb_data,
  input  logic [63:0]         bb_desc,

  // Copy FIFO head
  input  logic                head_valid,
  input  logic [ENTRY_W-1:0]  head_entry,
  output logic                head_pop,

  // Slot tracker
  output logic                hdr_wr_valid,
  output logic [SLOT_W-1:0]   hdr_wr_slot,
  output logic                copy_rd_valid,
  output logic [SLOT_W-1:0]   copy_rd_slot,
  input  logic [SLOTS-1:0]    slot_written,

  // Profile access from control
  input  logic                pq_valid,
  input  logic                pq_write,
  input  logic [7:0]          pq_addr,
  input  logic [63:0]         pq_wdata,
  output logic                pq_grant,
  output logic                prof_rsp_valid,
  output logic [63:0]         prof_rsp_data,

  // Egress
  output logic                eg_valid,
  output logic [1023:0]       eg_hdr,
  output logic [63:0]         eg_desc,
  input  logic                eg_credit,
  output logic [CREDIT_W-1:0] credit_count,
  output logic                ev_copy_out
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= core_rst;
  end

  // Beat bus stations
  logic              beat_valid [BEAT_STATIONS+1];
  logic              beat_last  [BEAT_STATIONS+1];
  logic [SLOT_W-1:0] beat_slot  [BEAT_STATIONS+1];
  logic [511:0]      beat_data  [BEAT_STATIONS+1];
  logic [63:0]       beat_desc  [BEAT_STATIONS+1];

  assign beat_valid[0] = bb_valid;
  assign beat_last[0]  = bb_last;
  assign beat_slot[0]  = bb_slot;
  assign beat_data[0]  = bb_data;
  assign beat_desc[0]  = bb_desc;

  for (genvar i = 0; i < BEAT_STATIONS; i++) begin : g_station
    mre_beat_station u_station (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .in_valid  (beat_valid[i]),
      .in_last   (beat_last[i]),
      .in_slot   (beat_slot[i]),
      .in_data   (beat_data[i]),
      .in_desc   (beat_desc[i]),
      .out_valid (beat_valid[i+1]),
      .out_last  (beat_last[i+1]),
      .out_slot  (beat_slot[i+1]),
      .out_data  (beat_data[i+1]),
      .out_desc  (beat_desc[i+1])
    );
  end

  // Beats at the header block
  logic              first_beat;
  logic              hdr_write;
  logic [SLOT_W-1:0] write_slot;
  logic [511:0]      write_data;

  assign first_beat = beat_valid[BEAT_STATIONS] & ~beat_last[BEAT_STATIONS];
  assign hdr_write  = beat_valid[BEAT_STATIONS] & beat_last[BEAT_STATIONS];
  assign write_slot = beat_slot[BEAT_STATIONS];
  assign write_data = beat_data[BEAT_STATIONS];

  // Hold beat 0 until beat 1 arrives
  logic         hold_clk;
  logic [511:0] hold_data;

  mre_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (first_beat),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= write_data;
  end

  assign hdr_wr_valid = hdr_write;
  assign hdr_wr_slot  = write_slot;

  // Issue from the FIFO head
  logic                 pq_take;
  logic                 copy_issue;
  logic [SLOT_W-1:0]    head_slot;
  logic [PORT_W-1:0]    head_port;
  logic [VLAN_W-1:0]    head_vlan;
  logic [PROFILE_W-1:0] head_profile;
  logic                 head_routed;

  assign head_slot    = head_entry[SLOT_W-1:0];
  assign head_port    = head_entry[SLOT_W +: PORT_W];
  assign head_vlan    = head_entry[SLOT_W+PORT_W +: VLAN_W];
  assign head_profile = head_entry[SLOT_W+PORT_W+VLAN_W +: PROFILE_W];
  assign head_routed  = head_entry[ENTRY_W-1];

  // Header writes come first, then profile accesses, then copies
  assign pq_take    = pq_valid & ~reset;
  assign copy_issue = head_valid & slot_written[head_slot] & (credit_count != '0) & ~hdr_write & ~pq_take & ~reset;

  assign pq_grant      = pq_take;
  assign head_pop      = copy_issue;
  assign copy_rd_valid = copy_issue;
  assign copy_rd_slot  = head_slot;

  // Header macros
  logic              hdr_ce;
  logic [SLOT_W-1:0] hdr_addr;
  logic [1023:0]     hdr_wdata;
  logic [1023:0]     hdr_rdata;

  assign hdr_ce    = hdr_write | copy_issue;
  assign hdr_addr  = hdr_write ? write_slot : head_slot;
  assign hdr_wdata = {write_data, hold_data};

  mre_ram_64x256 u_hdr0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (hdr_ce),
    .we      (hdr_write),
    .addr    (hdr_addr),
    .wdata   (hdr_wdata[255:0]),
    .rdata   (hdr_rdata[255:0])
  );

  mre_ram_64x256 u_hdr1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (hdr_ce),
    .we      (hdr_write),
    .addr    (hdr_addr),
    .wdata   (hdr_wdata[511:256]),
    .rdata   (hdr_rdata[511:256])
  );

  mre_ram_64x256 u_hdr2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (hdr_ce),
    .we      (hdr_write),
    .addr    (hdr_addr),
    .wdata   (hdr_wdata[767:512]),
    .rdata   (hdr_rdata[767:512])
  );

  mre_ram_64x256 u_hdr3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (hdr_ce),
    .we      (hdr_write),
    .addr    (hdr_addr),
    .wdata   (hdr_wdata[1023:768]),
    .rdata   (hdr_rdata[1023:768])
  );

  // Descriptor buffer, written with beat 0. Group and source port are not read back.
  logic [45:0] desc_rdata;
  logic [17:0] desc_unused;

  mre_regfile_64x64 u_desc (
    .rclk    (clk),
    .wclk    (clk),
    .scan_en (scan_en),
    .re      (copy_issue),
    .raddr   (head_slot),
    .rdata   ({desc_rdata, desc_unused}),
    .we      (first_beat),
    .waddr   (write_slot),
    .wmask   ({64{1'b1}}),
    .wdata   (beat_desc[BEAT_STATIONS])
  );

  // Profile table
  logic                 prof_ce;
  logic                 prof_we;
  logic [PROFILE_W-1:0] prof_addr;
  logic [63:0]          prof_rdata;

  assign prof_ce   = copy_issue | pq_take;
  assign prof_we   = pq_take & pq_write;
  assign prof_addr = pq_take ? pq_addr : head_profile;

  mre_ram_256x64 u_prof (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (prof_ce),
    .we      (prof_we),
    .addr    (prof_addr),
    .wdata   (pq_wdata),
    .rdata   (prof_rdata)
  );

  // Read stage
  logic              read_valid;
  logic              read_profile;
  logic [PORT_W-1:0] read_port;
  logic [VLAN_W-1:0] read_vlan;
  logic              read_routed;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid   <= 1'b0;
      read_profile <= 1'b0;
    end else begin
      read_valid   <= copy_issue;
      read_profile <= pq_take;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_issue) begin
      read_port   <= head_port;
      read_vlan   <= head_vlan;
      read_routed <= head_routed;
    end
  end

  // Decode the tag and IPv4 checks from the first header macro
  logic       read_tagged;
  logic       read_ipv4_untagged;
  logic       read_ipv4_tagged;
  logic       read_ipv4;
  logic       read_ttl_live;
  logic [1:0] read_tag_op;
  logic       read_insert;
  logic       read_replace;
  logic       read_strip;
  logic [2:0] read_ip_out;

  assign read_tagged        = hdr_rdata[103:96] == 8'h81 && hdr_rdata[111:104] == 8'h00;
  assign read_ipv4_untagged = hdr_rdata[103:96] == 8'h08 && hdr_rdata[111:104] == 8'h00 && hdr_rdata[119:116] == 4'h4;
  assign read_ipv4_tagged   = hdr_rdata[135:128] == 8'h08 && hdr_rdata[143:136] == 8'h00 && hdr_rdata[151:148] == 4'h4;
  assign read_ipv4          = read_tagged ? read_ipv4_tagged : read_ipv4_untagged;
  assign read_ttl_live      = read_tagged ? hdr_rdata[215:208] != 8'h00 : hdr_rdata[183:176] != 8'h00;
  assign read_tag_op        = prof_rdata[49:48];

  // Replace on an untagged header inserts, and strip on an untagged header keeps
  assign read_insert  = read_tag_op == 2'd1 || (read_tag_op == 2'd2 && !read_tagged);
  assign read_replace = read_tag_op == 2'd2 && read_tagged;
  assign read_strip   = read_tag_op == 2'd3 && read_tagged;

  // IPv4 header start in the edited header: byte 14, 18 or 22
  assign read_ip_out[0] = read_tagged ? read_strip : !read_insert;
  assign read_ip_out[1] = read_tagged ? !read_insert && !read_strip : read_insert;
  assign read_ip_out[2] = read_tagged && read_insert;

  // TTL edit unless the profile keeps the TTL, and the tag operation performed as the copy
  // descriptor gives it
  logic       read_ttl_edit;
  logic [1:0] read_operation;

  assign read_ttl_edit  = read_routed & read_ipv4 & read_ttl_live & ~prof_rdata[53];
  assign read_operation = read_insert ? 2'd1 : read_replace ? 2'd2 : read_strip ? 2'd3 : 2'd0;

  // Capture stage
  logic                 capture_clk;
  logic                 side_clk;
  logic                 cap_valid;
  logic [1023:0]        cap_hdr;
  logic [31:0]          cap_pointer;
  logic [13:0]          cap_length;
  logic [1:0]           cap_operation;
  logic [63:0]          cap_profile;
  logic [PORT_W-1:0]    cap_port;
  logic [VLAN_W-1:0]    cap_vlan;
  logic                 cap_routed;
  logic                 cap_tagged;
  logic                 cap_insert;
  logic                 cap_replace;
  logic                 cap_strip;
  logic                 cap_same;
  logic                 cap_ttl_edit;
  logic [2:0]           cap_ttl_place;

  mre_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (read_valid),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  mre_clock_gate u_side_gate (
    .clk     (clk),
    .en      (read_valid | read_profile),
    .scan_en (scan_en),
    .gclk    (side_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      cap_valid      <= 1'b0;
      prof_rsp_valid <= 1'b0;
    end else begin
      cap_valid      <= read_valid;
      prof_rsp_valid <= read_profile;
    end
  end

  always_ff @(posedge capture_clk) begin
    cap_hdr          <= hdr_rdata;
    cap_pointer      <= desc_rdata[45:14];
    cap_length       <= desc_rdata[13:0];
    cap_operation    <= read_operation;
    cap_port         <= read_port;
    cap_vlan         <= read_vlan;
    cap_routed       <= read_routed;
    cap_tagged       <= read_tagged;
    cap_insert       <= read_insert;
    cap_replace      <= read_replace;
    cap_strip        <= read_strip;
    cap_same         <= !read_insert && !read_strip;
    cap_ttl_edit     <= read_ttl_edit;
    cap_ttl_place    <= read_ip_out & {3{read_ttl_edit}};
  end

  always_ff @(posedge side_clk) begin
    cap_profile <= prof_rdata;
  end

  assign prof_rsp_data = cap_profile;

  // Edit
  logic [1023:0] edit_hdr;
  logic [63:0]   edit_desc;

  // Copy descriptor, selected by the operation code rather than by the header selects, whose load is large
  logic        desc_insert;
  logic        desc_strip;
  logic [31:0] pointer_less;
  logic [13:0] length_more;
  logic [13:0] length_less;
  logic [31:0] new_pointer;
  logic [13:0] new_length;
  logic [7:0]  header_bytes;

  assign desc_insert  = cap_operation == 2'd1;
  assign desc_strip   = cap_operation == 2'd3;
  assign pointer_less = cap_pointer - 32'd4;
  assign length_more  = cap_length + 14'd4;
  assign length_less  = cap_length - 14'd4;

  always_comb begin
    if (desc_insert) begin
      new_pointer  = pointer_less;
      new_length   = length_more;
      header_bytes = length_more > 14'd128 ? 8'd128 : length_more[7:0];
    end else if (desc_strip) begin
      new_pointer  = cap_pointer;
      new_length   = length_less;
      header_bytes = length_less > 14'd124 ? 8'd124 : length_less[7:0];
    end else begin
      new_pointer  = cap_pointer;
      new_length   = cap_length;
      header_bytes = cap_length > 14'd128 ? 8'd128 : cap_length[7:0];
    end
  end

  assign edit_desc = {header_bytes, cap_routed, cap_ttl_edit, cap_operation, cap_port, new_length, new_pointer};

  mre_header_edit u_edit (
    .hdr        (cap_hdr),
    .mac        (cap_profile[47:0]),
    .pcp        (cap_profile[52:50]),
    .vlan       (cap_vlan),
    .routed     (cap_routed),
    .hdr_tagged (cap_tagged),
    .op_insert  (cap_insert),
    .op_replace (cap_replace),
    .op_strip   (cap_strip),
    .op_same    (cap_same),
    .ttl_place  (cap_ttl_place),
    .edit_hdr   (edit_hdr)
  );

  // Output registers
  logic output_clk;

  mre_clock_gate u_output_gate (
    .clk     (clk),
    .en      (cap_valid),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      eg_valid <= 1'b0;
    end else begin
      eg_valid <= cap_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    eg_hdr  <= edit_hdr;
    eg_desc <= edit_desc;
  end

  assign ev_copy_out = eg_valid;

  // Credits, registered at the port
  logic credit_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= eg_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= CREDIT_W'(EG_CREDITS);
    end else if (copy_issue && !credit_in) begin
      credit_count <= credit_count - 1'b1;
    end else if (credit_in && !copy_issue) begin
      credit_count <= credit_count + 1'b1;
    end
  end

  // Credit and slot rules, off until the reset is known, so that a four-state start does not fail them
  a_credit_limit : assert property (@(posedge clk) disable iff (reset !== 1'b0) credit_count <= CREDIT_W'(EG_CREDITS));
  a_copy_credit  : assert property (@(posedge clk) disable iff (reset !== 1'b0) copy_issue |-> credit_count != '0);
  a_copy_written : assert property (@(posedge clk) disable iff (reset !== 1'b0) copy_issue |-> slot_written[head_slot]);
  a_one_access   : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(copy_issue && hdr_write));

endmodule
