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
set m5_pitch [expr {15 * $m5_step}]

# Find the east header pair, whose M6 tracks the egress bus needs
set headers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend headers [list [[$inst getBBox] xMin] $inst]
  }
}
set east_x [lindex [lsort -integer -index 0 $headers] end 0]
set east_pair {}
foreach header $headers {
  lassign $header x inst
  if {$x == $east_x} {
    lappend east_pair [$inst getBBox]
  }
}
if {[llength $east_pair] != 2} {
  error "pdn: [llength $east_pair] header macros in the east pair"
}

# Core grid: rails, M5 and M6 straps, and M8 and M9 straps where the chip's lie
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Run M8 at 10.8 um so that no M5 strap spans more than that between stacks. M5 is 0.12 um wide and
# is the only north-south path down to the macros, and at 21.6 um its spans dominated the drop.
add_pdn_stripe -grid core -layer M8 -width 0.96 -spacing 0.96 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.92 -offset 6.48
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Keep each stack's M6 and M7 landings under the 0.64 um width that M6 allows across its direction
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -max_rows 6 -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids: the M5 straps join the macros' M4 supply pins
define_pdn_grid -name sram -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE -halo 0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Take the M6 straps and their M5 vias off the east header pair, so that the egress bus keeps those
# tracks. The stacks from M5 to M8 stay, because the M5 straps over the pair reach M8 only through them.
set m6 [$tech findLayer M6]
set cut_straps 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set straps {}
    set vias {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lappend vias $sbox
      } elseif {[$sbox getTechLayer] eq $m6} {
        lappend straps $sbox
      }
    }
    set cut_rows {}
    foreach sbox $straps {
      foreach box $east_pair {
        if {[$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax] && [$sbox xMin] < [$box xMin] && [$sbox xMax] > [$box xMax]} {
          lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x1 y1 x2 y2
          odb::dbSBox_destroy $sbox
          odb::dbSBox_create $swire $m6 $x1 $y1 [$box xMin] $y2 STRIPE
          odb::dbSBox_create $swire $m6 [$box xMax] $y1 $x2 $y2 STRIPE
          lappend cut_rows [list $y1 $y2 [$box xMin] [$box xMax]]
          incr cut_straps
          break
        }
      }
    }
    foreach sbox $vias {
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[$via getTopLayer] ne $m6} {
        continue
      }
      lassign [$sbox getViaXY] x y
      foreach row $cut_rows {
        lassign $row y1 y2 x1 x2
        if {$y >= $y1 && $y <= $y2 && $x > $x1 && $x < $x2} {
          odb::dbSBox_destroy $sbox
          break
        }
      }
    }
  }
}
puts "pdn: $cut_straps M6 straps cut at the east header pair"

# Fail on a supply that does not reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/pdn/$design.odb
write_def $build/pdn/$design.def
