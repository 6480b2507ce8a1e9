# Checks that end the place stage with an error
check_run {placement power_grid clocked timed}
