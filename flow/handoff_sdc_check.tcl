# Hand-off constraints read back

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set table $::env(CHECK_TABLE)
set reference $::env(CHECK_REFERENCE)
set standalone $::env(CHECK_STANDALONE)
set copy $::env(CHECK_PINS)
set tolerance {setup 1.0 hold 0.5}
set pin_tolerance 0.5
set label "$mode $corner [file tail $sdc]"
set misses 0
set t0 [clock milliseconds]

proc progress {text} {
  puts [format "handoff-sdc-check: %s: %s (%.0f s)" $::label $text [expr {([clock milliseconds] - $::t0) / 1000.0}]]
}

proc miss {text} {
  puts "MISS $::label: $text"
  incr ::misses
}

# Refuse a hand-off copy that still leans on an outside file
set in [open $sdc]
set text [read $in]
close $in
if {$standalone} {
  set number 0
  foreach line [split $text \n] {
    incr number
    if {[regexp {^\s*(source|include)\s|at_mean_arrival|mean_clock_arrival|clock_tree_built|::env} $line]} {
      miss "line $number reaches outside the file: [string trim $line]"
    }
  }
}

# Read the cells of this corner alone, the final netlist and the sign-off extraction
switch $corner {
  slow {set libs $::env(SLOW_LIB)}
  fast {set libs $::env(FAST_LIB)}
  default {error "handoff-sdc-check: no corner $corner"}
}
foreach lib [concat $libs $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN)
progress "reading $::env(CHECK_SPEF)"
read_spef $::env(CHECK_SPEF)

# Put the hand-off copy's reference pins in place of the helper's calls in the project's SDC.
# Registers at the mean arrival differ in their early and late arrivals by a few ps, and the
# helper's pick among them changes with the corners and tool of the session, so the copy is held
# to the project's SDC on its own pins, and its pins are judged by their arrival further down.
set read_file $sdc
set calls {}
if {$copy ne ""} {
  set pins {}
  set in [open $copy]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*set\s+\w+\s+\[list -clock (\w+) -reference_pin \[get_pins \{([^{}]+)\}\]\]\s*$} $line -> clock pin]} {
      dict set pins $clock $pin
    }
  }
  close $in
  set resolved {}
  set number 0
  foreach line [split [string trimright $text \n] \n] {
    incr number
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
      if {[dict exists $pins $clock]} {
        set line "set $variable \[list -clock $clock -reference_pin \[get_pins {[dict get $pins $clock]}\]\]"
        lappend calls $clock
      } else {
        miss "[file tail $copy] names no reference pin for $clock, so line $number keeps the helper's pick"
      }
    } elseif {[regexp {at_mean_arrival} $line]} {
      miss "line $number calls the helper in a form that can't be replaced: [string trim $line]"
    }
    lappend resolved $line
  }
  set read_file [file rootname $table].sdc
  set out [open $read_file w]
  puts $out [join $resolved \n]
  close $out
  puts "handoff-sdc-check: $label: [llength $calls] helper calls replaced by the reference pins of $copy in $read_file"
}

# Read the constraints and keep every message. The project's own SDC asks the sign-off helper for
# the reference pins, which it gives only once the tree is built.
progress "reading $read_file"
set ::clock_tree_built 1
sta::redirect_string_begin
set stopped [catch {read_sdc $read_file} error]
set messages [sta::redirect_string_end]
if {$stopped} {
  miss "read_sdc stopped: $error"
}
foreach line [split $messages \n] {
  if {[string trim $line] eq ""} continue
  puts $line
  if {[regexp -nocase {warning|error} $line]} {
    miss "read_sdc: [string trim $line]"
  }
}

# Propagate the clocks, as the helper's calls would have done while the SDC was read
if {[llength $calls]} {
  set_propagated_clock [all_clocks]
}

# Check for ports without delays, unclocked registers, loops and unconstrained ends
progress "checking the constraints for gaps"
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
  -unconstrained_endpoints -loops -generated_clocks
set gaps [sta::redirect_string_end]

