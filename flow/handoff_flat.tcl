# Flat port timing at one corner

set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set out_file $::env(FLAT_OUT)

# Read the kit at this corner alone, as sign-off times it
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
switch $corner {
  slow {set libs $::env(SLOW_LIB); set side max}
  fast {set libs $::env(FAST_LIB); set side min}
  default {error "flat ports: no corner $corner"}
}
foreach lib [concat $libs $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_db $::env(FLAT_DB)
source $::env(STAGE_HOOKS)/handoff.tcl

# Read the sign-off's extraction
read_spef $::env(FLAT_SPEF)

# Find the reference pin of each clock in FLAT_PINS, an SDC that names them with -reference_pin
set pins_file $::env(FLAT_PINS)
set pins {}
set in [open $pins_file]
foreach line [split [read $in] \n] {
  if {[regexp {\s-clock\s+(?:\[get_clocks\s+\{)?(\w+)\}?\]?(?:\s.*)?\s-reference_pin\s+\[get_pins\s+\{([^{}]+)\}\]} $line -> clock pin]} {
    if {[dict exists $pins $clock] && [dict get $pins $clock] ne $pin} {
      error "flat ports: $pins_file names two reference pins for $clock"
    }
    dict set pins $clock $pin
  }
}
close $in

# Put those pins in place of the helper's calls in the project's SDC. Registers at the mean
# arrival differ in their early and late arrivals by a few ps, and the helper's pick among them
# changes with the corners and tool of the session, so each comparison counts from the registers
# of its other side: the sign-off's own for its report, the timing view's for the top.
set in [open $::env(FUNC_SDC)]
set resolved {}
set calls {}
foreach line [split [string trimright [read $in] \n] \n] {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    if {![dict exists $pins $clock]} {
      error "flat ports: $pins_file names no reference pin for $clock"
    }
    set line "set $variable \[list -clock $clock -reference_pin \[get_pins {[dict get $pins $clock]}\]\]"
    lappend calls $clock
  } elseif {[regexp {at_mean_arrival} $line]} {
    error "flat ports: $::env(FUNC_SDC) calls the helper in a form that can't be replaced: $line"
  }
  lappend resolved $line
}
close $in
set sdc_file $::env(FLAT_SDC)
set out [open $sdc_file w]
puts $out [join $resolved \n]
close $out

# Time the routed tree with that SDC
set ::clock_tree_built 1
source flow/constraints.tcl
read_constraints $sdc_file
set_propagated_clock [all_clocks]
report_worst_slack -$side

# Report each reference pin against the helper's mean arrival and its own pick in this session
foreach clock $calls {
  set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set mean [mean_clock_arrival $clock]
  set pick [lindex [at_mean_arrival $clock] end]
  set offsets {}
  foreach pin [list [get_pins [dict get $pins $clock]] $pick] {
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 - $rise}]
    lappend offsets [expr {$arrival - $mean}]
  }
  puts [format "flat ports: %s counts from %s of %s, %+.2f ps from the mean arrival of %.2f ps; the helper picks %s, %+.2f ps" \
    $clock [dict get $pins $clock] [file tail $pins_file] [lindex $offsets 0] $mean [get_full_name $pick] [lindex $offsets 1]]
}

