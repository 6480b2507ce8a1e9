# Router DRC of the change on the final ECO 3 layout

set_thread_count $::env(THREADS)
set out $::env(ECO3_DRC_OUT)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(ECO3_DRC_DEF)

# The box in database units, around the changed nets
set box $::env(ECO3_DRC_BOX)
if {[llength $box] != 4} {
  error "eco3 drc: FAIL the box '$box' is not four numbers"
}
puts "eco3 drc: box $box (database units)"
file delete $out
drt::check_drc -box $box -output_file $out
