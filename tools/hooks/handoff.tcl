# Checks that end the handoff stage with an error. The timing view leaves out the crossings'
# exceptions with -to (LPN-0006), which lie between registers and reach no port.
check_run -allow {LPN-0006} {}
