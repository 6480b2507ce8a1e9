# Engineering change on the routed design

source flow/setup_corners.tcl
read_db $build/route/$design.odb

# End the run on an illegal placement or an untimed end. The router's note that no step holds
# the M5 pad density rules passes, because this block has no pads.
source $::env(STAGE_HOOKS)/eco.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE)

# Time the routed wires as extracted
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "eco: before"
report_worst_slack -max
report_worst_slack -min

# Size up the clock leaves that the routed wires left late. The tree is built on wires estimated on
# M5, and a gated branch's leaves come out of routing several ps later than the rest, beyond the
# skew share of the period. Each tree buffer that drives a register later than the earliest one by
# more than that share less CLOCK_LEAF_MARGIN takes the next larger tree buffer, up to three times.
set period [get_property [get_clocks clk] period]
set window [expr {$::env(CLOCK_SKEW_SHARE) * $period / 100.0 - $::env(CLOCK_LEAF_MARGIN)}]
set sinks [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins]
set sizes $::env(CTS_BUF_LIST)
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells [lmap size $sizes {string cat */ $size}]]
for {set pass 1} {$pass <= 3} {incr pass} {
  set earliest {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  set leaves {}
  foreach pin $sinks {
    if {[get_property $pin arrival_max_rise] - $earliest <= $window} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set leaf [get_cells -of_objects $driver]
    set step [lsearch -exact $sizes [get_property $leaf ref_name]]
    if {$step >= 0 && $step + 1 < [llength $sizes]} {
      dict set leaves [get_full_name $leaf] [lindex $sizes [expr {$step + 1}]]
    }
  }
  puts [format "eco: pass %d, %d clock leaves sized up, registers more than %.1f ps after the earliest at %.1f ps" \
    $pass [dict size $leaves] $window $earliest]
  if {[dict size $leaves] == 0} {
    break
  }
  dict for {leaf size} $leaves {
    replace_cell [get_cells $leaf] $size
  }
}
set_dont_use $::env(PLACE_DONT_USE)

# Repair slews and hold where the extracted wires miss, and route what changed. scan_en's tree is
# repaired with its case analysis lifted, and every slew keeps a tenth of its limit in hand for the
# difference between this extraction and sign-off's. Hold is repaired to ECO_HOLD_MARGIN, which
# leaves the few ps that a flat read of the chip can lose inside the block.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/final/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Fill again and join the fill to the rails
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report the final timing at both corners
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "eco: after"
report_tns
report_wns
report_worst_slack -min
foreach corner {slow fast} {
  puts "eco: corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
report_design_area

write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog -remove_cells [concat [list $::env(TAP_CELL)] $::env(FILL_CELLS)] $build/final/$design.v
