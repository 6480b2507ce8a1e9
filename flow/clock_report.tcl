# Clock skew and insertion delay at one corner

set_thread_count $::env(THREADS)
set corner $::env(CORNER)

# Read the kit at this corner alone, as sign-off times it
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
switch $corner {
  slow {set libs $::env(SLOW_LIB)}
  typical {set libs $::env(TYPICAL_LIB)}
  fast {set libs $::env(FAST_LIB)}
  default {error "clock report: no corner $corner"}
}
foreach lib [concat $libs $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# Time the clocks through the tree, on extracted wires once the design is routed
set ::clock_tree_built 1
source flow/constraints.tcl
read_constraints $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)

# Hold both trees to the project's shares of the clk period that this grade's constraints give
set period [get_property [get_clocks clk] period]
set skew_limit [expr {$::env(CLOCK_SKEW_SHARE) * $period / 100.0}]
set insertion_limit [expr {$::env(CLOCK_INSERTION_SHARE) * $period / 100.0}]
puts [format "clock report: clk period %.0f ps, skew limit %.1f ps, insertion limit %.1f ps" $period $skew_limit $insertion_limit]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Gather each clock's late rising arrival at the flops and at the macros
set misses 0
foreach clock {clk hclk} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      error "clock report: no arrival at [get_full_name $pin]"
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list $arrival [get_full_name $pin]]
    } else {
      lappend flops [list $arrival [get_full_name $pin]]
    }
  }
  if {[llength $flops] == 0} {
    error "clock report: $clock reaches no flop"
  }

  # Report the spread of the flops and where the macros lie against it
  set flops [lsort -real -index 0 $flops]
  lassign [lindex $flops 0] first first_pin
  lassign [lindex $flops end] last last_pin
  set total 0.0
  foreach flop $flops {
    set total [expr {$total + [lindex $flop 0]}]
  }
  set mean [expr {$total / [llength $flops]}]
  set skew [expr {$last - $first}]
  puts [format "clock %s at %s: %d flops, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    $clock $corner [llength $flops] $first $last $mean $skew]
  puts "  earliest $first_pin"
  puts "  latest $last_pin"
  if {[llength $macros]} {
    set macros [lsort -real -index 0 $macros]
    puts [format "clock %s at %s: %d macros, insertion %.1f to %.1f ps" \
      $clock $corner [llength $macros] [lindex $macros 0 0] [lindex $macros end 0]]
  }

  # Hold the tree to its limits
  if {$skew > $skew_limit} {
    puts [format "MISS clock %s at %s: skew %.1f ps over the limit of %s ps" $clock $corner $skew $skew_limit]
    incr misses
  }
  if {$last > $insertion_limit} {
    puts [format "MISS clock %s at %s: insertion %.1f ps over the limit of %s ps" $clock $corner $last $insertion_limit]
    incr misses
  }
}

if {$misses} {
  error "clock report: $misses misses at $corner"
}
puts "clock report: $corner passed"
