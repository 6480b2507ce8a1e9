# Spodumene-MRE functional mode, 1.25 GHz grade

set clk_period 800
set hclk_period 4000

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Clock transition limit on both trees, which the tree meets at SS. The plan derives the value
set_max_transition -clock_path 60 [all_clocks]

# Hold the scan enable low, because this mode is capture with the chains idle
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the macros by 10%, because their views are typical only
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port drivers and loads
set clock_ports [get_ports {clk hclk}]
set data_inputs [get_ports {rst_n ing_* eg_credit eqm_drop* hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready scan_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" $data_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Ingress
set ingress_in [get_ports {ing_valid ing_last ing_data* ing_desc*}]
set_input_delay {*}$core -max 400 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 400 [get_ports ing_ready]
set_output_delay {*}$core -min 0 [get_ports ing_ready]

# Egress
set_input_delay {*}$core -max 485 [get_ports eg_credit]
set_input_delay {*}$core -min 0 [get_ports eg_credit]
set egress_out [get_ports {eg_valid eg_hdr* eg_desc*}]
set_output_delay {*}$core -max 485 $egress_out
set_output_delay {*}$core -min 0 $egress_out

# Congestion drop vector
set_input_delay {*}$core -max 355 [get_ports eqm_drop*]
set_input_delay {*}$core -min 0 [get_ports eqm_drop*]

# AHB-Lite slave, with hresetn timed as a synchronous input
set ahb_in [get_ports {hresetn hsel haddr[0] haddr[1] haddr[2] haddr[3] haddr[4] haddr[5] haddr[6] haddr[7] haddr[8] haddr[9] haddr[10] haddr[11] haddr[12] haddr[13] haddr[14] haddr[15] haddr[16] haddr[17] haddr[18] haddr[19] htrans[1] hwrite hsize* hwdata* hready}]
set ahb_out [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$fabric -max 1600 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in

# The slave decodes haddr[19:0] and htrans[1] and reads neither hburst nor hprot. These inputs take the clock
# without a reference pin, because after the tree a reference pin makes each unread input an end
# that nothing times.
set ahb_unread [get_ports {haddr[20] haddr[21] haddr[22] haddr[23] haddr[24] haddr[25] haddr[26] haddr[27] haddr[28] haddr[29] haddr[30] haddr[31] htrans[0] hburst* hprot*}]
set_input_delay -clock hclk -max 1600 $ahb_unread
set_input_delay -clock hclk -min 0 $ahb_unread
set_output_delay {*}$fabric -max 1600 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Scan ports, chain 15 on hclk and the rest on clk
set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max [expr {0.2 * $clk_period}] $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max [expr {0.2 * $clk_period}] $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$fabric -max [expr {0.2 * $hclk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max [expr {0.2 * $hclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# Core reset: rst_n is asynchronous at the pin and reaches only its synchronizer (u_rst_sync).
# The input delay gives it a reference; the bound below replaces it, and hold is not checked
# because the synchronizer takes the release in any cycle.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Control request into the core: one flop, taken through the u_req_sync synchronizer
set control_request [get_cells {u_control.u_slave.req$*}]
set_max_delay $clk_period -ignore_clock_latency -from $control_request -to [get_pins {u_control.u_req_sync.meta*/D}]
set_false_path -hold -from $control_request -to [get_pins {u_control.u_req_sync.meta*/D}]

# Held request data: stable from before the request rises until the acknowledge falls, and read
# on clk only in the cycle after the synchronized request, so one clk period bounds its skew
set request_data [get_cells {u_control.u_slave.req_write* u_control.u_slave.req_region* u_control.u_slave.req_index* u_control.u_slave.req_wdata*}]
set_max_delay $clk_period -ignore_clock_latency -from $request_data -to [get_clocks clk]
set_false_path -hold -from $request_data -to [get_clocks clk]

# Acknowledge back to the fabric side, through the u_ack_sync synchronizer
set control_ack [get_cells {u_control.u_sequencer.ack$*}]
set_max_delay $clk_period -ignore_clock_latency -from $control_ack -to [get_pins {u_control.u_ack_sync.meta*/D}]
set_false_path -hold -from $control_ack -to [get_pins {u_control.u_ack_sync.meta*/D}]

# Held response data: written before the acknowledge rises and read on hclk after the synchronized acknowledge
set response_data [get_cells {u_control.u_sequencer.rsp_data*}]
set_max_delay $clk_period -ignore_clock_latency -from $response_data -to [get_clocks hclk]
set_false_path -hold -from $response_data -to [get_clocks hclk]

# Core-in-reset status to the fabric side, through the u_reset_sync synchronizer
set core_reset [get_cells {u_control.reset$*}]
set_max_delay $clk_period -ignore_clock_latency -from $core_reset -to [get_pins {u_control.u_reset_sync.meta*/D}]
set_false_path -hold -from $core_reset -to [get_pins {u_control.u_reset_sync.meta*/D}]
