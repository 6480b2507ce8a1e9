# Global placement

source flow/setup.tcl
read_db $build/scan/$design.odb

# End the run on a clock that reaches no register or an end that no constraint times; cells are not yet on rows
source $::env(STAGE_HOOKS)/place_global.tcl
read_sdc $::env(FUNC_SDC)
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE)

# Fail on constraints with gaps before spending time on them
check_setup

# Spread the cells, timing-driven, then stitch the chains by where their flops landed
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
source flow/scan_stitch.tcl

# Check that every macro is fixed where the floorplan put it, in the core, in an allowed orientation
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "place: macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    error "place: macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro $name leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "place: [llength $macros] macros fixed and legal"

# Check that every cell, new buffers too, has both supplies
global_connect
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered} {
  error "place: $unpowered supply pins on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Check the constraints again on the stitched netlist, and report
check_setup
estimate_parasitics -placement
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end
report_design_area

write_db $build/global/$design.odb
write_def $build/global/$design.def
write_verilog -remove_cells [list $::env(TAP_CELL)] $build/global/$design.v
