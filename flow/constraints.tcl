# Constraints on a layout with spares

# Read a mode's constraints. The spare flops' clock pins are tied low, so they are held at 0 for the
# timer, which would otherwise count them as registers that lost their clock.
proc read_constraints {sdc} {
  read_sdc $sdc
  set spare_clocks [get_pins -quiet spare_c*_flop/CLK]
  if {[llength $spare_clocks]} {
    set_case_analysis 0 $spare_clocks
  }
}
