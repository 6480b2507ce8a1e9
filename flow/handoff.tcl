# Hand-off views at one corner

set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set design $::env(DESIGN)
set handoff $::env(HANDOFF)

# Read the kit at this corner alone, because a timing view written with two corners loaded
# takes the slow clock-to-output into the fast view
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
switch $corner {
  slow {set libs $::env(SLOW_LIB)}
  fast {set libs $::env(FAST_LIB)}
  default {error "handoff: no corner $corner"}
}
foreach lib [concat $libs $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
source $::env(STAGE_HOOKS)/handoff.tcl

# Time the routed tree. The SDC has no driving cells, because the timing view would count the
# clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)

# Extract once, in the slow session, and time both corners on the same SPEF. The rules have one
# model, so the wires do not change with the corner.
set spef $handoff/$design.spef
if {$corner eq "slow"} {
  puts "handoff: extracting the routed wires"
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# Write the timing view of this corner
puts "handoff: timing view at $corner"
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib

if {$corner eq "slow"} {
  # Write the abstract with every shape as drawn. The M7 obstructions over the chip's tracks are
  # taken out of this session's copy first, because those tracks are the chip's to use, and any
  # bloat would merge the block's own M7 wires across them.
  puts "handoff: abstract"
  set block [ord::get_db_block]
  set reserved 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
      odb::dbObstruction_destroy $obstruction
      incr reserved
    }
  }
  if {$reserved == 0} {
    error "handoff: the layout has no M7 track reservation"
  }
  puts "handoff: $reserved reserved M7 tracks left open in the abstract"
  write_abstract_lef -bloat_factor 0 $handoff/$design.lef

  # Write the netlist for timing and simulation without taps and fill, and the one for LVS with
  # every cell and its supplies
  puts "handoff: netlists"
  write_verilog -remove_cells [concat [list $::env(TAP_CELL)] $::env(FILL_CELLS)] $handoff/$design.v
  write_verilog -include_pwr_gnd $handoff/$design.pg.v
}
puts "handoff: $corner views written"
