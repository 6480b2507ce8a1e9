# Block synthesis

lassign $argv out_dir fifo_depth
set_thread_count $::env(THREADS)

# Read the views, standard cells first because the first sets the units
foreach lib [concat $::env(SLOW_LIB) $::env(MACRO_LIB)] {
  read_liberty $lib
}
set_dont_use -quiet $::env(SYNTH_DONT_USE)

# Keep every register under its RTL name and polarity, so that the netlist pairs with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL and the functional constraints
read_rtl -top $::env(DESIGN) -parameter COPY_FIFO_DEPTH=$fifo_depth {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# Aim 5% past the layout's late derate, to leave room for what placement loses
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

# Build and report
synthesize -stages $out_dir/stages
report_results
report_cell_usage -flat
report_checks -path_count 5
write_netlist $out_dir/$::env(DESIGN).v
