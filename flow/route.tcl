# Routing

source flow/setup_corners.tcl
read_db $build/cts/$design.odb

# End the run on an illegal placement or an untimed end; the route's own misses are reported.
# The router's note that no step holds the M5 pad density rules passes, because this block has no pads.
source $::env(STAGE_HOOKS)/route.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE)

# Route on the gcell grid. Overflow ends the run here, because detailed routing would not clear it.
global_route -congestion_report_file $build/route/congestion.rpt -verbose

# Repair on the global routes' parasitics, at both corners, and route the changes again. Only setup
# repair may take SLVT cells.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $::env(SETUP_DONT_USE)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set_dont_use $::env(PLACE_DONT_USE)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
foreach corner {slow fast} {
  puts "route: global, corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}

# Repair antennas on the global routes
repair_antennas

# Route in detail within the signal layers; the obstructions keep every third M7 track free
detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Fill the rows and join the fill to the rails
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report the routed timing at both corners on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_tns
report_wns
report_worst_slack -min
foreach corner {slow fast} {
  puts "route: detailed, corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
report_design_area

write_db $build/route/$design.odb
write_def $build/route/$design.def
