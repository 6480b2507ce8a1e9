# Checks that end the ECO 3 netlist session with an error
check_run {placement}
