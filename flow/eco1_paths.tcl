# Paths through ECO 1's source compare

source flow/setup_corners.tcl
read_db $::env(PATHS_DB)
source $::env(STAGE_HOOKS)/eco1.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Report the four compare flops at both corners
set endpoints {}
foreach lane {0 1} {
  lappend endpoints "u_prune.s6_src\\\[$lane\\\]\$_DFF_P_/D" "u_prune.s6_cand\\\[$lane\\\]\$_DFF_P_/D"
}
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "eco1-paths: corner $corner, $delay"
    report_checks -path_delay $delay -scenes $corner -to [get_pins $endpoints] -group_path_count 4 \
      -endpoint_path_count 1 -format end
  }
}

# Report the worst path through each new gate
foreach gate [get_cells -quiet eco1_source_gate_*] {
  foreach corner {slow fast} {
    foreach delay {max min} {
      puts "eco1-paths: [get_full_name $gate], corner $corner, $delay"
      report_checks -path_delay $delay -scenes $corner -through [get_pins [get_full_name $gate]/Y] -fields {slew cap}
    }
  }
}
report_worst_slack -max
report_worst_slack -min
