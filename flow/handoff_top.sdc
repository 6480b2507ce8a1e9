# Spodumene-MRE as one cell in a top

# The session sets the clk period of the grade under check
set clk_period $::top_clk_period
set hclk_period 4000
set core_pin [get_pins u_mre/clk]
set fabric_pin [get_pins u_mre/hclk]

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Propagate both clocks to the block's pins. With an ideal clock the reader takes the block's own
# tree (its clock tree path tables) out of every arc, which the budgets below already count.
set_propagated_clock [all_clocks]

# Hold the scan enable low
set_case_analysis 0 [get_ports scan_en]

# On-chip variation. The view's delay arcs are written without derates and take these, while its
# setup and hold arcs already carry the block's own, which cell delay derates leave alone.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads. The clocks have no driver, so that they reach the block's pins with no
# transition, as in the session that wrote the view.
set data_inputs [get_ports {rst_n ing_* eg_credit eqm_drop* hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready scan_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" $data_inputs]
set_load 4 [all_outputs]

# Budgets at the block's pins count from the clock at its clock pins. The block's budgets count
# from its reference register, which the clock reaches one latency later, so each input delay
# gains that latency and each output delay loses it: the late one where it makes the check
# harder (max input, min output) and the early one elsewhere.
set core_early $::block_latency(clk,early)
set core_late $::block_latency(clk,late)
set fabric_early $::block_latency(hclk,early)
set fabric_late $::block_latency(hclk,late)

# Ingress
set ingress_in [get_ports {ing_valid ing_last ing_data* ing_desc*}]
set_input_delay -clock clk -reference_pin $core_pin -max [expr {400 + $core_late}] $ingress_in
set_input_delay -clock clk -reference_pin $core_pin -min [expr {0 + $core_early}] $ingress_in
set_output_delay -clock clk -reference_pin $core_pin -max [expr {400 - $core_early}] [get_ports ing_ready]
set_output_delay -clock clk -reference_pin $core_pin -min [expr {0 - $core_late}] [get_ports ing_ready]

# Egress
set_input_delay -clock clk -reference_pin $core_pin -max [expr {485 + $core_late}] [get_ports eg_credit]
set_input_delay -clock clk -reference_pin $core_pin -min [expr {0 + $core_early}] [get_ports eg_credit]
set egress_out [get_ports {eg_valid eg_hdr* eg_desc*}]
set_output_delay -clock clk -reference_pin $core_pin -max [expr {485 - $core_early}] $egress_out
set_output_delay -clock clk -reference_pin $core_pin -min [expr {0 - $core_late}] $egress_out

# Congestion drop vector
set_input_delay -clock clk -reference_pin $core_pin -max [expr {355 + $core_late}] [get_ports eqm_drop*]
set_input_delay -clock clk -reference_pin $core_pin -min [expr {0 + $core_early}] [get_ports eqm_drop*]

# AHB-Lite slave
set ahb_in [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_out [get_ports {hreadyout hresp hrdata*}]
set_input_delay -clock hclk -reference_pin $fabric_pin -max [expr {1600 + $fabric_late}] $ahb_in
set_input_delay -clock hclk -reference_pin $fabric_pin -min [expr {0 + $fabric_early}] $ahb_in
set_output_delay -clock hclk -reference_pin $fabric_pin -max [expr {1600 - $fabric_early}] $ahb_out
set_output_delay -clock hclk -reference_pin $fabric_pin -min [expr {0 - $fabric_late}] $ahb_out

# Scan ports, chain 15 on hclk and the rest on clk
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay -clock clk -reference_pin $core_pin -max [expr {0.2 * $clk_period + $core_late}] $scan_core_in
set_input_delay -clock clk -reference_pin $core_pin -min [expr {0 + $core_early}] $scan_core_in
set_output_delay -clock clk -reference_pin $core_pin -max [expr {0.2 * $clk_period - $core_early}] $scan_core_out
set_output_delay -clock clk -reference_pin $core_pin -min [expr {0 - $core_late}] $scan_core_out
set_input_delay -clock hclk -reference_pin $fabric_pin -max [expr {0.2 * $hclk_period + $fabric_late}] [get_ports {scan_in[15]}]
set_input_delay -clock hclk -reference_pin $fabric_pin -min [expr {0 + $fabric_early}] [get_ports {scan_in[15]}]
set_output_delay -clock hclk -reference_pin $fabric_pin -max [expr {0.2 * $hclk_period - $fabric_early}] [get_ports {scan_out[15]}]
set_output_delay -clock hclk -reference_pin $fabric_pin -min [expr {0 - $fabric_late}] [get_ports {scan_out[15]}]
