# Detailed placement

source flow/setup.tcl
read_db $build/global/$design.odb

# End the run on an illegal placement, a broken grid, or an untimed end; slack is reported, not judged
source $::env(STAGE_HOOKS)/place.tcl
read_sdc $::env(FUNC_SDC)
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE)

# Create the spare clusters at their planned points
source flow/spares.tcl

# Repair slews, loads and fanouts on the placed wires, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Fix the spares and their ties where they were legalized, because every later legalization would
# move them, and dont_touch stops only the repairs
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
puts "place: $spares spare cells fixed"
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report the placed timing at the slow corner
estimate_parasitics -placement
report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_design_area

write_db $build/place/$design.odb
write_def $build/place/$design.def
write_verilog -remove_cells [list $::env(TAP_CELL)] $build/place/$design.v
