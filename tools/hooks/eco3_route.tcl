# Checks that end the ECO 3 routing session with an error. The session reads no timing, so the
# global router's note that it cannot weigh critical nets passes, as does the detailed router's
# note that no step holds the M5 pad density rules, because this block has no pads.
check_run -allow {GRT-0300 DRT-9890} {}
