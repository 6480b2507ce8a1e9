# Layout session set-up at the slow and fast corners

set_thread_count $::env(THREADS)

# Read the kit and the macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}

set design $::env(DESIGN)
set build $::env(BUILD)

# Copy each macro view for the fast corner under a library name of its own, because the macros have
# a typical view only and a library can be read once
file mkdir $build/views
set fast_macro_lib {}
foreach lib $::env(MACRO_LIB) {
  set name [file rootname [file tail $lib]]
  set in [open $lib]
  set text [read $in]
  close $in
  set copy $build/views/${name}_fast.lib
  set out [open $copy w]
  puts -nonewline $out [regsub "library\\($name\\)" $text "library(${name}_fast)"]
  close $out
  lappend fast_macro_lib $copy
}

# Read each corner's cells
define_corners slow fast
foreach lib [concat $::env(SLOW_LIB) $::env(MACRO_LIB)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB) $fast_macro_lib] {
  read_liberty -corner fast $lib
}
