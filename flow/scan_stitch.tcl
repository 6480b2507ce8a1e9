# Scan chain stitching by location

set block [ord::get_db_block]
set chains_core 15
set chain_fabric 15

# Group the scan flops by clock; each chain stays within one domain
proc scan_flops {clock} {
  set names {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]]} {
      lappend names [get_full_name $cell]
    }
  }
  return [lsort -unique $names]
}
set core_flops [scan_flops clk]
set fabric_flops [scan_flops hclk]
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
if {[llength $core_flops] + [llength $fabric_flops] != $scan_count} {
  error "scan: $scan_count scan flops, [llength $core_flops] on clk and [llength $fabric_flops] on hclk"
}

# Keep each synchronizer's stages together, first stage first, so that no chain ends on a first stage
proc scan_units {names} {
  set known [dict create {*}[concat {*}[lmap name $names { list $name 1 }]]]
  set followers {}
  foreach name $names {
    if {[regexp {^(.*\.)meta(.*)$} $name -> prefix suffix] && [dict exists $known "${prefix}q$suffix"]} {
      dict set followers $name "${prefix}q$suffix"
      dict set known "${prefix}q$suffix" 0
    }
  }
  set units {}
  foreach name $names {
    if {[dict get $known $name] == 0} {
      continue
    }
    if {[dict exists $followers $name]} {
      lappend units [list $name [dict get $followers $name]]
    } else {
      lappend units [list $name]
    }
  }
  return $units
}

# Order units into bands from west to east, and within a band south to north, then back
proc scan_order {block units bands} {
  set located {}
  foreach unit $units {
    set inst [$block findInst [lindex $unit 0]]
    lassign [$inst getLocation] x y
    lappend located [list $x $y $unit]
  }
  set located [lsort -integer -index 0 $located]
  set per_band [expr {([llength $located] + $bands - 1) / $bands}]
  set result {}
  for {set band 0} {$band < $bands} {incr band} {
    set members [lrange $located [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
    set members [lsort -integer -index 1 $members]
    if {$band % 2} {
      set members [lreverse $members]
    }
    lappend result [concat {*}[lmap member $members { lindex $member 2 }]]
  }
  return $result
}

# Join one chain from its scan input port through the flops to its scan output port
proc scan_join {block index names} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach name $names {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $net
      return
    }
  }
  error "scan: scan_out\[$index\] has no port buffer to drive"
}

set core_chains [scan_order $block [scan_units $core_flops] $chains_core]
for {set index 0} {$index < $chains_core} {incr index} {
  scan_join $block $index [lindex $core_chains $index]
}
set fabric_chain [concat {*}[scan_order $block [scan_units $fabric_flops] 1]]
scan_join $block $chain_fabric $fabric_chain

set lengths [lmap chain $core_chains { llength $chain }]
puts "scan: chains 0 to 14 on clk hold [tcl::mathop::+ {*}$lengths] flops ([tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]), chain 15 on hclk [llength $fabric_chain]"

# Remove the tie cells that drove the scan outputs before and now drive nothing
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
  }
}
