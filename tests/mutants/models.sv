// Proof models of the clock gate and SRAM wrappers

// Clock gate as a latch and an AND gate, which the proof flow turns into a clock enable
module mre_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  logic enable;

  always_latch begin
    if (!clk) begin
      enable = en | scan_en;
    end
  end

  assign gclk = clk & enable;

endmodule

// Free value, which the proof script turns into a fresh input in every cycle
(* blackbox *)
module proof_source #(
  parameter int WIDTH = 1
) (
  output logic [WIDTH-1:0] Y
);
endmodule

// SRAM wrappers as boxes. The read data is a free value, which the proof script shares between
// the two copies of a box, and the pins are gathered as the macro sees them.
module mre_ram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] box_rdata;
  logic [73:0] box_pins;

  proof_source #(
    .WIDTH ($bits(rdata))
  ) u_source (
    .Y (box_rdata)
  );

  assign rdata    = box_rdata;
  assign box_pins = {ce, ce & we, ce ? addr : 8'd0, (ce & we) ? wdata : 64'd0};

endmodule

module mre_ram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] box_rdata;
  logic [137:0] box_pins;

  proof_source #(
    .WIDTH ($bits(rdata))
  ) u_source (
    .Y (box_rdata)
  );

  assign rdata    = box_rdata;
  assign box_pins = {ce, ce & we, ce ? addr : 8'd0, (ce & we) ? wdata : 128'd0};

endmodule

module mre_ram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] box_rdata;
  logic [263:0] box_pins;

  proof_source #(
    .WIDTH ($bits(rdata))
  ) u_source (
    .Y (box_rdata)
  );

  assign rdata    = box_rdata;
  assign box_pins = {ce, ce & we, ce ? addr : 6'd0, (ce & we) ? wdata : 256'd0};

endmodule

// Register file, whose two ports are both on clk in every proof cut
module mre_regfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        scan_en,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wmask,
  input  logic [63:0] wdata
);

  logic [63:0]  box_rdata;
  logic [141:0] box_pins;

  proof_source #(
    .WIDTH ($bits(rdata))
  ) u_source (
    .Y (box_rdata)
  );

  assign rdata    = box_rdata;
  assign box_pins = {re, re ? raddr : 6'd0, we, we ? waddr : 6'd0, we ? wmask : 64'd0, we ? (wdata & wmask) : 64'd0};

endmodule
