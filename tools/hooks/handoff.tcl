# Checks that end the handoff stage with an error. The timing view leaves out the crossings'
# exceptions with -to (LPN-0006), which lie between registers and reach no port.
check_run -allow {LPN-0006} {}
# Time gates whose inputs share one net as switching apart, as the sign-off's timer does, so that
# the hand-off sessions and the views match its figures
set_joint_inputs 0
