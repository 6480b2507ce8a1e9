# ECO 1 on release 1.0: the release's limits, unchanged
include = "signoff/mre.limits.toml"
