# ECO 3 routing of the changed nets on M2 to M4, every other wire held

set_thread_count $::env(THREADS)
set out $::env(ECO3_OUT)

# Read the changed netlist from DEF, because the router stalls on held wires of a database
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $out/netlist.def
source $::env(STAGE_HOOKS)/eco3_route.tcl

set block [ord::get_db_block]
set in [open $out/changed_nets.txt]
set changed [split [string trim [read $in]] \n]
close $in
set in [open $out/branch_net.txt]
set branch [string trim [read $in]]
close $in

proc hold_shapes {net owner} {
  set special [odb::dbSWire_create $owner ROUTED]
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  set count 0
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy [$net getWire]
  return $count
}

# Make every other net special, with its routed shapes as special wires, so that the router
# takes them as fixed and moves none of them
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr shapes [hold_shapes $net $net]
  }
  $net setSpecial
  incr held
}
puts "eco3: $held nets held as special wiring, $shapes shapes"

# The profile bit's 2.1 wiring is held as fixed shapes of its own net, which is routed from a pin on
# that wiring to the two B pins. The router does not count held shapes as connecting pins, so the
# macro pin and the register's D pin, which the held wiring already reaches, leave the net for this
# session, and so do the held shapes up to M4 that reach into their cells. The held wire on the
# macro pin is cut back from the macro by two M4 pitches, beyond the end-of-line rules, and the tap
# is that wire.
set net [$block findNet $branch]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "eco3: FAIL the branch's net $branch is missing or has no wiring"
}
set cells {}
set loads {}
foreach iterm [$net getITerms] {
  if {![string match NOR2* [[[$iterm getInst] getMaster] getName]]} {
    lappend cells [$iterm getInst]
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
  }
}
if {[llength $cells] != 2} {
  error "eco3: FAIL $branch reaches [llength $cells] pins besides the NOR2s, not two: $loads"
}
set macro ""
foreach cell $cells {
  if {[[$cell getMaster] isBlock]} {
    set macro $cell
  }
}
if {$macro eq ""} {
  error "eco3: FAIL $branch has no macro pin"
}
set m4 [[ord::get_db_tech] findLayer M4]
set cut_back [expr {2 * [$m4 getPitch]}]
set special [odb::dbSWire_create $net ROUTED]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set kept 0
set left {}
set tap {}
$walker begin [$net getWire]
while {[$walker next $shape]} {
  set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
  if {[$shape isVia]} {
    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
    set level [[$via getBottomLayer] getRoutingLevel]
  } else {
    set level [[$shape getTechLayer] getRoutingLevel]
  }
  set inside {}
  foreach cell $cells {
    set box [$cell getBBox]
    if {$level <= [$m4 getRoutingLevel] && $x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin]} {
      set inside $cell
    }
  }
  if {[$shape isVia]} {
    if {$inside ne ""} {
      lappend left "via at ([$shape getViaXY])"
      continue
    }
    lassign [$shape getViaXY] x y
    if {[$shape getTechVia] ne "NULL"} {
      odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getVia] $x $y NONE
    }
  } else {
    set layer [$shape getTechLayer]
    if {$inside eq $macro && [$layer getName] eq "M4" && [[$macro getBBox] xMax] < $x1 && $y1 - $y0 < $x1 - $x0} {
      set x0 [expr {[[$macro getBBox] xMax] + $cut_back}]
      set tap [list $layer $x0 $y0 $x1 $y1]
    } elseif {$inside ne ""} {
      lappend left "[$layer getName] ($x0 $y0) ($x1 $y1)"
      continue
    }
    odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
  }
  incr kept
}
odb::dbWire_destroy [$net getWire]
if {$tap eq ""} {
  error "eco3: FAIL no M4 wire of $branch leaves the macro pin eastward"
}
set bterm [odb::dbBTerm_create $net eco3_tap]
$bterm setIoType OUTPUT
$bterm setSigType SIGNAL
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin {*}$tap
$bpin setPlacementStatus FIRM
puts "eco3: $branch holds $kept shapes, leaves out the pins $loads and the shapes [join $left {, }]"
puts "eco3: tap on [[lindex $tap 0] getName] ([lrange $tap 1 2]) ([lrange $tap 3 4])"

foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
    error "eco3: FAIL changed net $name is missing, special or still routed"
  }
}

# Route the changed nets alone, on M2 to M4
lassign [split $::env(ECO3_LAYERS) -] bottom top
source $::env(RC_TCL)
set_routing_layers -signal $::env(ECO3_LAYERS) -clock $::env(ECO3_LAYERS)
global_route -allow_congestion -verbose
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

write_def $out/route.def
