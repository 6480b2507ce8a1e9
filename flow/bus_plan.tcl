# Bus plan of the final layout

set_thread_count $::env(THREADS)
set input $::env(BUS_PLAN_INPUT)

# Read the kit at the slow corner alone, as sign-off times it
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIB) $::env(MACRO_LIB)] {
  read_liberty $lib
}
if {[file extension $input] eq ".def"} {
  read_def $input
} else {
  read_db $input
}

# End the run on the hand-off sessions' checks, which report slack and judge none, so that a
# layout that misses setup still gets its plan
source $::env(STAGE_HOOKS)/handoff.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Stages of the buses: a name, the role of its registers in the pipeline (empty for pins and
# macros), and its ports, registers (by instance name, D pins in) or macros (by instance and pin)
set stages {
  "header macros, read" "" {{macro u_editor.u_hdr?.u_macro rd_out*}}
  "header capture" "header capture, edge 11" {{reg u_editor.cap_hdr*}}
  "header output" "output registers, edge 12" {{reg u_editor.eg_hdr*}}
  "east header pins" "" {{port eg_hdr*}}
  "descriptor buffer, read" "" {{macro u_editor.u_desc.u_macro rdata_out*}}
  "descriptor capture" "descriptor capture, edge 11" {{reg u_editor.cap_pointer*} {reg u_editor.cap_length*}}
  "copy capture" "descriptor and copy capture, edge 11" {
    {reg u_editor.cap_pointer*} {reg u_editor.cap_length*} {reg u_editor.cap_operation*}
    {reg u_editor.cap_port*} {reg u_editor.cap_routed*} {reg u_editor.cap_ttl_edit*}
  }
  "descriptor output" "output registers, edge 12" {{reg u_editor.eg_desc*}}
  "east descriptor pins" "" {{port eg_desc*}}
  "node banks, read" "" {{macro u_walker.u_node?.u_macro rd_out*}}
  "node capture" "node capture, edge 5" {{reg u_walker.nd_node*}}
  "VLAN maps, address" "" {{macro u_prune.u_vlan?.u_macro addr_in*}}
  "west ingress pins" "" {{port ing_data*} {port ing_desc*}}
  "ingress port registers" "ingress port registers, edge 1" {{reg u_ingress.bb_data*} {reg u_ingress.bb_desc*}}
  "beat station" "station" {{reg u_editor.g_station*.u_station.out_data*} {reg u_editor.g_station*.u_station.out_desc*}}
  "beat station, data" "station" {{reg u_editor.g_station*.u_station.out_data*}}
  "beat station, descriptor" "station" {{reg u_editor.g_station*.u_station.out_desc*}}
  "beat 0 hold and header macros" "beat 0 hold register" {{reg u_editor.hold_data*} {macro u_editor.u_hdr?.u_macro wd_in*}}
  "beat 0 hold" "beat 0 hold register" {{reg u_editor.hold_data*}}
  "header macros, write" "" {{macro u_editor.u_hdr?.u_macro wd_in*}}
  "descriptor buffer, write" "" {{macro u_editor.u_desc.u_macro wdata_in*}}
  "VLAN maps, read" "" {{macro u_prune.u_vlan?.u_macro rd_out*}}
  "port-state macros, address" "" {{macro u_prune.u_pstate?.u_macro raddr_in*}}
  "port-state capture" "port-state capture, edge 8" {
    {reg u_prune.s8_slot*} {reg u_prune.s8_port*} {reg u_prune.s8_vlan*} {reg u_prune.s8_profile*}
    {reg u_prune.s8_routed*} {reg u_prune.s8_cand*} {reg u_prune.forward_q*}
  }
  "copy FIFO" "copy FIFO entries and head, edge 9" {{reg u_copy_fifo.g_entry*} {reg u_copy_fifo.head_entry*}}
}
set roles {}
set items {}
foreach {name role stage} $stages {
  dict set roles $name $role
  dict set items $name $stage
}

# Each bus is a name, its width and its segments, from one stage to the next
set buses {
  {"Header read path" "1,024"
    {"header macros, read" "header capture"} {"header capture" "header output"} {"header output" "east header pins"}}
  {"Copy descriptor" "64"
    {"descriptor buffer, read" "descriptor capture"} {"copy capture" "descriptor output"}
    {"descriptor output" "east descriptor pins"}}
  {"Node bank reads" "8 x 64"
    {"node banks, read" "node capture"} {"node capture" "VLAN maps, address"}}
  {"Ingress beat bus" "512 + 64"
    {"west ingress pins" "ingress port registers"} {"ingress port registers" "beat station"}
    {"beat station, data" "beat 0 hold and header macros"} {"beat 0 hold" "header macros, write"}
    {"beat station, descriptor" "descriptor buffer, write"}}
  {"VLAN map reads" "2 x 128"
    {"VLAN maps, read" "port-state macros, address"}}
  {"Prune to copy FIFO" "2 x 33"
    {"port-state capture" "copy FIFO"}}
}

# Index the instances and ports once
set instances {}
foreach inst [$block getInsts] {
  lappend instances [$inst getName] $inst
}
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName] $bterm
}

