// Beat bus pipeline station
module mre_beat_station
  import mre_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic              in_last,
  input  logic [SLOT_W-1:0] in_slot,
  input  logic [511:0]      in_data,
  input  logic [63:0]       in_desc,
  output logic              out_valid,
  output logic              out_last,
  output logic [SLOT_W-1:0] out_slot,
  output logic [511:0]      out_data,
  output logic [63:0]       out_desc
);

  logic beat_clk;

  mre_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (in_valid),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge beat_clk) begin
    out_last <= in_last;
    out_slot <= in_slot;
    out_data <= in_data;
    out_desc <= in_desc;
  end

endmodule
