# Capture-register timing of ECO 2 at one corner, on the sign-off's extraction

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
  default {error "eco2 paths: no corner $corner"}
}
foreach lib [concat $libs $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
source $::env(STAGE_HOOKS)/eco2_paths.tcl
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
source flow/constraints.tcl
read_constraints $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out [open $::env(PATHS_OUT) w]
puts $out "layout\tsdc\tcorner\tkind\tobject\tvalue"
set layout $::env(PATHS_LAYOUT)
set sdc [file tail $::env(PATHS_SDC)]

# Slack at the D pin of each capture register and of the profile bit's register
foreach register {u_editor.cap_ttl_edit u_editor.cap_ttl_place[0] u_editor.cap_ttl_place[1] u_editor.cap_ttl_place[2]
  u_editor.cap_profile[53]} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regsub {\$.*} [string map {\\ {}} [$inst getName]] {}] eq $register} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "eco2 paths: [llength $found] registers are named $register"
  }
  set pin [get_pins "[lindex $found 0]/D"]
  set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  set name $register
  puts [format "eco2 paths: %s %s %s %s slack %.1f ps" $layout $sdc $corner $name [expr {$slack}]]
  puts $out "$layout\t$sdc\t$corner\t${side}_slack_ps\t$name\t[format %.1f $slack]"
  report_checks -path_delay $side -through $pin -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# Slew and load of the profile bit's net and of the spare gates' outputs, where they exist
set macro_pin [get_pins {u_editor.u_prof.u_macro/rd_out[53]}]
set pins [list $macro_pin]
foreach inst [$block getInsts] {
  if {[regexp {^spare_c[0-9]+_nor[01]$} [$inst getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
    lappend pins [get_pins [$inst getName]/Y]
  }
}
foreach pin $pins {
  set net [get_nets -of_objects $pin]
  set name [get_full_name $pin]
  set slew [get_property $pin [expr {$side eq "max" ? "slew_max" : "slew_min"}]]
  sta::with_output_to_variable report {report_net -digits 3 [get_full_name $net]}
  if {![regexp {Pin capacitance: *([0-9.]+)} $report -> load] || ![regexp {Wire capacitance: *([0-9.]+)} $report -> wire]} {
    error "eco2 paths: no capacitance in the report of [get_full_name $net]"
  }
  puts [format "eco2 paths: %s %s %s %s slew %.1f ps, pin load %.2f fF, wire %.2f fF" $layout $sdc $corner $name $slew $load $wire]
  puts $out "$layout\t$sdc\t$corner\tslew_ps\t$name\t[format %.1f $slew]"
  puts $out "$layout\t$sdc\t$corner\tpin_load_ff\t$name\t[format %.2f $load]"
  puts $out "$layout\t$sdc\t$corner\twire_ff\t$name\t[format %.2f $wire]"
}
close $out
