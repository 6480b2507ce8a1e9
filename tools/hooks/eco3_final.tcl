# Checks that end the ECO 3 final session with an error
check_run -allow {STA-1556} {placement clocked timed}