# A register here is a flop: a sequential cell with a D pin, which leaves out clock gates
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && [$master findMTerm D] ne "NULL"}
}

# Terminals of a stage: the outputs that a segment leaves from, or the inputs that it ends at
proc terminals {stage side} {
  set found {}
  foreach item [dict get $::items $stage] {
    lassign $item kind pattern pins
    set matched 0
    if {$kind eq "port"} {
      foreach {name bterm} $::ports {
        if {![string match $pattern $name]} continue
        set io [$bterm getIoType]
        if {($side eq "out" && $io eq "INPUT") || ($side eq "in" && $io eq "OUTPUT")} {
          lappend found $bterm
          incr matched
        }
      }
    } else {
      foreach {name inst} $::instances {
        if {![string match $pattern $name]} continue
        if {$kind eq "reg" ? ![is_register $inst] : ![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {$kind eq "reg" ? $side eq "in" && $pin ne "D" : ![string match $pins $pin]} continue
          if {$side eq "out" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
            lappend found $iterm
            incr matched
          }
        }
      }
    }
    if {$matched == 0} {
      error "bus plan: $stage has no [expr {$side eq "out" ? "outputs" : "inputs"}] at $kind $pattern"
    }
  }
  return $found
}

# A cell that a cone passes through: logic, not a register, latch, clock gate or macro
proc passes {inst} {
  set master [$inst getMaster]
  expr {![$master isSequential] && ![$master isBlock]}
}

# Nets in the cone that leaves from the given terminals, forward or backward through logic
proc cone {terms direction} {
  set seen [dict create]
  set work {}
  foreach term $terms {
    set net [$term getNet]
    if {$net ne "NULL"} {
      lappend work $net
    }
  }
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    set name [$net getName]
    if {[dict exists $seen $name]} continue
    dict set seen $name $net
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![passes $inst]} continue
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL"} continue
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend work $next
        }
      }
    }
  }
  return $seen
}

# Routed length of a net on each layer, in um
proc layer_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set lengths {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
  }
  return [dict map {layer length} $lengths {expr {double($length) / $::micron}}]
}

# Gather each segment's nets and wires
set misses 0
set plan {}
foreach bus $buses {
  set segments [lassign $bus bus_name width]
  set bus_nets [dict create]
  set bus_segments {}
  foreach segment $segments {
    lassign $segment from to
    set forward [cone [terminals $from out] forward]
    set backward [cone [terminals $to in] backward]
    set nets [dict filter $forward script {name net} {dict exists $backward $name}]
    if {[dict size $nets] == 0} {
      puts "MISS $bus_name: no net from $from to $to"
      incr misses
      continue
    }
    set length 0.0
    set longest 0.0
    dict for {name net} $nets {
      set lengths [layer_lengths $net]
      if {![dict size $lengths]} {
        puts "MISS $bus_name: net $name from $from to $to is not routed"
        incr misses
        continue
      }
      set net_length [tcl::mathop::+ {*}[dict values $lengths]]
      set length [expr {$length + $net_length}]
      set longest [expr {max($longest, $net_length)}]
      dict set bus_nets $name $lengths
    }
    puts [format "bus plan: %s, %s to %s: %d nets, %.0f um, longest %.1f um" $bus_name $from $to [dict size $nets] $length $longest]
    lappend bus_segments [list $from $to [dict size $nets] $length $longest]
  }
  lappend plan [list $bus_name $width $bus_segments $bus_nets]
}
if {$misses} {
  error "bus plan: $misses misses, no plan written"
}

# Time the routed tree on the sign-off parasitics, or on an extraction of the final wires
set ::clock_tree_built 1
source flow/constraints.tcl
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
if {![string is double -strict $period]} {
  error "bus plan: no clk period in $::env(FUNC_SDC)"
}
puts [format "bus plan: clk at %.0f ps from %s" $period $::env(FUNC_SDC)]
source $::env(RC_TCL)
set spef $::env(BUS_PLAN_SPEF)
if {$spef ne ""} {
  read_spef $spef
  set parasitics "the sign-off run's own SS extraction ([file tail $spef])"
} else {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set parasitics "the router's extraction with the kit's rules (rcx_patterns.rules), not sign-off's"
}

# Timing objects of a stage: cells or ports to start from, pins or ports to end at
proc timing_objects {stage side} {
  set objects {}
  foreach item [dict get $::items $stage] {
    lassign $item kind pattern pins
    switch $kind {
      port {lappend objects {*}[get_ports $pattern]}
      reg {lappend objects {*}[expr {$side eq "from" ? [get_cells $pattern] : [get_pins $pattern/D]}]}
      macro {lappend objects {*}[expr {$side eq "from" ? [get_cells $pattern] : [get_pins $pattern/$pins]}]}
    }
  }
  return $objects
}

