# Top-level timing of the timing view

set corner $::env(CORNER)
set design $::env(DESIGN)
set check $::env(TOP_CHECK)
file mkdir $check

# Read the kit's cells for the port drivers, then the block's view
suppress_msg 1212
switch $corner {
  slow {set libs $::env(SLOW_LIB); set side max}
  fast {set libs $::env(FAST_LIB); set side min}
  default {error "top check: no corner $corner"}
}
foreach lib $libs {
  read_liberty $lib
}
puts "top check: reading $::env(TOP_VIEW)"
read_liberty $::env(TOP_VIEW)

# Take the block's ports from its netlist
set in [open $::env(TOP_PORTS)]
set declarations {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[llength $declarations]} {
    break
  }
}
close $in
if {![llength $declarations]} {
  error "top check: no port declarations in $::env(TOP_PORTS)"
}

# Write a top with one instance of the block, each port wired to a top port of the same name
set names [lmap declaration $declarations {lindex $declaration 2}]
set out [open $check/top.v w]
puts $out "module ${design}_top ([join $names {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $out "  $direction [string trim "$range $name"];"
}
puts $out "  $design u_$design ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $check/top.v
link_design ${design}_top

# Check that every pin of the view is wired to a top port. The instance has a pin for each bit
# of the view, so a port that one of the two lacks shows in the counts.
set block_pins [get_pins u_$design/*]
set top_ports [get_ports *]
if {[llength $block_pins] != [llength $top_ports]} {
  error "top check: the view gives u_$design [llength $block_pins] pins, and the netlist has [llength $top_ports] ports"
}
foreach pin $block_pins {
  if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
    error "top check: [get_full_name $pin] is not wired"
  }
}
puts "top check: [llength $top_ports] ports wired to u_$design"

# Read the block's clock latency at this corner
set in [open $::env(TOP_LATENCY)]
gets $in header
while {[gets $in line] >= 0} {
  if {[llength [split $line "\t"]] != 4} {
    error "top check: unread line in $::env(TOP_LATENCY): $line"
  }
  lassign [split $line "\t"] clock pin early late
  set ::block_latency($clock,early) $early
  set ::block_latency($clock,late) $late
  puts "top check: $clock latency $early ps early, $late ps late, at $pin"
}
close $in

# Time the top under the budgets at the block's pins, at the period of the grade under check
set ::top_clk_period $::env(TOP_CLK_PERIOD)
if {[llength $::top_clk_period] != 1 || ![string is double -strict $::top_clk_period] || $::top_clk_period <= 0} {
  error "top check: no clk period in '$::top_clk_period'"
}
puts "top check: clk at $::top_clk_period ps"
read_sdc $::env(TOP_SDC)

# Report each group's worst slack
source $::env(PORT_GROUPS)
set out [open $::env(TOP_OUT) w]
puts $out "group\tport\tslack_ps\ttimed\tports"
foreach row [port_group_slacks $side] {
  lassign $row group port slack timed ports
  puts $out [join $row "\t"]
  puts [format "top check: %-13s %8s ps at %-16s %d of %d ports timed" $group $slack $port $timed $ports]
}
close $out
puts "top check: $corner groups written to $::env(TOP_OUT)"

# Report every port of each group
set slacks [port_slacks $side]
set out [open $::env(TOP_PORT_SLACKS) w]
puts $out "group\tport\tslack_ps"
foreach {group direction patterns} $port_groups {
  foreach port [get_ports -quiet $patterns] {
    set name [get_full_name $port]
    set value -
    if {[dict exists $slacks $name]} {
      set value [format %.2f [dict get $slacks $name]]
    }
    puts $out [join [list $group $name $value] "\t"]
  }
}
close $out
puts "top check: $corner ports written to $::env(TOP_PORT_SLACKS)"
