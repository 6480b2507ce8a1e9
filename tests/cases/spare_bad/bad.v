module mre (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire chain_3_spare;
 wire spare_c00_lo0;
 wire spare_c00_lo1;
 wire spare_c00_used;
 wire spare_c01_lo1;
 wire spare_c02_lo1;

 SDFHx1_ASAP7_75t_L \u_ingress.slot_q[0]  (.CLK(clk),
    .D(spare_c00_used),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_ingress.slot_q[1]  (.CLK(clk),
    .D(spare_c00_lo0),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \u_ingress.slot_q[2]  (.CLK(clk),
    .QN(scan_out[2]),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \u_ingress.slot_q[3]  (.CLK(clk),
    .QN(chain_3_spare),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L \u_ingress.slot_q[4]  (.CLK(clk),
    .QN(scan_out[4]),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L \u_ingress.slot_q[5]  (.CLK(clk),
    .QN(scan_out[5]),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L \u_ingress.slot_q[6]  (.CLK(clk),
    .QN(scan_out[6]),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L \u_ingress.slot_q[7]  (.CLK(clk),
    .QN(scan_out[7]),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_L \u_ingress.slot_q[8]  (.CLK(clk),
    .QN(scan_out[8]),
    .SE(scan_en),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_L \u_ingress.slot_q[9]  (.CLK(clk),
    .QN(scan_out[9]),
    .SE(scan_en),
    .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_L \u_ingress.slot_q[10]  (.CLK(clk),
    .QN(scan_out[10]),
    .SE(scan_en),
    .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_L \u_ingress.slot_q[11]  (.CLK(clk),
    .QN(scan_out[11]),
    .SE(scan_en),
    .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_L \u_ingress.slot_q[12]  (.CLK(clk),
    .QN(scan_out[12]),
    .SE(scan_en),
    .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_L \u_ingress.slot_q[13]  (.CLK(clk),
    .QN(scan_out[13]),
    .SE(scan_en),
    .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_L \u_ingress.slot_q[14]  (.CLK(clk),
    .QN(scan_out[14]),
    .SE(scan_en),
    .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_L \u_ingress.slot_q[15]  (.CLK(clk),
    .QN(scan_out[15]),
    .SE(scan_en),
    .SI(scan_in[15]));
 TIELOx1_ASAP7_75t_L spare_c00_tie0 (.L(spare_c00_lo0));
 TIELOx1_ASAP7_75t_L spare_c00_tie1 (.L(spare_c00_lo1));
 INVx2_ASAP7_75t_L spare_c00_inv0 (.A(spare_c00_lo0));
 NAND2x1_ASAP7_75t_L spare_c00_nand0 (.A(spare_c00_lo0));
 NOR2x1_ASAP7_75t_L spare_c00_nor0 (.A(spare_c00_lo0),
    .B(spare_c00_lo0),
    .Y(spare_c00_used));
 SDFHx1_ASAP7_75t_L spare_c00_flop (.CLK(clk),
    .D(spare_c00_lo1),
    .SE(spare_c00_lo1),
    .SI(spare_c00_lo1));
 TIELOx1_ASAP7_75t_L spare_c01_tie1 (.L(spare_c01_lo1));
 SDFHx1_ASAP7_75t_L spare_c01_flop (.CLK(spare_c01_lo1),
    .D(spare_c01_lo1),
    .QN(scan_out[3]),
    .SE(spare_c01_lo1),
    .SI(chain_3_spare));
 TIELOx1_ASAP7_75t_L spare_c02_tie1 (.L(spare_c02_lo1));
 DFFHQNx1_ASAP7_75t_L spare_c02_flop (.CLK(spare_c02_lo1),
    .D(spare_c02_lo1));
endmodule