# Find the worst setup path of each segment
set timed {}
foreach entry $plan {
  lassign $entry bus_name width bus_segments bus_nets
  set segments {}
  foreach segment $bus_segments {
    lassign $segment from to
    set ends [find_timing_paths -from [timing_objects $from from] -to [timing_objects $to to] \
      -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts "MISS $bus_name: no timed path from $from to $to"
      incr misses
      continue
    }
    set worst [lindex $ends 0]
    set slack [get_property $worst slack]
    if {![string is double -strict $slack]} {
      puts "MISS $bus_name: slack '$slack' from $from to $to"
      incr misses
      continue
    }
    set endpoint [get_full_name [get_property $worst endpoint]]
    puts [format "bus plan: %s, %s to %s: worst setup slack %.1f ps at %s" $bus_name $from $to $slack $endpoint]
    lappend segments [list {*}$segment $slack $endpoint]
  }
  lappend timed [list $bus_name $width $segments $bus_nets]
}
if {$misses} {
  error "bus plan: $misses misses, no plan written"
}

# Registers of a bus's stages, with their bits and role
proc registers {segments} {
  set rows {}
  foreach segment $segments {
    foreach stage [lrange $segment 0 1] {
      foreach item [dict get $::items $stage] {
        lassign $item kind pattern pins
        if {$kind ne "reg" || [dict exists $rows $pattern]} continue
        set bits 0
        foreach {name inst} $::instances {
          if {[string match $pattern $name] && [is_register $inst]} {
            incr bits
          }
        }
        dict set rows $pattern [list $bits [dict get $::roles $stage]]
      }
    }
  }
  return $rows
}

# Share of the wire length on each layer
proc layer_shares {bus_nets} {
  set total 0.0
  set lengths {}
  dict for {name layers} $bus_nets {
    dict for {layer length} $layers {
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0.0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      set total [expr {$total + $length}]
    }
  }
  set shares {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend shares [format "%s %.0f%%" $layer [expr {100.0 * [dict get $lengths $layer] / $total}]]
  }
  list $total [join $shares ", "]
}

# Write a table with columns sized to their cells
proc table {rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set size [string length $cell]
      if {$column >= [llength $widths]} {
        lappend widths $size
      } elseif {$size > [lindex $widths $column]} {
        lset widths $column $size
      }
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat "=" $width}] "  "]
  set lines [list $rule]
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {[llength $lines] == 2} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  join $lines "\n"
}

# Write the plan
set text {}
lappend text "Bus plan" "========" ""
lappend text "This file is generated by flow/bus_plan.tcl (make bus-plan) from the final layout," \
  "$::env(BUS_PLAN_RUN)." \
  "Slack is the worst setup slack at the slow corner in functional mode with clk at [format %.0f $period] ps" \
  "([file tail $::env(FUNC_SDC)]), timed on $parasitics." \
  "Lengths are the routed wire of every net on a path from one stage to the next, vias left out." ""
set summary {{Bus Bits Stations Layers "Routed length (um)" "Longest net (um)" "Worst segment slack (ps)"}}
foreach entry $timed {
  lassign $entry bus_name width segments bus_nets
  lassign [layer_shares $bus_nets] total shares
  set longest 0.0
  set worst ""
  set stations {}
  foreach segment $segments {
    lassign $segment from to count length net_length slack
    set longest [expr {max($longest, $net_length)}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {[dict get $roles $to] eq "station" && $to ni $stations} {
      lappend stations $to
    }
  }
  lappend summary [list $bus_name $width [llength $stations] $shares [format %.0f $total] [format %.1f $longest] [format %.1f $worst]]
}
lappend text [table $summary] ""

foreach entry $timed {
  lassign $entry bus_name width segments bus_nets
  lappend text $bus_name [string repeat "-" [string length $bus_name]] ""
  set rows {{Register Bits Role}}
  dict for {pattern row} [registers $segments] {
    lappend rows [list "``$pattern``" {*}$row]
  }
  if {[llength $rows] > 1} {
    lappend text [table $rows] ""
  } else {
    lappend text "No register stands on this bus." ""
  }
  set rows {{From To Nets "Length (um)" "Longest net (um)" "Slack (ps)" "Worst end"}}
  foreach segment $segments {
    lassign $segment from to count length net_length slack endpoint
    lappend rows [list $from $to $count [format %.0f $length] [format %.1f $net_length] [format %.1f $slack] "``$endpoint``"]
  }
  lappend text [table $rows] ""
}
set out $::env(BUS_PLAN_OUT)
set file [open $out w]
puts -nonewline $file [join $text "\n"]
close $file
puts "bus plan: wrote $out"
