# Spodumene-MRE sign-off limits, ECO 2 on release 2.1 at the fast grade: the 800 ps limits, unchanged
include = "signoff/mre_fast.limits.toml"
