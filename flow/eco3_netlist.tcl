# ECO 3 netlist change on the routed release 2.1 database

set_thread_count $::env(THREADS)
set design $::env(DESIGN)
set out $::env(ECO3_OUT)
read_db $::env(ECO3_START)
source $::env(STAGE_HOOKS)/eco3.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  error "eco3: FAIL $message"
}

proc find_one {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] instances match $pattern, not one"
  }
  return [lindex $found 0]
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getBTerms]] != 0} {
    fail "net [$net getName] has [llength $drivers] cell drivers and [llength [$net getBTerms]] ports"
  }
  return [lindex $drivers 0]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc d_net {flop} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    fail "[$flop getName] has no D net"
  }
  return $net
}

# Find the capture registers and the profile macro's bit 53
set edit_flop [find_one {u_editor.cap_ttl_edit$*}]
foreach bit {0 1 2} {
  set place_flop($bit) [find_one "u_editor.cap_ttl_place\\\\\\\[$bit\\\\\\\]*"]
}
set macro [find_one u_editor.u_prof.u_macro]
set keep_pin [$macro findITerm {rd_out[53]}]
if {$keep_pin eq "NULL" || [$keep_pin getNet] eq "NULL"} {
  fail "the profile macro has no net on rd_out\[53\]"
}
set keep_net [$keep_pin getNet]
puts "eco3: keep-TTL bit [pin_name $keep_pin] on [$keep_net getName], [llength [loads_of $keep_net]] loads"

# The TTL-edit term drives cap_ttl_edit through an inverter after an AO221, and the same inverter
# feeds the D gates of cap_ttl_place[0] and [1]
set edit_inverter [driver_of [d_net $edit_flop]]
if {![string match INV* [master_of $edit_inverter]]} {
  fail "cap_ttl_edit is driven by [master_of $edit_inverter], not an inverter"
}
set edit_term [[[$edit_inverter getInst] findITerm A] getNet]
set edit_gate [driver_of $edit_term]
if {![string match AO221* [master_of $edit_gate]] || [llength [loads_of $edit_term]] != 1} {
  fail "the inverter on cap_ttl_edit takes [master_of $edit_gate] with [llength [loads_of $edit_term]] loads, not an AO221 alone"
}
set expected [list [pin_name [$edit_flop findITerm D]]]
foreach bit {0 1} {
  set gate [[driver_of [d_net $place_flop($bit)]] getInst]
  set taps {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq [$edit_inverter getNet]} {
      lappend taps [pin_name $iterm]
    }
  }
  if {[llength $taps] != 1} {
    fail "the D gate of cap_ttl_place\[$bit\] takes the TTL-edit term [llength $taps] times"
  }
  lappend expected {*}$taps
}
set edit_loads [lmap iterm [loads_of [$edit_inverter getNet]] {pin_name $iterm}]
if {[lsort $edit_loads] ne [lsort $expected]} {
  fail "the TTL-edit inverter drives {$edit_loads}, not {$expected}"
}

# cap_ttl_place[2] takes a second inverter, after an OR4 that builds the term again
set place_inverter [driver_of [d_net $place_flop(2)]]
if {![string match INV* [master_of $place_inverter]]} {
  fail "cap_ttl_place\[2\] is driven by [master_of $place_inverter], not an inverter"
}
set place_term [[[$place_inverter getInst] findITerm A] getNet]
set place_gate [driver_of $place_term]
if {![string match OR4* [master_of $place_gate]] || [llength [loads_of $place_term]] != 1} {
  fail "the inverter on cap_ttl_place\[2\] takes [master_of $place_gate] with [llength [loads_of $place_term]] loads, not an OR4 alone"
}
if {[llength [loads_of [$place_inverter getNet]]] != 1} {
  fail "the inverter on cap_ttl_place\[2\] has [llength [loads_of [$place_inverter getNet]]] loads, not one"
}
foreach inverter [list $edit_inverter $place_inverter] gate [list $edit_gate $place_gate] {
  puts "eco3: [master_of $gate] [[$gate getInst] getName] -> [master_of $inverter] [[$inverter getInst] getName]\
    -> [join [lmap iterm [loads_of [$inverter getNet]] {pin_name $iterm}] {, }]"
}

# Pick a free spare NOR2 for each inverter, the nearest to its loads, from two clusters, so that
# every cluster keeps one NOR2 of its own
proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc tied {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_c*_lo0 [[$iterm getNet] getName]])} {
      return 0
    }
  }
  return 1
}

set taken_clusters {}
set spares {}
foreach inverter [list $edit_inverter $place_inverter] {
  lassign [centre [loads_of [$inverter getNet]]] target_x target_y
  set best {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_c([0-9]+)_nor[01]$} [$inst getName] -> cluster] || $cluster in $taken_clusters} {
      continue
    }
    if {![string match NOR2* [[$inst getMaster] getName]] || ![tied $inst]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $target_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $target_y)}]
    if {$best eq "" || $distance < [lindex $best 0] || ($distance == [lindex $best 0] && [$inst getName] < [[lindex $best 1] getName])} {
      set best [list $distance $inst $cluster]
    }
  }
  if {$best eq ""} {
    fail "no free spare NOR2 for [[$inverter getInst] getName]"
  }
  lassign $best distance spare cluster
  lappend taken_clusters $cluster
  lappend spares $spare
  puts "eco3: spare [$spare getName] for [[$inverter getInst] getName], [format %.1f [expr {$distance / $dbu}]] um from its loads"
}

# Move each inverter's loads to its spare NOR2 of the inverter's input and rd_out[53]. The
# inverters stay in place without load.
set changed [list $keep_net $edit_term $place_term [$edit_inverter getNet] [$place_inverter getNet]]
set used {}
foreach inverter [list $edit_inverter $place_inverter] term [list $edit_term $place_term] spare $spares \
  name {eco3_ttl_edit eco3_ttl_place2} {
  set tie [[$spare findITerm A] getNet]
  set output [odb::dbNet_create $block $name]
  $spare setDoNotTouch 0
  $tie setDoNotTouch 0
  foreach iterm [loads_of [$inverter getNet]] {
    $iterm disconnect
    $iterm connect $output
  }
  foreach pin {A B} {
    [$spare findITerm $pin] disconnect
  }
  [$spare findITerm A] connect $term
  [$spare findITerm B] connect $keep_net
  [$spare findITerm Y] connect $output
  $spare setDoNotTouch 1
  $tie setDoNotTouch 1
  lappend changed $output $tie
  lappend used [$spare getName]
  puts "eco3: [$spare getName] A [$term getName], B [$keep_net getName], Y [$output getName],\
    loads [join [lmap iterm [loads_of $output] {pin_name $iterm}] {, }]"
}

# Take the wiring off the changed nets, except the profile bit's: its 2.1 wiring stays and gains a
# branch to the two B pins
set names {}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL" && $net ne $keep_net} {
    odb::dbWire_destroy $wire
  }
  lappend names [$net getName]
}
set names [lsort -unique $names]
if {[llength $names] != 9} {
  fail "[llength $names] nets change, not nine: $names"
}
if {[$keep_net getWire] eq "NULL"} {
  fail "[$keep_net getName] has no wiring to keep"
}
puts "eco3: changed nets: $names"
puts "eco3: branch from the wiring of [$keep_net getName]"

set list [open $out/changed_nets.txt w]
puts $list [join $names \n]
close $list
set list [open $out/branch_net.txt w]
puts $list [$keep_net getName]
close $list
set list [open $out/used_spares.txt w]
puts $list [join $used \n]
close $list

write_db $out/netlist.odb
write_def $out/netlist.def
