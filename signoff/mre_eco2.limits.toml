# Spodumene-MRE sign-off limits, ECO 2 on release 2.1 at 889 ps: the release's limits, unchanged
include = "signoff/mre.limits.toml"
