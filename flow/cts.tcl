# Clock trees

source flow/setup_corners.tcl
read_db $build/place/$design.odb

# End the run on an illegal placement or an untimed end
source $::env(STAGE_HOOKS)/cts.tcl
source flow/constraints.tcl
read_constraints $::env(FUNC_SDC)
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE)

# Put a buffer on every data port, so that each port is driven and loaded by one known cell, and
# keep it through the repairs. scan_en is under case analysis and gets its buffer tree from
# repair_design instead.
buffer_ports -inputs -outputs
set_opt_config -keep_port_buffers 1
detailed_placement

# Give every clock gate the SLVT cell. The tree puts the gates that an input port enables near the
# root, ahead of their large gated banks, so their enables have the least time of any input path,
# and the gated branches are the latest in the tree, so a faster gate narrows its skew.
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
  if {[get_property $pin lib_pin_name] eq "ENA"} {
    puts "cts: [get_full_name [get_cells -of_objects $pin]] is enabled from a port"
  }
}
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
unset_dont_use [get_lib_cells */$::env(CTS_GATE_CELL)]
foreach gate $gates {
  replace_cell $gate $::env(CTS_GATE_CELL)
}
set_dont_use $::env(PLACE_DONT_USE)
puts "cts: [llength $gates] clock gates take $::env(CTS_GATE_CELL)"

# Estimate clock wires on M5, because the trunks from the north pins run there and M5 has a
# third of the platform's mean clock resistance
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Build both trees from their pins at the middle of the north edge. The macros hang behind their
# wrappers' clock gates, so each macro clock pin is a branch of one gate, balanced like the gated
# register banks. Clusters stay within one channel, because no clock cell can sit over a macro.
# The tree is built of SLVT buffers, which cut its insertion delay.
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $::env(SETUP_DONT_USE)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr root_only
set_dont_use $::env(PLACE_DONT_USE)
report_clock_skew
report_cts

# Move each lone buffer or inverter that stands far from the input it follows to that input's pin.
# buffer_ports skips an input that already drives such a cell, and the placement repairs leave it
# up to 100 um away, while the timing view lumps the wire ahead of it into the pin's capacitance.
# The cells that buffer_ports adds stand within 5 um and stay. The move comes after the tree, so
# that the tree is built before any cell moves.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set inst [[lindex $loads 0] getInst]
  set master [$inst getMaster]
  set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
  if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [$inst getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= 10 * [$block getDefUnits]} {
    continue
  }
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "cts: $moved cells behind inputs moved to their pins"

# Legalize the new clock cells and the moved ones
detailed_placement
check_placement -verbose

# Read the constraints again now that the tree exists, so that the port budgets count from the
# registers' mean clock arrival at each corner
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slews and loads, scan_en's tree among them, which its case analysis would hide from the repair
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup and hold at both corners; hold buffers go at the macro inputs too. Only setup repair
# may take SLVT cells, so that they stand only where a path needs them.
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $::env(SETUP_DONT_USE)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set_dont_use $::env(PLACE_DONT_USE)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Check that every cell, new buffers too, has both supplies
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report the clocks and the timing at both corners
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -min
foreach corner {slow fast} {
  puts "cts: corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

write_db $build/cts/$design.odb
write_def $build/cts/$design.def
