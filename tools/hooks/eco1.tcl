# Checks that end the ECO 1 stage with an error
check_run -allow {STA-1556 DRT-9890} {placement clocked timed}
