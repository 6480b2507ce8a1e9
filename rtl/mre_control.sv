// Control block
module mre_control
  import mre_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst,
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                scan_en,

  // AHB-Lite slave
  input  logic                hsel,
  input  logic [31:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [2:0]          hburst,
  input  logic [3:0]          hprot,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic                hreadyout,
  output logic                hresp,
  output logic [31:0]         hrdata,

  // Table access through the walker
  output logic                cq_valid,
  output logic                cq_write,
  output logic [1:0]          cq_table,
  output logic [11:0]         cq_addr,
  output logic [127:0]        cq_wdata,
  input  logic                cq_grant,
  input  logic                walk_rsp_valid,
  input  logic [63:0]         walk_rsp_data,
  input  logic                prune_rsp_valid,
  input  logic [127:0]        prune_rsp_data,
  output logic                drain_start,
  input  logic                drain_busy,

  // Profile access through the editor
  output logic                pq_valid,
  output logic                pq_write,
  output logic [7:0]          pq_addr,
  output logic [63:0]         pq_wdata,
  input  logic                pq_grant,
  input  logic                prof_rsp_valid,
  input  logic [63:0]         prof_rsp_data,

  // Port-state write port, on hclk
  output logic                ps_we,
  output logic [INST_W-1:0]   ps_addr,
  output logic [63:0]         ps_wmask,
  output logic [63:0]         ps_wdata,

  // Counter events and credit count
  input  logic                ev_pkt_in,
  input  logic                ev_beat_discard,
  input  logic                ev_copy_out,
  input  logic [1:0]          ev_drop_cong,
  input  logic [1:0]          ev_drop_src,
  input  logic [1:0]          ev_drop_state,
  input  logic [CREDIT_W-1:0] credit_count
);

  // The slave's flops are not gated, so the scan enable has no load here
  logic unused_scan_en;

  assign unused_scan_en = scan_en;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= core_rst;
  end

  // Crossing: request to clk, acknowledge and core reset status to hclk
  logic        req;
  logic        req_sync;
  logic        req_write;
  logic [2:0]  req_region;
  logic [11:0] req_index;
  logic [63:0] req_wdata;
  logic        ack;
  logic        ack_sync;
  logic        core_reset_sync;
  logic [31:0] rsp_data;

  mre_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  mre_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  mre_sync u_reset_sync (
    .clk (hclk),
    .d   (reset),
    .q   (core_reset_sync)
  );

  mre_ahb_slave u_slave (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .ps_we           (ps_we),
    .ps_addr         (ps_addr),
    .ps_wmask        (ps_wmask),
    .ps_wdata        (ps_wdata),
    .req             (req),
    .req_write       (req_write),
    .req_region      (req_region),
    .req_index       (req_index),
    .req_wdata       (req_wdata),
    .ack_sync        (ack_sync),
    .core_reset_sync (core_reset_sync),
    .rsp_data        (rsp_data)
  );

  // Counters
  logic [31:0] pkt_in;
  logic [31:0] copy_out;
  logic [31:0] drop_cong;
  logic [31:0] drop_src;
  logic [31:0] drop_state;
  logic [31:0] beat_discard;

  mre_event_counters u_counters (
    .clk             (clk),
    .reset           (reset),
    .ev_pkt_in       (ev_pkt_in),
    .ev_beat_discard (ev_beat_discard),
    .ev_copy_out     (ev_copy_out),
    .ev_drop_cong    (ev_drop_cong),
    .ev_drop_src     (ev_drop_src),
    .ev_drop_state   (ev_drop_state),
    .pkt_in          (pkt_in),
    .copy_out        (copy_out),
    .drop_cong       (drop_cong),
    .drop_src        (drop_src),
    .drop_state      (drop_state),
    .beat_discard    (beat_discard)
  );

  mre_control_sequencer u_sequencer (
    .clk             (clk),
    .reset           (reset),
    .req_sync        (req_sync),
    .req_write       (req_write),
    .req_region      (req_region),
    .req_index       (req_index),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .rsp_data        (rsp_data),
    .cq_valid        (cq_valid),
    .cq_write        (cq_write),
    .cq_table        (cq_table),
    .cq_addr         (cq_addr),
    .cq_wdata        (cq_wdata),
    .cq_grant        (cq_grant),
    .walk_rsp_valid  (walk_rsp_valid),
    .walk_rsp_data   (walk_rsp_data),
    .prune_rsp_valid (prune_rsp_valid),
    .prune_rsp_data  (prune_rsp_data),
    .drain_start     (drain_start),
    .drain_busy      (drain_busy),
    .pq_valid        (pq_valid),
    .pq_write        (pq_write),
    .pq_addr         (pq_addr),
    .pq_wdata        (pq_wdata),
    .pq_grant        (pq_grant),
    .prof_rsp_valid  (prof_rsp_valid),
    .prof_rsp_data   (prof_rsp_data),
    .credit_count    (credit_count),
    .pkt_in          (pkt_in),
    .copy_out        (copy_out),
    .drop_cong       (drop_cong),
    .drop_src        (drop_src),
    .drop_state      (drop_state),
    .beat_discard    (beat_discard)
  );

endmodule
