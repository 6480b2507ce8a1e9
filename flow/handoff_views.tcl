# Timing view at one corner

set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set design $::env(DESIGN)
set handoff $::env(HANDOFF)

# Read the kit at this corner alone, so that no other corner's delays reach the view
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
switch $corner {
  slow {set libs $::env(SLOW_LIB)}
  fast {set libs $::env(FAST_LIB)}
  default {error "handoff views: no corner $corner"}
}
foreach lib [concat $libs $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
source $::env(STAGE_HOOKS)/handoff.tcl

# Read the sign-off's extraction of this corner, before the SDC asks for the clock arrivals
puts "handoff views: $corner parasitics from $handoff/${design}_$corner.spef"
read_spef $handoff/${design}_$corner.spef

# Time the routed tree. The SDC has no driving cells, because the view would count the clock
# port's driver into every arc.
set ::clock_tree_built 1
source flow/constraints.tcl
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the timing view
puts "handoff views: writing $handoff/${design}_$corner.lib"
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib

# Write each clock's latency from its port to the register that the port budgets count from.
# The view folds the tree into its arcs, so a top that gives the budgets at the block's pins
# adds this latency to each input delay and takes it from each output delay. The register is
# the one that the SDC names, or else the one that the SDC's helper finds again.
set in [open $::env(HANDOFF_SDC)]
set sdc_text [read $in]
close $in
set latency_file $handoff/${design}_${corner}_latency.tsv
set out [open $latency_file w]
puts $out "clock\treference_pin\tearly_ps\tlate_ps"
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set pattern [format {-clock %s -reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
  if {[regexp -- $pattern $sdc_text -> name]} {
    set pin [get_pins $name]
  } elseif {[info commands at_mean_arrival] ne ""} {
    set reference [at_mean_arrival $clock]
    set at [lsearch -exact $reference -reference_pin]
    if {$at < 0} {
      error "handoff views: $clock has no reference register"
    }
    set pin [lindex $reference $at+1]
  } else {
    error "handoff views: $::env(HANDOFF_SDC) names no reference register for $clock"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "handoff views: no clock arrival at [get_full_name $pin]"
  }
  puts $out [format "%s\t%s\t%.2f\t%.2f" $clock [get_full_name $pin] $early $late]
  puts [format "handoff views: %s at %s reaches %s after %.2f ps early, %.2f ps late" \
    $clock $corner [get_full_name $pin] $early $late]
}
close $out
puts "handoff views: $corner view and latency written"
