// Requests that reach the core sequencer
module request_legal
  import mre_pkg::*;
(
  input  logic              clock,
  input  logic              clk_tick,
  input  logic              hclk_tick,
  input  logic              hresetn,
  input  logic              hsel,
  input  logic [31:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic [2:0]        hburst,
  input  logic [3:0]        hprot,
  input  logic [31:0]       hwdata,
  input  logic              hready,
  input  logic              ack_sync,
  input  logic              core_reset_sync,
  input  logic [31:0]       rsp_data,
  input  logic              late_settle
);

  // Derive both clocks from one formal clock, each edge taken when its tick is high
  logic clk;
  logic hclk;

  mre_clock_gate u_clk (
    .clk     (clock),
    .en      (clk_tick),
    .scan_en (1'b0),
    .gclk    (clk)
  );

  mre_clock_gate u_hclk (
    .clk     (clock),
    .en      (hclk_tick),
    .scan_en (1'b0),
    .gclk    (hclk)
  );

  // The slave and the request synchronizer, as in the control block. The acknowledge, the core reset
  // status and the response are free.
  logic              req;
  logic              req_sync;
  logic              req_write;
  logic [2:0]        req_region;
  logic [11:0]       req_index;
  logic [63:0]       req_wdata;

  mre_ahb_slave u_slave (
    .hclk, .hresetn, .hsel, .haddr, .htrans, .hwrite, .hsize, .hburst, .hprot, .hwdata, .hready,
    .hreadyout(), .hresp(), .hrdata(), .ps_we(), .ps_addr(), .ps_wmask(), .ps_wdata(), .req, .req_write,
    .req_region, .req_index, .req_wdata, .ack_sync, .core_reset_sync, .rsp_data
  );

  // Let the first synchronizer flop take the old value of a request that changed since the last clk edge,
  // as a metastable flop may
  logic req_before;
  logic req_seen;

  always_ff @(posedge clk) begin
    req_before <= req;
  end

  assign req_seen = (req != req_before && late_settle) ? req_before : req;

  mre_sync u_req_sync (
    .clk (clk),
    .d   (req_seen),
    .q   (req_sync)
  );

  // Count clk edges since the last hclk edge. The proof needs three clk edges in every hclk period,
  // counting one that falls on the hclk edge itself, and the clock periods (4 ns and 889 ps) give four.
  logic [1:0] clk_edges = 2'd3;
  logic       assume_clock_ratio;

  always_ff @(posedge clock) begin
    if (hclk_tick) begin
      clk_edges <= 2'd0;
    end else if (clk_tick && clk_edges < 2'd3) begin
      clk_edges <= clk_edges + 2'd1;
    end
  end

  assign assume_clock_ratio = ~hclk_tick | (3'(clk_edges) + 3'(clk_tick) >= 3'd3);

  // Reset the slave at the first hclk edge, and judge from the second on
  logic [1:0] hclk_edges = 2'd0;
  logic       assume_start_in_reset;

  always_ff @(posedge clock) begin
    if (hclk_tick && hclk_edges < 2'd2) begin
      hclk_edges <= hclk_edges + 2'd1;
    end
  end

  assign assume_start_in_reset = ~hclk_tick | (hclk_edges != 2'd0) | ~hresetn;

  // The core never sees a request to an unmapped region
  logic assert_claim_request_mapped;

  assign assert_claim_request_mapped = (hclk_edges != 2'd2) | ~req_sync | (req_region <= 3'd5);

endmodule
