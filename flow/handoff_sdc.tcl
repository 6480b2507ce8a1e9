# Hand-off constraints of one grade or mode

set_thread_count $::env(THREADS)
set sdc $::env(HANDOFF_SDC_PROJECT)
set copy_name $::env(HANDOFF_SDC_FILE)
set out $::env(HANDOFF_SDC_OUT)
set work $::env(HANDOFF_SDC_WORK)
if {![file readable $sdc]} {
  error "handoff sdc: can't read $sdc"
}
puts "handoff sdc: $copy_name from $sdc"

# Read the kit at every sign-off corner, so that the reference pins suit all of them
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  switch $corner {
    slow {set libs $::env(SLOW_LIB)}
    typical {set libs $::env(TYPICAL_LIB)}
    fast {set libs $::env(FAST_LIB)}
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }

  # Copy each macro view under a library name for this corner, because the macros have a typical
  # view only and a library can be read once
  foreach lib $::env(MACRO_LIB) {
    set name [file rootname [file tail $lib]]
    set in [open $lib]
    set text [read $in]
    close $in
    set copy $work/views/${name}_$corner.lib
    set copy_out [open $copy w]
    puts -nonewline $copy_out [regsub "library\\($name\\)" $text "library(${name}_$corner)"]
    close $copy_out
    read_liberty -corner $corner $copy
  }
}
read_db $::env(HANDOFF_SDC_DB)

# Time the routed tree on the sign-off parasitics of this layout, or else on an extraction of its
# wires. The wires must be in place before the SDC asks for the clock arrivals.
set spef $::env(HANDOFF_SDC_SPEF)
if {$spef ne ""} {
  read_spef $spef
  set parasitics "the sign-off extraction"
} else {
  source $::env(RC_TCL)
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set parasitics "the router's extraction"
}
puts "handoff sdc: timing on $parasitics"

# Read the project's SDC as sign-off does, once the tree is built
set ::clock_tree_built 1
read_sdc $sdc

# Find the helper and each call to it
set in [open $sdc]
set lines [split [string trimright [read $in] \n] \n]
close $in
set helper {}
set calls {}
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
    if {[file tail $sourced] ne "sdc.tcl"} {
      error "handoff sdc: $sdc:$number sources $sourced, which the hand-off copy can't carry"
    }
    lappend helper $number
  } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    dict set calls $number [list $variable $clock]
  } elseif {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built} $line]} {
    error "handoff sdc: $sdc:$number uses the helper in a form that this script can't replace: $line"
  }
}
if {[llength $helper] != 1 || [dict size $calls] == 0} {
  error "handoff sdc: $sdc should source the helper once and call at_mean_arrival, but has [llength $helper] source lines and [dict size $calls] calls"
}

# Read the arrival at a register clock pin, midway between early and late, at one corner
proc clock_arrival {pin clock corner} {
  set head "([get_name $clock] ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "handoff sdc: no arrival of [get_name $clock] at [get_full_name $pin] at $corner"
  }
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  expr {($early + $late) / 2 - $rise}
}

# Turn each result into literal words, and see that the pin's name finds that pin alone
set literal {}
dict for {number call} $calls {
  lassign $call variable clock
  set words [set ::$variable]
  if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
    error "handoff sdc: at_mean_arrival $clock gave '$words', without a reference pin"
  }
  set pin [lindex $words 3]
  set name [get_full_name $pin]
  if {[regexp {[{}\\\s]} $name]} {
    error "handoff sdc: the reference pin $name can't be written in braces"
  }
  set found [get_pins $name]
  if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $name} {
    error "handoff sdc: the reference pin $name does not find itself"
  }
  dict set literal $number "set $variable \[list -clock [lindex $words 1] -reference_pin \[get_pins {$name}\]\]"

  # Report how far the pin lies from the mean at each corner
  set offsets {}
  foreach corner $corners {
    set arrival [clock_arrival $pin [get_clocks $clock] $corner]
    set mean [mean_clock_arrival $clock $corner]
    lappend offsets [format "%s %.2f ps (mean %.2f ps)" $corner [expr {$arrival - $mean}] $mean]
  }
  puts "handoff sdc: [file tail $sdc] $clock reference pin $name, off the mean by [join $offsets {, }]"
}

# Write the hand-off copy: the helper's line becomes the propagated clocks, and each call its result
set corner_names [lmap corner $corners {string map {slow SS typical TT fast FF} $corner}]
set corner_names "[join [lrange $corner_names 0 end-1] {, }] and [lindex $corner_names end]"
set written [list "# Written by flow/handoff_sdc.tcl from $sdc for $::env(HANDOFF_SDC_LAYOUT)"]
set number 0
foreach line $lines {
  incr number
  if {$number in $helper} {
    lappend written \
      "# Each reference pin is the register clock pin nearest that mean at $corner_names on this" \
      "# layout, timed on $parasitics. The clocks are timed through the routed tree." \
      "set_propagated_clock \[all_clocks\]"
  } elseif {[dict exists $literal $number]} {
    lappend written [dict get $literal $number]
  } else {
    lappend written $line
  }
}
set file $out/$copy_name
set sdc_out [open $file.new w]
puts $sdc_out [join $written \n]
close $sdc_out
file rename -force $file.new $file
puts "handoff sdc: wrote $file"

# Write the timing view's SDC from this copy without its driving cells, because
# write_timing_model would count the clock port's driver into every arc
if {$::env(HANDOFF_SDC_VIEW) ne ""} {
  set removed [lsearch -all -regexp $written {^\s*set_driving_cell\s}]
  if {![llength $removed]} {
    error "handoff sdc: $sdc has no set_driving_cell to take out"
  }
  set view [lsearch -all -inline -not -regexp [lrange $written 1 end] {^\s*set_driving_cell\s}]
  set file $out/$::env(HANDOFF_SDC_VIEW)
  set view_out [open $file.new w]
  puts $view_out [join [linsert $view 0 "# Written by flow/handoff_sdc.tcl from $sdc without its driving cells for $::env(HANDOFF_SDC_LAYOUT)"] \n]
  close $view_out
  file rename -force $file.new $file
  puts "handoff sdc: wrote $file without [llength $removed] set_driving_cell lines"
}
