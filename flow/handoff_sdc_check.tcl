# Hand-off constraints read back

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set table $::env(CHECK_TABLE)
set reference $::env(CHECK_REFERENCE)
set standalone $::env(CHECK_STANDALONE)
set tolerance 1.0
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

# Read the constraints and keep every message. The project's own SDC asks the sign-off helper for
# the reference pins, which it gives only once the tree is built.
progress "reading $sdc"
set ::clock_tree_built 1
sta::redirect_string_begin
set stopped [catch {read_sdc $sdc} error]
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

# Check for ports without delays, unclocked registers, loops and unconstrained ends
progress "checking the constraints for gaps"
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
  -unconstrained_endpoints -loops -generated_clocks
set gaps [sta::redirect_string_end]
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
  set where "none"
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
      if {$difference > $tolerance} {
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
