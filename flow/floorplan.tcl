# Floorplan

source flow/setup.tcl
read_verilog $build/synth/$design.v
link_design $design
read_sdc $::env(FUNC_SDC)
source $build/floorplan/plan.tcl

# Make the die, the rows and the tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place each macro at the site that the plan gives its instance
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $macro_sites $name]} {
    error "floorplan: the plan has no site for macro $name"
  }
  lassign [dict get $macro_sites $name] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != [dict size $macro_sites]} {
  error "floorplan: $placed macros placed, the plan has [dict size $macro_sites]"
}
puts "floorplan: $placed macros placed"

# Keep cells out of a band around each macro, for the pins' access and their hold buffers
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x1 [expr {max([$box xMin] / double($dbu) - $macro_keepout, [$core xMin] / double($dbu))}]
    set y1 [expr {max([$box yMin] / double($dbu) - $macro_keepout, [$core yMin] / double($dbu))}]
    set x2 [expr {min([$box xMax] / double($dbu) + $macro_keepout, [$core xMax] / double($dbu))}]
    set y2 [expr {min([$box yMax] / double($dbu) + $macro_keepout, [$core yMax] / double($dbu))}]
    create_blockage -region [list $x1 $y1 $x2 $y2]
  }
}

# Cut the rows around the macros, keeping them clear by the keep-out, and place the well taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# Place the pins
source $build/floorplan/pins.tcl

# Obstruct every third M7 track over the die, because the chip's buses take them.
# Each obstruction is exactly the track's wire, so the two free tracks between keep their spacing.
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set xs [[$block findTrackGrid $m7] getGridX]
set half [expr {[$m7 getWidth] / 2}]
set reserved 0
for {set i 0} {$i < [llength $xs]} {incr i $::env(M7_RESERVED_STEP)} {
  set x [lindex $xs $i]
  odb::dbObstruction_create $block $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
  incr reserved
}
puts "floorplan: $reserved of [llength $xs] M7 tracks reserved"

write_db $build/floorplan/$design.odb
write_def $build/floorplan/$design.def
