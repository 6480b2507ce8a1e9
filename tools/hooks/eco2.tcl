# Checks that end the ECO 2 netlist session with an error
check_run {placement}
