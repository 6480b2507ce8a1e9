# Keep-TTL path timing at one corner

set_thread_count $::env(THREADS)
set corner $::env(CORNER)

# Read the kit at this corner alone, as sign-off times it
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
switch $corner {
  slow {set libs $::env(SLOW_LIB); set side max}
  fast {set libs $::env(FAST_LIB); set side min}
  default {error "eco3 paths: no corner $corner"}
}
foreach lib [concat $libs $::env(MACRO_LIB)] {
  read_liberty $lib
}

# Time the layout on the sign-off run's own extraction
read_db $::env(PATHS_DB)
source $::env(STAGE_HOOKS)/eco2_paths.tcl
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
source flow/constraints.tcl
read_constraints $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set release $::env(PATHS_RELEASE)
set sdc [file tail $::env(PATHS_SDC)]
set source $::env(PATHS_SOURCE)
set out [open $::env(PATHS_OUT) w]
puts $out "release\tsdc\tcorner\tkind\tobject\tvalue\tsource"

proc put_figure {kind object value} {
  global out release sdc corner source
  puts $out "$release\t$sdc\t$corner\t$kind\t$object\t$value\t$source"
  puts "eco3 paths: $release $sdc $corner $kind $object $value"
}

# Strip the escapes and the synthesis suffix from a register's name
proc plain_name {name} {
  return [regsub {\$.*} [string map {\\ {}} $name] {}]
}

# Find the registers by their names in the RTL
set registers {u_editor.cap_ttl_edit u_editor.cap_ttl_place[0] u_editor.cap_ttl_place[1] u_editor.cap_ttl_place[2]
  u_editor.cap_profile[53]}
foreach register $registers {
  set found($register) {}
}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[info exists found($name)]} {
    lappend found($name) [$inst getName]
  }
}
foreach register $registers {
  if {[llength $found($register)] != 1} {
    error "eco3 paths: [llength $found($register)] registers are named $register"
  }
  set data_pin($register) [get_pins "[lindex $found($register) 0]/D"]
}

# Sort the loads of the profile bit's net
set macro [$block findInst u_editor.u_prof.u_macro]
if {$macro eq "NULL" || [$macro findITerm {rd_out[53]}] eq "NULL"} {
  error "eco3 paths: no pin u_editor.u_prof.u_macro/rd_out\[53\]"
}
set net [[$macro findITerm {rd_out[53]}] getNet]
if {$net eq "NULL"} {
  error "eco3 paths: u_editor.u_prof.u_macro/rd_out\[53\] has no net"
}
set macro_pin [get_pins {u_editor.u_prof.u_macro/rd_out[53]}]
set gates {}
set profile_load 0
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[$iterm isOutputSignal]} {
    if {$inst ne $macro} {
      error "eco3 paths: [$inst getName]/$pin also drives [$net getName]"
    }
  } elseif {[plain_name [$inst getName]] eq {u_editor.cap_profile[53]} && $pin eq "D"} {
    set profile_load 1
  } elseif {[string match NOR2* [[$inst getMaster] getName]] && $pin eq "B"} {
    lappend gates [$inst getName]
  } else {
    error "eco3 paths: unexpected load [$inst getName]/$pin on [$net getName]"
  }
}
if {!$profile_load} {
  error "eco3 paths: [$net getName] does not reach u_editor.cap_profile\[53\]/D"
}
put_figure period_ps clk [format %.1f [get_property [get_clocks clk] period]]
put_figure net [$net getName] 1
foreach gate $gates {
  put_figure gate $gate 1
}

# Time the path from the macro pin through each NOR2 to each capture register that it reaches
set reached {}
foreach gate $gates {
  set gate_pin [get_pins $gate/B]
  set captures 0
  foreach register [lrange $registers 0 3] {
    set ends [find_timing_paths -path_delay $side -from $macro_pin -through $gate_pin -to $data_pin($register)]
    if {![llength $ends]} {
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    put_figure path_slack_ps $gate/B>$register [format %.1f $slack]
    report_checks -path_delay $side -from $macro_pin -through $gate_pin -to $data_pin($register) \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
    lappend reached $register
    incr captures
  }
  if {!$captures} {
    error "eco3 paths: no timed path from rd_out\[53\] through $gate/B to a capture register"
  }
}
foreach register [lrange $registers 0 3] {
  if {[llength $gates] && [lsearch -exact $reached $register] < 0} {
    error "eco3 paths: no NOR2 on rd_out\[53\] reaches $register"
  }
}

# Take each register's worst path
foreach register $registers {
  set slack [get_property $data_pin($register) [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  put_figure worst_slack_ps $register [format %.1f $slack]
  report_checks -path_delay $side -through $data_pin($register) -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}

# Read the slew at the driver and at each load of the net
set slew_property [expr {$side eq "max" ? "slew_max" : "slew_min"}]
set pins [list u_editor.u_prof.u_macro/rd_out\[53\] $macro_pin]
foreach gate $gates {
  lappend pins $gate/B [get_pins $gate/B]
}
lappend pins u_editor.cap_profile\[53\]/D $data_pin(u_editor.cap_profile\[53\])
foreach {name pin} $pins {
  put_figure slew_ps $name [format %.1f [get_property $pin $slew_property]]
}
close $out
puts "eco3 paths: $release $sdc $corner done, [llength $gates] NOR2 loads on [$net getName]"
