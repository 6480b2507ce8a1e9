# Block abstract

ABSTRACT_DEF ?= $(HANDOFF_LAYOUT)/$(DESIGN).def
ABSTRACT_LEF ?= $(HANDOFF)/$(DESIGN).lef
ABSTRACT_BAD ?= $(dir $(HANDOFF))abstract
ABSTRACT_CHECK = openroad -no_init -no_splash -exit -threads 1 -python flow/abstract_check.py \
  --tech-lef $(TECH_LEF) --def $(ABSTRACT_DEF) --reserved-step $(M7_RESERVED_STEP) --macro $(DESIGN)

.PHONY: abstract abstract-check abstract-check-bad

# Pins and supply straps of the final layout, its lower layers obstructed and M7 open on the chip's tracks
abstract:
	@mkdir -p $(dir $(ABSTRACT_LEF))
	python3 flow/abstract.py --def $(ABSTRACT_DEF) --tech-lef $(TECH_LEF) --reserved-step $(M7_RESERVED_STEP) \
	  --out $(ABSTRACT_LEF) 2>&1 | tee $(dir $(ABSTRACT_LEF))abstract.log

# Read the abstract back in a reader of its own and hold it to the final DEF
abstract-check:
	$(ABSTRACT_CHECK) --lef $(ABSTRACT_LEF) 2>&1 | tee $(dir $(ABSTRACT_LEF))abstract_check.log

# The same check must fail on a copy of the abstract with its first signal pin moved by one track
# along its edge and its first M7 obstruction widened eastward over the next reserved track
abstract-check-bad:
	@mkdir -p $(ABSTRACT_BAD)
	rm -f $(ABSTRACT_BAD)/bad.lef $(ABSTRACT_BAD)/bad.txt
	awk -v changes=$(ABSTRACT_BAD)/bad.txt ' \
	  FNR == NR { if ($$1 == "LAYER" && NF == 2) layer = $$2; \
	    else if ($$1 == "PITCH") pitch[layer] = $$2 + 0; \
	    else if ($$1 == "DIRECTION") direction[layer] = $$2; next } \
	  $$1 == "PIN" { pin = $$2 } \
	  $$1 == "USE" && $$2 == "SIGNAL" && moved == "" { moved = pin } \
	  $$1 == "OBS" { obstructions = 1 } \
	  $$1 == "LAYER" { layer = $$2 } \
	  $$1 == "RECT" && pin == moved && !shifted && !obstructions { \
	    step = pitch[layer]; \
	    if (direction[layer] == "VERTICAL") { $$2 += step; $$4 += step } else { $$3 += step; $$5 += step } \
	    printf "        RECT %.3f %.3f %.3f %.3f ;\n", $$2, $$3, $$4, $$5; \
	    print moved > changes; shifted = 1; next } \
	  $$1 == "RECT" && obstructions && layer == "M7" && !widened { \
	    $$4 += 2 * pitch["M7"]; \
	    printf "      RECT %.3f %.3f %.3f %.3f ;\n", $$2, $$3, $$4, $$5; \
	    printf "(%.3f %.3f %.3f %.3f)\n", $$2, $$3, $$4, $$5 > changes; widened = 1; next } \
	  { print } \
	  END { if (!shifted || !widened) { print "abstract-check-bad: no pin or M7 obstruction to change" > "/dev/stderr"; exit 1 } }' \
	  $(TECH_LEF) $(ABSTRACT_LEF) > $(ABSTRACT_BAD)/bad.lef
	@echo "abstract-check-bad: moved pin $$(sed -n 1p $(ABSTRACT_BAD)/bad.txt), widened M7 obstruction to $$(sed -n 2p $(ABSTRACT_BAD)/bad.txt)"
	! $(ABSTRACT_CHECK) --lef $(ABSTRACT_BAD)/bad.lef > $(ABSTRACT_BAD)/abstract_check_bad.log 2>&1
	grep 'abstract check: \(PASS\|MISS .*: [0-9]* misses\)' $(ABSTRACT_BAD)/abstract_check_bad.log
	grep -F "MISS signal pins: pin $$(sed -n 1p $(ABSTRACT_BAD)/bad.txt) is at" $(ABSTRACT_BAD)/abstract_check_bad.log
	grep -F "MISS reserved M7 tracks: M7 shape $$(sed -n 2p $(ABSTRACT_BAD)/bad.txt) comes within" $(ABSTRACT_BAD)/abstract_check_bad.log
	@echo "abstract-check-bad: the changed abstract fails as it should"
