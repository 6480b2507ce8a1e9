# ECO 3 database, netlist and parasitics from the spliced DEF

source flow/setup_corners.tcl
set out $::env(ECO3_OUT)
read_def $out/$design.def
source $::env(STAGE_HOOKS)/eco3_final.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Check the cells and the rails
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Time the design as extracted
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
  puts "eco3: corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
report_design_area

write_db $out/$design.odb
write_verilog -remove_cells [concat [list $::env(TAP_CELL)] $::env(FILL_CELLS)] $out/$design.v
write_spef $out/$design.spef
