# Checks that end the route stage with an error
check_run -allow {STA-1556 DRT-9890} {placement clocked timed}
