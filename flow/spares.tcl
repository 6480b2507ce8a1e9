# Spare cell clusters

# Each cluster holds the gates that a metal-only change most often needs and one scan flop, so that
# a change that takes the flop into use can also stitch it into a chain. Every input is tied low and
# every output is left open. tie0 holds the gates, tie1 the flop.
set spare_cells {
  inv0 INVx2_ASAP7_75t_L
  inv1 INVx2_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L
  nand1 NAND2x1_ASAP7_75t_L
  nor0 NOR2x1_ASAP7_75t_L
  nor1 NOR2x1_ASAP7_75t_L
  and AND2x2_ASAP7_75t_L
  or OR2x2_ASAP7_75t_L
  xor XOR2x1_ASAP7_75t_L
  xnor XNOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  buf BUFx4_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
  tie0 TIELOx1_ASAP7_75t_L
  tie1 TIELOx1_ASAP7_75t_L
}
set spare_row_length 6

# Read the cluster points that flow/spare_plan.py chose on the global placement
source $build/place/spare_plan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27

# Create each cluster in rows of a few cells around its point, for the legalizer to settle
foreach cluster $spare_clusters {
  lassign $cluster index channel x y
  set prefix spare_c$index
  set gate_tie [odb::dbNet_create $block ${prefix}_lo0]
  set flop_tie [odb::dbNet_create $block ${prefix}_lo1]
  set slot 0
  set left [expr {$x - 2.0}]
  set cursor $left
  foreach {kind master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    set row [expr {$slot / $spare_row_length}]
    if {$slot % $spare_row_length == 0} {
      set cursor $left
    }
    $inst setLocation [expr {round($cursor * $dbu)}] [expr {round(($y - $row_height + $row * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [$master getWidth] / double($dbu)}]
    incr slot

    # Tie the inputs, and the tie cells' outputs to their nets
    set tie [expr {$kind in {flop tie1} ? $flop_tie : $gate_tie}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      if {[$mterm getIoType] eq "INPUT" || [string match tie* $kind]} {
        $iterm connect $tie
      }
    }
  }
}
global_connect
puts "spares: [llength $spare_clusters] clusters of [expr {[llength $spare_cells] / 2}] cells created"

# Keep the repairs off the spare gates, their ties and the tie nets. The flop stays free of
# dont_touch, because the tree builder stops on a dont_touch flop.
set_dont_touch [get_cells -filter "ref_name != SDFHx1_ASAP7_75t_L" spare_c*]
set_dont_touch [get_nets spare_c*_lo0]

# Hold the spare flops' tied clock pins at 0 for the timer
set_case_analysis 0 [get_pins spare_c*_flop/CLK]