# Take out the spare flops' clock pins, which a tie cell holds low on purpose, and the count line
# when it counts only those
proc tied_low {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return 0
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  return [expr {[llength $drivers] == 1 && [string match TIELO* [get_property [get_cells -of_objects $drivers] ref_name]]}]
}
set kept {}
set tied 0
foreach line [split $gaps \n] {
  if {[string match spare_c*_flop/CLK [string trim $line]] && [tied_low [string trim $line]]} {
    incr tied
  } else {
    lappend kept $line
  }
}
if {$tied} {
  puts "handoff-sdc-check: $label: $tied spare flop clock pins tied low, not counted as unclocked"
  set kept [lsearch -all -inline -not -exact $kept "Warning: There are $tied unclocked register/latch pins."]
}
set gaps [join $kept \n]
set shown 0
foreach line [split $gaps \n] {
  if {[string trim $line] eq ""} continue
  if {[incr shown] <= 20} {
    miss "check_setup: [string trim $line]"
  } else {
    incr ::misses
  }
}
if {$shown > 20} {
  puts "MISS $label: check_setup: [expr {$shown - 20}] more lines"
}

# Write the worst setup and hold slack of every port
progress "timing every port"
proc slack {port side} {
  set value [get_property $port slack_$side]
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.4f $value]
}
set slacks {}
foreach port [concat [all_inputs] [all_outputs]] {
  dict set slacks [get_full_name $port] [list [slack $port max] [slack $port min]]
}
set out [open $table w]
foreach name [lsort -dictionary [dict keys $slacks]] {
  puts $out [join [concat [list $name] [dict get $slacks $name]] \t]
}
close $out
progress "[dict size $slacks] ports written to $table"

# Judge each reference pin of the copy by its clock arrival, midway between early and late,
# against the helper's mean in this session, and name the helper's own pick beside it. The
# arrivals are read only now, because this timer crashes on a pin's arrival before its first
# timing update.
proc clock_arrival {pin clock} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "handoff-sdc-check: no arrival of $clock at [get_full_name $pin]"
  }
  set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  expr {($early + $late) / 2 - $rise}
}
foreach clock $calls {
  set pin [get_pins [dict get $pins $clock]]
  set mean [mean_clock_arrival $clock]
  set offset [expr {[clock_arrival $pin $clock] - $mean}]
  set pick [lindex [at_mean_arrival $clock] end]
  puts [format "handoff-sdc-check: %s: %s reference pin %s of the copy, %+.3f ps from the mean arrival of %.3f ps; the helper picks %s, %+.3f ps" \
    $label $clock [get_full_name $pin] $offset $mean [get_full_name $pick] [expr {[clock_arrival $pick $clock] - $mean}]]
  if {abs($offset) > $pin_tolerance} {
    miss [format "%s reference pin %s lies %+.3f ps from the mean arrival of %.3f ps, over %.1f ps" \
      $clock [get_full_name $pin] $offset $mean $pin_tolerance]
  }
}

# Compare each port with the project's own SDC in the same kind of session
if {$reference ne ""} {
  set expected {}
  set in [open $reference]
  foreach line [split [string trim [read $in]] \n] {
    if {[llength [split $line \t]] != 3} {
      error "handoff-sdc-check: $reference has a line that is not a port and two slacks: $line"
    }
    lassign [split $line \t] name setup hold
    dict set expected $name [list $setup $hold]
  }
  close $in
  set compared 0
  set timed 0
  set largest 0.0
  set where "every slack alike"
  foreach name [lsort -dictionary [dict keys [dict merge $expected $slacks]]] {
    if {![dict exists $slacks $name]} {
      miss "$name is in the reference but not in this session"
      continue
    }
    if {![dict exists $expected $name]} {
      miss "$name is in this session but not in the reference"
      continue
    }
    incr compared
    foreach side {setup hold} want [dict get $expected $name] have [dict get $slacks $name] {
      if {$want eq "none" || $have eq "none"} {
        if {$want ne $have} {
          miss "$name $side slack $have ps against $want ps under the project's SDC"
        }
        continue
      }
      incr timed
      set difference [expr {abs($have - $want)}]
      if {$difference > $largest} {
        set largest $difference
        set where "$side at $name"
      }
      if {$difference > [dict get $tolerance $side]} {
        miss [format "%s %s slack %.3f ps against %.3f ps under the project's SDC, %.3f ps apart" \
          $name $side $have $want $difference]
      }
    }
  }
  if {$timed == 0} {
    miss "no port has a timed path on both sides"
  }
  puts [format "handoff-sdc-check: %s: %d ports compared (%d slacks), largest difference %.3f ps (%s), %d misses" \
    $label $compared $timed $largest $where $misses]
} else {
  puts "handoff-sdc-check: $label: [dict size $slacks] ports timed, none compared, $misses misses"
}

if {$misses} {
  puts "handoff-sdc-check: $label: FAIL, $misses misses"
  exit 1
}
progress "passed"
