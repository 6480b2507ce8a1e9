# Hand-off netlists

set_thread_count $::env(THREADS)
set design $::env(DESIGN)
set handoff $::env(HANDOFF)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_db $::env(HANDOFF_DB)
source $::env(STAGE_HOOKS)/handoff.tcl

# Write the netlist for timing and simulation without taps and fill, and the one for LVS with
# every cell and its supplies
puts "handoff: netlists"
write_verilog -remove_cells [concat [list $::env(TAP_CELL)] $::env(FILL_CELLS)] $handoff/$design.v
write_verilog -include_pwr_gnd $handoff/$design.pg.v
puts "handoff: netlists written"