# Time each port path of the sign-off's report again, between the same two points
set report_file $::env(FLAT_REPORT)
if {$report_file ne ""} {
  set in [open $report_file]
  set report [read $in]
  close $in
  set cross [open $::env(FLAT_CROSS) w]
  puts $cross "start\tend\there_ps\treported_ps"
  set compared 0
  foreach block [lrange [split [string map [list "\nStartpoint: " "\x01"] "\n$report"] "\x01"] 1 end] {
    if {![regexp {^(\S+)\s+\(([^)]*)\)} $block -> start start_kind]} {
      error "flat ports: unread path in $report_file"
    }
    if {![regexp {\nEndpoint: (\S+)\s+\(([^)]*)\)} $block -> end end_kind]} {
      error "flat ports: a path without an endpoint in $report_file"
    }
    if {![regexp {\n\s*(-?[0-9.]+)\s+slack \(} $block -> reported]} {
      error "flat ports: a path without a slack in $report_file"
    }
    if {[string match "input port*" $start_kind]} {
      if {![regexp {\n[^\n]*\s(\S+/\S+) \([^\n]*\)\n\s*[0-9.-]+\s+data arrival time} $block -> end_pin]} {
        error "flat ports: no end pin on the path from $start in $report_file"
      }
      set paths [find_timing_paths -from [get_ports $start] -to [get_pins $end_pin] -path_delay $side]
    } elseif {[string match "output port*" $end_kind]} {
      set paths [find_timing_paths -from [get_cells $start] -to [get_ports $end] -path_delay $side]
    } else {
      continue
    }
    if {[llength $paths] == 0} {
      error "flat ports: no path from $start to $end here"
    }
    set here [get_property [lindex $paths 0] slack]
    set reported [expr {1000 * $reported}]
    puts $cross [format "%s\t%s\t%.2f\t%.2f" $start $end $here $reported]
    puts [format "flat ports: cross-check %s to %s: %.2f ps here, %.2f ps in the sign-off's report" \
      $start $end $here $reported]
    incr compared
  }
  close $cross
  puts "flat ports: $compared port paths of the sign-off's report timed again"
}

# Report each group's worst slack as sign-off would time it on these reference pins, then
# without the credit for common clock path pessimism, which a timing view cannot carry
if {$out_file ne ""} {
  source $::env(PORT_GROUPS)
  set signoff_rows [port_group_slacks $side]
  set signoff_slacks [port_slacks $side]
  set ::sta_crpr_enabled 0
  set plain_rows [port_group_slacks $side]
  set plain_slacks [port_slacks $side]
  set ::sta_crpr_enabled 1

  # Find the largest credit at any port of each group
  set credits {}
  foreach {group direction patterns} $port_groups {
    set credit 0.0
    set credit_port -
    foreach port [get_ports -quiet $patterns] {
      set name [get_full_name $port]
      if {![dict exists $signoff_slacks $name] || ![dict exists $plain_slacks $name]} continue
      set difference [expr {[dict get $signoff_slacks $name] - [dict get $plain_slacks $name]}]
      if {$difference > $credit} {
        set credit $difference
        set credit_port $name
      }
    }
    dict set credits $group [list [format %.2f $credit] $credit_port]
  }

  # Write the groups
  set out [open $out_file w]
  puts $out "group\tport\tslack_ps\tplain_port\tplain_slack_ps\tcredit_ps\tcredit_port\ttimed\tports"
  foreach signoff $signoff_rows plain $plain_rows {
    lassign $signoff group port slack timed ports
    lassign $plain - plain_port plain_slack
    lassign [dict get $credits $group] credit credit_port
    puts $out [join [list $group $port $slack $plain_port $plain_slack $credit $credit_port $timed $ports] "\t"]
    puts [format "flat ports: %-13s %8s ps at %-16s (%8s ps without the pessimism credit, largest credit %s ps at %s), %d of %d ports timed" \
      $group $slack $port $plain_slack $credit $credit_port $timed $ports]
  }
  close $out
  puts "flat ports: $corner groups written to $out_file"

  # Write every port of each group, with and without the credit
  set out [open $::env(FLAT_PORT_SLACKS) w]
  puts $out "group\tport\tslack_ps\tplain_slack_ps"
  foreach {group direction patterns} $port_groups {
    foreach port [get_ports -quiet $patterns] {
      set name [get_full_name $port]
      set row [list $group $name]
      foreach slacks [list $signoff_slacks $plain_slacks] {
        if {[dict exists $slacks $name]} {
          lappend row [format %.2f [dict get $slacks $name]]
        } else {
          lappend row -
        }
      }
      puts $out [join $row "\t"]
    }
  }
  close $out
  puts "flat ports: $corner ports written to $::env(FLAT_PORT_SLACKS)"
}
