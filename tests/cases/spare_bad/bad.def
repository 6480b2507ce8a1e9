VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
    - u_ingress.slot_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 4000 2160 ) FS ;
    - u_ingress.slot_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 7000 2160 ) FS ;
    - u_ingress.slot_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 10000 2160 ) FS ;
    - u_ingress.slot_q\[3\] SDFHx1_ASAP7_75t_L + PLACED ( 13000 2160 ) FS ;
    - u_ingress.slot_q\[4\] SDFHx1_ASAP7_75t_L + PLACED ( 16000 2160 ) FS ;
    - u_ingress.slot_q\[5\] SDFHx1_ASAP7_75t_L + PLACED ( 19000 2160 ) FS ;
    - u_ingress.slot_q\[6\] SDFHx1_ASAP7_75t_L + PLACED ( 22000 2160 ) FS ;
    - u_ingress.slot_q\[7\] SDFHx1_ASAP7_75t_L + PLACED ( 25000 2160 ) FS ;
    - u_ingress.slot_q\[8\] SDFHx1_ASAP7_75t_L + PLACED ( 28000 2160 ) FS ;
    - u_ingress.slot_q\[9\] SDFHx1_ASAP7_75t_L + PLACED ( 31000 2160 ) FS ;
    - u_ingress.slot_q\[10\] SDFHx1_ASAP7_75t_L + PLACED ( 34000 2160 ) FS ;
    - u_ingress.slot_q\[11\] SDFHx1_ASAP7_75t_L + PLACED ( 37000 2160 ) FS ;
    - u_ingress.slot_q\[12\] SDFHx1_ASAP7_75t_L + PLACED ( 40000 2160 ) FS ;
    - u_ingress.slot_q\[13\] SDFHx1_ASAP7_75t_L + PLACED ( 43000 2160 ) FS ;
    - u_ingress.slot_q\[14\] SDFHx1_ASAP7_75t_L + PLACED ( 46000 2160 ) FS ;
    - u_ingress.slot_q\[15\] SDFHx1_ASAP7_75t_L + PLACED ( 49000 2160 ) FS ;
    - spare_c00_tie0 TIELOx1_ASAP7_75t_L + FIXED ( 4000 2430 ) N ;
    - spare_c00_tie1 TIELOx1_ASAP7_75t_L + FIXED ( 4216 2430 ) N ;
    - spare_c00_inv0 INVx2_ASAP7_75t_L + FIXED ( 4432 2430 ) N ;
    - spare_c00_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 4756 2430 ) N ;
    - spare_c00_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 5134 2430 ) N ;
    - spare_c00_flop SDFHx1_ASAP7_75t_L + FIXED ( 5620 2430 ) N ;
    - spare_c01_tie1 TIELOx1_ASAP7_75t_L + PLACED ( 20000 2430 ) N ;
    - spare_c01_flop SDFHx1_ASAP7_75t_L + FIXED ( 20216 2430 ) N ;
    - spare_c02_tie1 TIELOx1_ASAP7_75t_L + FIXED ( 40000 2430 ) N ;
    - spare_c02_flop DFFHQNx1_ASAP7_75t_L + FIXED ( 40216 2430 ) N ;
END COMPONENTS
NETS 40 ;
    - clk ( PIN clk ) ( u_ingress.slot_q\[0\] CLK ) ( u_ingress.slot_q\[1\] CLK ) ( u_ingress.slot_q\[2\] CLK ) ( u_ingress.slot_q\[3\] CLK ) ( u_ingress.slot_q\[4\] CLK ) ( u_ingress.slot_q\[5\] CLK ) ( u_ingress.slot_q\[6\] CLK ) ( u_ingress.slot_q\[7\] CLK ) ( u_ingress.slot_q\[8\] CLK ) ( u_ingress.slot_q\[9\] CLK ) ( u_ingress.slot_q\[10\] CLK ) ( u_ingress.slot_q\[11\] CLK ) ( u_ingress.slot_q\[12\] CLK ) ( u_ingress.slot_q\[13\] CLK ) ( u_ingress.slot_q\[14\] CLK ) ( u_ingress.slot_q\[15\] CLK ) ( spare_c00_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_ingress.slot_q\[0\] SE ) ( u_ingress.slot_q\[1\] SE ) ( u_ingress.slot_q\[2\] SE ) ( u_ingress.slot_q\[3\] SE ) ( u_ingress.slot_q\[4\] SE ) ( u_ingress.slot_q\[5\] SE ) ( u_ingress.slot_q\[6\] SE ) ( u_ingress.slot_q\[7\] SE ) ( u_ingress.slot_q\[8\] SE ) ( u_ingress.slot_q\[9\] SE ) ( u_ingress.slot_q\[10\] SE ) ( u_ingress.slot_q\[11\] SE ) ( u_ingress.slot_q\[12\] SE ) ( u_ingress.slot_q\[13\] SE ) ( u_ingress.slot_q\[14\] SE ) ( u_ingress.slot_q\[15\] SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ingress.slot_q\[0\] SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_ingress.slot_q\[0\] QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_ingress.slot_q\[1\] SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_ingress.slot_q\[1\] QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_ingress.slot_q\[2\] SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_ingress.slot_q\[2\] QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_ingress.slot_q\[3\] SI ) + USE SIGNAL ;
    - chain_3_spare ( u_ingress.slot_q\[3\] QN ) ( spare_c01_flop SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( spare_c01_flop QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_ingress.slot_q\[4\] SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_ingress.slot_q\[4\] QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_ingress.slot_q\[5\] SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_ingress.slot_q\[5\] QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_ingress.slot_q\[6\] SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_ingress.slot_q\[6\] QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_ingress.slot_q\[7\] SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_ingress.slot_q\[7\] QN ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_ingress.slot_q\[8\] SI ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_ingress.slot_q\[8\] QN ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_ingress.slot_q\[9\] SI ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_ingress.slot_q\[9\] QN ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_ingress.slot_q\[10\] SI ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_ingress.slot_q\[10\] QN ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_ingress.slot_q\[11\] SI ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_ingress.slot_q\[11\] QN ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_ingress.slot_q\[12\] SI ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_ingress.slot_q\[12\] QN ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_ingress.slot_q\[13\] SI ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_ingress.slot_q\[13\] QN ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_ingress.slot_q\[14\] SI ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_ingress.slot_q\[14\] QN ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_ingress.slot_q\[15\] SI ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_ingress.slot_q\[15\] QN ) + USE SIGNAL ;
    - spare_c00_lo0 ( spare_c00_tie0 L ) ( spare_c00_inv0 A ) ( spare_c00_nand0 A ) ( spare_c00_nor0 A ) ( spare_c00_nor0 B ) ( u_ingress.slot_q\[1\] D ) + USE SIGNAL ;
    - spare_c00_lo1 ( spare_c00_tie1 L ) ( spare_c00_flop D ) ( spare_c00_flop SE ) ( spare_c00_flop SI ) + USE SIGNAL ;
    - spare_c00_used ( spare_c00_nor0 Y ) ( u_ingress.slot_q\[0\] D ) + USE SIGNAL ;
    - spare_c01_lo1 ( spare_c01_tie1 L ) ( spare_c01_flop CLK ) ( spare_c01_flop D ) ( spare_c01_flop SE ) + USE SIGNAL ;
    - spare_c02_lo1 ( spare_c02_tie1 L ) ( spare_c02_flop CLK ) ( spare_c02_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
