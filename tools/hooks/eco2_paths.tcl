# Checks that end the ECO 2 path session with an error. Gates whose inputs share one net are
# timed as switching apart, as the sign-off's timer does.
check_run {}
set_joint_inputs 0
