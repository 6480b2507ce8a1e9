# Spacing of the changed nets to the clock nets with a non-default rule

# Release 2.3's final DEF and its changed nets. Every net with a non-default rule in the DEF is
# measured against them (in this design the clock root nets, CTS_NDR_0).
NDR_SPACING_DEF = build/eco3/final/$(DESIGN).def
NDR_SPACING_NETS = build/eco3/final/changed_nets.txt
NDR_SPACING_LOG = $(dir $(NDR_SPACING_DEF))ndr_spacing.log
NDR_SPACING_BAD = build/eco3/ndr_spacing_bad
NDR_SPACING_RUN = python3 flow/ndr_spacing.py --lef $(TECH_LEF)

.PHONY: ndr-spacing ndr-spacing-bad

# Neither input is a prerequisite, so that the check never starts a rebuild of the layout. A file
# that is not there fails the check.
ndr-spacing:
	@mkdir -p $(dir $(NDR_SPACING_LOG))
	$(NDR_SPACING_RUN) --def $(NDR_SPACING_DEF) --nets $(NDR_SPACING_NETS) 2>&1 | tee $(NDR_SPACING_LOG)

# Move one horizontal wire of a changed net beside the longest horizontal wire of a net with a
# non-default rule on a layer that both use, offset by that rule's width plus 10 nm. Edge to edge
# the two are then 10 nm apart when both have the same width.
define NDR_SPACING_MOVE
import re, sys

source, nets, target, expected = sys.argv[1:5]
changed = set(open(nets).read().split())
lines = open(source).readlines()
wire = re.compile(r"^(\s*(?:\+ ROUTED|NEW) (M\d+) (?:TAPER )?)\( (\d+) (\d+) \) \( (\d+) \* \)\s*$$")

# Find the rule's widths and the wires of both kinds of net
widths = {}
rule_wires = {}
changed_wires = []
section = net = None
ndr = False
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] in (["NONDEFAULTRULES"], ["NETS"]):
        section = words[0]
    elif words[:1] == ["END"]:
        section = None
    elif section == "NONDEFAULTRULES" and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
        widths[words[2]] = int(words[words.index("WIDTH") + 1])
    elif section == "NETS":
        if words[:1] == ["-"]:
            net, ndr = words[1], "NONDEFAULTRULE" in words
        match = wire.match(line)
        if match and match.group(3) != match.group(5):
            prefix, layer, x1, y, x2 = match.groups()
            if ndr:
                rule_wires.setdefault(layer, []).append((abs(int(x2) - int(x1)), int(x1), int(y), int(x2), net))
            elif net in changed:
                changed_wires.append((number, prefix, layer, net))

# Take the longest rule wire on a layer where a changed net also has one, and move the first such
# changed wire
layers = {entry[2] for entry in changed_wires} & set(rule_wires) & set(widths)
candidates = [max(rule_wires[layer]) + (layer,) for layer in layers]
if not candidates:
    sys.exit("ndr-spacing-bad: FAIL no changed net has a horizontal wire on a layer with a rule wire")
length, x1, y, x2, rule_net, layer = max(candidates)
number, prefix, layer, net = next(entry for entry in changed_wires if entry[2] == layer)
lines[number] = f"{prefix}( {x1} {y + widths[layer] + 10} ) ( {x2} * )\n"
open(target, "w").writelines(lines)
open(expected, "w").write(f"FAIL {layer} {net} is 0.010 um from {rule_net}, below\n")
print(f"ndr-spacing-bad: moved {net}'s {layer} wire at line {number + 1} beside {rule_net} at y {y / 1000:.3f} um")
endef
export NDR_SPACING_MOVE

# The check must fail on a DEF that is not there, on a net list that names a net the DEF lacks, on a
# DEF without a non-default rule on any net, and on a copy of the DEF with one changed net's wire
# moved to within 10 nm of a clock root net's wire on the same layer.
ndr-spacing-bad:
	@rm -rf $(NDR_SPACING_BAD) && mkdir -p $(NDR_SPACING_BAD)
	! $(NDR_SPACING_RUN) --def $(NDR_SPACING_BAD)/missing.def --nets $(NDR_SPACING_NETS) > $(NDR_SPACING_BAD)/missing.log 2>&1
	grep '^FAIL cannot read the DEF $(NDR_SPACING_BAD)/missing.def' $(NDR_SPACING_BAD)/missing.log
	{ cat $(NDR_SPACING_NETS) && echo no_such_net; } > $(NDR_SPACING_BAD)/extra_net.txt
	! $(NDR_SPACING_RUN) --def $(NDR_SPACING_DEF) --nets $(NDR_SPACING_BAD)/extra_net.txt > $(NDR_SPACING_BAD)/extra_net.log 2>&1
	grep '^FAIL changed nets not in the DEF.s NETS section: no_such_net$$' $(NDR_SPACING_BAD)/extra_net.log
	sed 's/ + NONDEFAULTRULE [^ ;]*//' $(NDR_SPACING_DEF) > $(NDR_SPACING_BAD)/no_rule.def
	! $(NDR_SPACING_RUN) --def $(NDR_SPACING_BAD)/no_rule.def --nets $(NDR_SPACING_NETS) > $(NDR_SPACING_BAD)/no_rule.log 2>&1
	grep '^FAIL no net of $(NDR_SPACING_BAD)/no_rule.def carries a non-default rule' $(NDR_SPACING_BAD)/no_rule.log
	python3 -c "$$NDR_SPACING_MOVE" $(NDR_SPACING_DEF) $(NDR_SPACING_NETS) $(NDR_SPACING_BAD)/moved.def $(NDR_SPACING_BAD)/expected.txt
	! $(NDR_SPACING_RUN) --def $(NDR_SPACING_BAD)/moved.def --nets $(NDR_SPACING_NETS) > $(NDR_SPACING_BAD)/moved.log 2>&1
	grep -F "$$(cat $(NDR_SPACING_BAD)/expected.txt)" $(NDR_SPACING_BAD)/moved.log
	@echo "$@: the missing DEF, the unknown net, the DEF without a rule and the moved wire fail as they should"
