# Layout session set-up

set_thread_count $::env(THREADS)

# Read the kit and the macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIB) $::env(MACRO_LIB)] {
  read_liberty $lib
}

set design $::env(DESIGN)
set build $::env(BUILD)
