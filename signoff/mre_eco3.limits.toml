# Spodumene-MRE sign-off limits, keep TTL on six masks (release 2.3) at the 1.125 GHz grade: the 889 ps limits, unchanged
include = "signoff/mre.limits.toml"

# A metal-only change on V1 to M4: the start's cells, ports, pins, outline and clock tree stay, and
# no wire or via on V4 and above changes
[frozen]
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
