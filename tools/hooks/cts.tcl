# Checks that end the cts stage with an error
check_run -allow {STA-1556} {placement clocked timed}
