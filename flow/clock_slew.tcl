# Clock slew at every tree pin, one corner and mode

set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set sdc $::env(CLOCK_SDC)

# Take the limit from the mode's own SDC, so that the check holds the tree to what the chip is given
set limit ""
set text [read [set channel [open $sdc]]]
close $channel
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[all_clocks\]} $line -> value]} {
    set limit $value
  }
}
if {$limit eq ""} {
  error "clock slew: $sdc sets no set_max_transition -clock_path on all clocks"
}

# Read the kit at this corner alone, as sign-off times it
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
switch $corner {
  slow {set libs $::env(SLOW_LIB)}
  typical {set libs $::env(TYPICAL_LIB)}
  fast {set libs $::env(FAST_LIB)}
  default {error "clock slew: no corner $corner"}
}
foreach lib [concat $libs $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# Time the tree on extracted wires once the design is routed
set ::clock_tree_built 1
source flow/constraints.tcl
read_constraints $sdc
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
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
  puts "clock slew: [file tail $::env(CLOCK_DB)] is not routed, so the wires are estimated from placement"
  estimate_parasitics -placement
}

# Walk each clock net from its port through buffers, inverters, gates and muxes to the sinks
proc walk_net {net} {
  global tree_pins sinks seen_nets
  if {[info exists seen_nets([$net getName])]} {
    return
  }
  set seen_nets([$net getName]) 1
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      lappend tree_pins $name
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set drives_clock 0
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [sta::is_clock [get_pins "[$inst getName]/[[$out getMTerm] getName]"]]} {
        set drives_clock 1
      }
    }
    if {[$master isBlock] || !$drives_clock} {
      lappend sinks $name
      continue
    }
    lappend tree_pins $name
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        walk_net [$out getNet]
      }
    }
  }
}

set misses 0
set pins_read 0
foreach clock {clk hclk} {
  set tree_pins {}
  set sinks {}
  array unset seen_nets
  set net [[$block findBTerm $clock] getNet]
  walk_net $net
  if {[llength $sinks] == 0} {
    error "clock slew: $clock reaches no register or macro"
  }

  # Read the worst rising or falling slew at each pin
  set worst 0.0
  set worst_pin ""
  set over 0
  set ranked {}
  foreach name [concat $tree_pins $sinks] {
    set pin [get_pins $name]
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value]} {
        error "clock slew: no $property at $name"
      }
      set slew [expr {max($slew, $value)}]
    }
    incr pins_read
    lappend ranked [list $slew $name]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      incr over
      if {$over <= 10} {
        puts [format "MISS clock %s at %s: %.1f ps at %s, over %s ps" $clock $corner $slew $name $limit]
      }
    }
  }
  puts [format "clock %s at %s, %s: %d tree pins and %d sinks, worst slew %.1f ps at %s (limit %s ps), %d over" \
    $clock $corner [file tail $sdc] [llength $tree_pins] [llength $sinks] $worst $worst_pin $limit $over]
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 4] {
    puts [format "  %.1f ps at %s" {*}$entry]
  }
  incr misses $over
}

if {$misses} {
  error "clock slew: $misses pins over the limit at $corner"
}
puts "clock slew: $corner passed, $pins_read pins read"
