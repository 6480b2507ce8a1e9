# Checks that end the place global stage with an error
check_run {clocked timed}
