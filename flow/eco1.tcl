# ECO 1 on the routed release 1.0 database

source flow/setup_corners.tcl
read_db $::env(ECO_START)

# End the run on an illegal placement or an untimed end
source $::env(STAGE_HOOKS)/eco1.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]
set gate_master [$db findMaster OR2x2_ASAP7_75t_L]
set fill_masters [concat $::env(FILL_CELLS)]

# Find each lane's source compare. The source flop's D gate takes the compare through an
# inverter, and the candidate flop's D gate takes the inverter's input (port differs from
# source) straight.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco1: net [$net getName] has no driver"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

set lanes {}
foreach lane {0 1} {
  set src_gate [driver_of [[[find_inst "u_prune.s6_src\\\[$lane\\\]\$_DFF_P_"] findITerm D] getNet]]
  set cand_gate [driver_of [[[find_inst "u_prune.s6_cand\\\[$lane\\\]\$_DFF_P_"] findITerm D] getNet]]
  set cand_nets [input_nets $cand_gate]
  set found {}
  foreach net [input_nets $src_gate] {
    set inverter [driver_of $net]
    if {[string match INV* [[$inverter getMaster] getName]]} {
      set differs [lindex [input_nets $inverter] 0]
      if {[lsearch -exact $cand_nets $differs] >= 0} {
        lappend found [list $inverter $differs]
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco1: lane $lane has [llength $found] source compares, not one"
  }
  lassign [lindex $found 0] inverter differs
  puts "eco1: lane $lane compare [$differs getName] feeds [$inverter getName] and [$cand_gate getName]"
  lappend lanes [list $lane $inverter $cand_gate $differs]
}

# Find the routed bit: the inverter on nd_routed's QN
set routed_flop [find_inst "u_walker.nd_routed\$_DFF_P_"]
set routed {}
foreach iterm [[[$routed_flop findITerm QN] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
    lappend routed [[$inst findITerm Y] getNet]
  }
}
if {[llength $routed] != 1} {
  error "eco1: nd_routed has [llength $routed] inverters, not one"
}
set routed [lindex $routed 0]
puts "eco1: routed bit [$routed getName]"

# Pick a free stretch for a new gate: the run of fill nearest the target point, in a row within
# ten rows, wide enough for the gate. Only the fill under the gate is taken out.
proc free_site {target_x target_y width} {
  global block fill_masters
  set reach [expr {10 * [[[lindex [$block getRows] 0] getBBox] getDY]}]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $target_x) < 20000 && abs([$box yMin] - $target_y) < $reach} {
      lappend fills([$box yMin]) [list [$box xMin] [$box xMax] $inst]
    }
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set height [expr {[$box yMax] - $row_y}]
    if {![info exists fills($row_y)]} {
      continue
    }
    set runs {}
    foreach fill [lsort -integer -index 0 $fills($row_y)] {
      lassign $fill x_min x_max inst
      if {[llength $runs] > 0 && [lindex $runs end 1] == $x_min} {
        lset runs end 1 $x_max
        lset runs end 2 [concat [lindex $runs end 2] [list $inst]]
      } else {
        lappend runs [list $x_min $x_max [list $inst]]
      }
    }
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    foreach run $runs {
      lassign $run run_min run_max insts
      set x [expr {max($run_min, min($run_max - $width, $target_x - $width / 2))}]
      set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
      if {$x < $run_min} {
        set x [expr {$x + $site_width}]
      }
      if {$x + $width > $run_max} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $target_x) + abs($row_y + $height / 2 - $target_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $row_y [$row getOrient] $insts]
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no free stretch near $target_x $target_y"
  }
  return $best
}

# Remove the fill only where the new gates go, then start the incremental route
set removed {}
set placements {}
foreach entry $lanes {
  lassign $entry lane inverter cand_gate differs
  set box_a [$inverter getBBox]
  set box_b [$cand_gate getBBox]
  set target_x [expr {([$box_a xMin] + [$box_a xMax] + [$box_b xMin] + [$box_b xMax]) / 4}]
  set target_y [expr {([$box_a yMin] + [$box_a yMax] + [$box_b yMin] + [$box_b yMax]) / 4}]
  lassign [free_site $target_x $target_y [$gate_master getWidth]] cost x y orient fills
  foreach fill $fills {
    set fill_box [$fill getBBox]
    if {[$fill_box xMax] > $x && [$fill_box xMin] < $x + [$gate_master getWidth]} {
      lappend removed [$fill getName]
      odb::dbInst_destroy $fill
    }
  }
  lappend placements [list $lane $x $y $orient]
  puts "eco1: lane $lane gate at $x $y $orient, [expr {$cost / 1000.0}] um from the compare"
}
puts "eco1: fill removed: [lsort $removed]"

global_route -start_incremental

# Add one OR2 on each lane's compare: the routed bit forces "port differs from source"
set touched [list $routed]
foreach entry $lanes placement $placements {
  lassign $entry lane inverter cand_gate differs
  lassign $placement lane x y orient
  set gate eco1_source_gate_$lane
  set output [odb::dbNet_create $block eco1_source_differs_$lane]
  set inst [odb::dbInst_create $block $gate_master $gate]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [concat [$inverter getITerms] [$cand_gate getITerms]] {
    if {[$iterm getNet] eq $differs && [$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$inst findITerm A] connect $differs
  [$inst findITerm B] connect $routed
  [$inst findITerm Y] connect $output
  lappend touched $differs $output
}

# Reroute only the touched nets
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco1: reroute [$net getName]"
}
global_route -end_incremental
detailed_route -output_drc $::env(BUILD)/final/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Fill the freed sites again and join the new cells to the rails
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Time the design after the change
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
  puts "eco1: corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
report_design_area

write_db $::env(BUILD)/final/$design.odb
write_def $::env(BUILD)/final/$design.def
write_verilog -remove_cells [concat [list $::env(TAP_CELL)] $::env(FILL_CELLS)] $::env(BUILD)/final/$design.v
