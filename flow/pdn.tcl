# Power grid

source flow/setup.tcl
read_db $build/floorplan/$design.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre each M5 strap between a pair of free M7 tracks, so that its vias to M8 land clear of the
# reserved tracks on either side; the VDD and VSS straps of a set stand one reservation step apart.
set m7 [$tech findLayer M7]
set m7_xs [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {([lindex $m7_xs 1] - [lindex $m7_xs 0]) / double($dbu)}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set strap_width 0.12
set first_free [expr {([lindex $m7_xs 1] + [lindex $m7_xs 2]) / 2.0 / $dbu}]
set m5_step [expr {$::env(M7_RESERVED_STEP) * $m7_pitch}]
set m5_centre [expr {$first_free + ceil(($core_x + 2.0 - $first_free) / $m5_step) * $m5_step}]
set m5_offset [expr {$m5_centre - $core_x}]
set m5_spacing [expr {$m5_step - $strap_width}]
set m5_pitch [expr {30 * $m5_step}]

# Clear M6 over the east header pair while the grid is built, because the egress bus needs its tracks
set m6 [$tech findLayer M6]
set headers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend headers [list [[$inst getBBox] xMin] $inst]
  }
}
set east_x [lindex [lsort -integer -index 0 $headers] end 0]
set m6_clear {}
foreach header $headers {
  lassign $header x inst
  if {$x == $east_x} {
    set box [$inst getBBox]
    lappend m6_clear [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $m6_clear] != 2} {
  error "pdn: [llength $m6_clear] header macros in the east pair"
}

# Core grid: rails, M5 and M6 straps, and M8 and M9 straps where the chip's lie
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 0.96 -spacing 0.96 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.92 -offset 6.48
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids: the M5 straps join the macros' M4 supply pins
define_pdn_grid -name sram -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE -halo 0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach obstruction $m6_clear {
  odb::dbObstruction_destroy $obstruction
}

# Fail on a supply that does not reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/pdn/$design.odb
write_def $build/pdn/$design.def
