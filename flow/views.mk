# Hand-off parasitics, timing views and their top-level check

VIEWS_CHECK = $(HANDOFF)/top_check

# Grade of the top-level check: the project's functional SDC that its flat sessions read and whose
# clk period its top takes, by default the flow's own. For the 1.125 GHz grade, set VIEWS_SDC to
# that grade's SDC, HANDOFF_SIGNOFF to that grade's sign-off and VIEWS_CHECK to a folder of its own.
VIEWS_SDC = $(FUNC_SDC)

VIEWS_BAD = $(VIEWS_CHECK)/bad
VIEWS_LAYOUT = $(HANDOFF_LAYOUT)/$(DESIGN)
STA = sta -no_init -no_splash -threads $(THREADS) -exit

# Allowed difference between the top and flat timing of a port group, in ps. Both hold only while
# the first cell behind every input stands at its pin, as the clock tree stage places it, because
# the view lumps the wire ahead of that cell into the pin's capacitance.
TOP_SETUP_TOLERANCE = 4
TOP_HOLD_TOLERANCE = 3

# Allowed difference between the flat session and the sign-off's report on the same path, in ps.
# The report gives 0.1 ps.
FLAT_CROSS_TOLERANCE = 0.5

.PHONY: handoff-parasitics handoff-views handoff-top-check handoff-top-check-bad

# The views are made on whatever final layout is there, and only where the sign-off under
# HANDOFF_SIGNOFF was run on exactly that layout
define views_same_layout
	@test -s $(VIEWS_LAYOUT).def -a -s $(VIEWS_LAYOUT).odb || { echo "$@: FAIL no final layout in $(HANDOFF_LAYOUT)"; exit 1; }
	@cmp -s $(HANDOFF_SIGNOFF)/layout/final.def $(VIEWS_LAYOUT).def || { \
	  echo "$@: FAIL the sign-off under $(HANDOFF_SIGNOFF) was not run on $(VIEWS_LAYOUT).def: run it on this layout first"; exit 1; }
endef

# Sign-off's extraction of the final layout, one file for each corner
handoff-parasitics:
	$(views_same_layout)
	@mkdir -p $(HANDOFF)
	rm -f $(HANDOFF)/$(DESIGN)_slow.spef $(HANDOFF)/$(DESIGN)_fast.spef
	@for corner in SS FF; do \
	  test -s $(HANDOFF_SIGNOFF)/parasitics/$$corner.spef || { echo "$@: FAIL $(HANDOFF_SIGNOFF)/parasitics/$$corner.spef is missing or empty"; exit 1; }; \
	done
	cp $(HANDOFF_SIGNOFF)/parasitics/SS.spef $(HANDOFF)/$(DESIGN)_slow.spef
	cp $(HANDOFF_SIGNOFF)/parasitics/FF.spef $(HANDOFF)/$(DESIGN)_fast.spef
	@if cmp -s $(HANDOFF)/$(DESIGN)_slow.spef $(HANDOFF)/$(DESIGN)_fast.spef; then \
	  echo "$@: the two corners' files are byte-identical, because the extraction rules have one model"; \
	else \
	  echo "$@: the two corners' files differ"; \
	fi
	@echo "$@: $(DESIGN)_slow.spef and $(DESIGN)_fast.spef in $(HANDOFF)"

# Timing views on those files, one session a corner, from the functional SDC without driving cells
handoff-views: handoff-parasitics
	@test -s $(HANDOFF)/timing_view.sdc || { echo "$@: FAIL $(HANDOFF)/timing_view.sdc is missing: make handoff writes it"; exit 1; }
	rm -f $(foreach corner,slow fast,$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner)_latency.tsv)
	for corner in slow fast; do \
	  CORNER=$$corner HANDOFF=$(HANDOFF) HANDOFF_DB=$(VIEWS_LAYOUT).odb HANDOFF_SDC=$(HANDOFF)/timing_view.sdc \
	    $(LAYOUT) flow/handoff_views.tcl 2>&1 | tee $(HANDOFF)/views_$$corner.log || exit 1; \
	done
	@for view in $(foreach corner,slow fast,$(DESIGN)_$(corner).lib $(DESIGN)_$(corner)_latency.tsv); do \
	  test -s $(HANDOFF)/$$view || { echo "$@: FAIL $(HANDOFF)/$$view is missing or empty"; exit 1; }; \
	done
	@echo "$@: both timing views and their clock latencies in $(HANDOFF)"

# Flat timing of the ports on the final netlist with the sign-off's extraction, under the
# project's SDC with the reference pins of the timing views' SDC, so that the flat figures count
# from the registers that the views and their latency files count from
FLAT_RUN = CORNER=$(if $(filter SS,$*),slow,fast) FUNC_SDC=$(VIEWS_SDC) FLAT_DB=$(VIEWS_LAYOUT).odb FLAT_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$*.spef \
  PORT_GROUPS=flow/port_groups.tcl $(LAYOUT) flow/handoff_flat.tcl
$(VIEWS_CHECK)/flat_%.tsv $(VIEWS_CHECK)/ports_flat_%.tsv: $(HANDOFF_SIGNOFF)/parasitics/%.spef $(HANDOFF)/timing_view.sdc $(VIEWS_SDC) \
  flow/handoff_flat.tcl flow/port_groups.tcl
	$(views_same_layout)
	@mkdir -p $(@D)
	FLAT_PINS=$(HANDOFF)/timing_view.sdc FLAT_SDC=$(@D)/flat_$*.sdc FLAT_REPORT= FLAT_CROSS= FLAT_OUT=$(@D)/flat_$*.tsv.new \
	  FLAT_PORT_SLACKS=$(@D)/ports_flat_$*.tsv.new $(FLAT_RUN) 2>&1 | tee $(@D)/flat_$*.log
	mv $(@D)/ports_flat_$*.tsv.new $(@D)/ports_flat_$*.tsv
	mv $(@D)/flat_$*.tsv.new $(@D)/flat_$*.tsv

# The port paths of the sign-off's own report at that corner timed again flat, under the project's
# SDC with the sign-off's own reference pins at that corner, taken from its effective SDC
$(VIEWS_CHECK)/cross_%.tsv: $(HANDOFF_SIGNOFF)/parasitics/%.spef $(HANDOFF_SIGNOFF)/timing/func/%/effective.sdc $(VIEWS_SDC) \
  flow/handoff_flat.tcl
	$(views_same_layout)
	@mkdir -p $(@D)
	FLAT_PINS=$(HANDOFF_SIGNOFF)/timing/func/$*/effective.sdc FLAT_SDC=$(@D)/cross_$*.sdc \
	  FLAT_REPORT=$(HANDOFF_SIGNOFF)/timing/func/$*/$(if $(filter SS,$*),setup,hold).rpt FLAT_CROSS=$@.new FLAT_OUT= \
	  $(FLAT_RUN) 2>&1 | tee $(@D)/cross_$*.log
	mv $@.new $@

# The block as its timing view in a top, under the port budgets at its pins: setup at SS on the
# slow view and hold at FF on the fast one, against the flat figures of the same ports. Every port
# is held to the tolerance, and each group's worst port is reported beside it.
TOP_CLK_PERIOD = $(shell sed -n 's/^set clk_period \([0-9.]*\)$$/\1/p' $(VIEWS_SDC))
TOP_RUN = TOP_SDC=flow/handoff_top.sdc TOP_CLK_PERIOD='$(TOP_CLK_PERIOD)' TOP_PORTS=$(VIEWS_LAYOUT).v PORT_GROUPS=flow/port_groups.tcl \
  $(STA) flow/handoff_top.tcl
handoff-top-check: $(foreach corner,SS FF,$(VIEWS_CHECK)/flat_$(corner).tsv $(VIEWS_CHECK)/ports_flat_$(corner).tsv \
  $(VIEWS_CHECK)/cross_$(corner).tsv)
	@for file in $(foreach corner,slow fast,$(DESIGN)_$(corner).lib $(DESIGN)_$(corner)_latency.tsv); do \
	  test -s $(HANDOFF)/$$file || { echo "$@: FAIL $(HANDOFF)/$$file is missing: make handoff-views writes it"; exit 1; }; \
	  test $(HANDOFF)/$$file -nt $(VIEWS_LAYOUT).odb || { echo "$@: FAIL $(HANDOFF)/$$file is older than the final layout"; exit 1; }; \
	done
	rm -f $(foreach corner,SS FF,$(VIEWS_CHECK)/top_$(corner).tsv $(VIEWS_CHECK)/ports_top_$(corner).tsv)
	CORNER=slow TOP_VIEW=$(HANDOFF)/$(DESIGN)_slow.lib TOP_LATENCY=$(HANDOFF)/$(DESIGN)_slow_latency.tsv TOP_CHECK=$(VIEWS_CHECK) \
	  TOP_OUT=$(VIEWS_CHECK)/top_SS.tsv TOP_PORT_SLACKS=$(VIEWS_CHECK)/ports_top_SS.tsv $(TOP_RUN) 2>&1 | tee $(VIEWS_CHECK)/top_SS.log
	CORNER=fast TOP_VIEW=$(HANDOFF)/$(DESIGN)_fast.lib TOP_LATENCY=$(HANDOFF)/$(DESIGN)_fast_latency.tsv TOP_CHECK=$(VIEWS_CHECK) \
	  TOP_OUT=$(VIEWS_CHECK)/top_FF.tsv TOP_PORT_SLACKS=$(VIEWS_CHECK)/ports_top_FF.tsv $(TOP_RUN) 2>&1 | tee $(VIEWS_CHECK)/top_FF.log
	python3 flow/handoff_compare.py --setup-tolerance $(TOP_SETUP_TOLERANCE) --hold-tolerance $(TOP_HOLD_TOLERANCE) \
	  $(foreach corner,SS FF,--corner $(corner) $(VIEWS_CHECK)/flat_$(corner).tsv $(VIEWS_CHECK)/top_$(corner).tsv \
	    $(VIEWS_CHECK)/ports_flat_$(corner).tsv $(VIEWS_CHECK)/ports_top_$(corner).tsv) \
	  --cross SS $(VIEWS_CHECK)/cross_SS.tsv --cross FF $(VIEWS_CHECK)/cross_FF.tsv \
	  --cross-tolerance $(FLAT_CROSS_TOLERANCE) --out $(VIEWS_CHECK)/top_check.txt

# The same check must fail on two copies of the fast view. In the first, the ing_ready delay arcs
# are scaled to 80%, which must name that group alone. In the second, the clock-to-output arcs of
# one egress output are scaled to 120%, which raises its hold slack far above the group's worst,
# so that only the check of every port can see it.
TOP_BAD_PORT = eg_desc[0]
top_bad_compare = python3 flow/handoff_compare.py --setup-tolerance $(TOP_SETUP_TOLERANCE) --hold-tolerance $(TOP_HOLD_TOLERANCE) \
  --corner FF $(VIEWS_CHECK)/flat_FF.tsv $(VIEWS_BAD)/$(1)/top_FF.tsv $(VIEWS_CHECK)/ports_flat_FF.tsv $(VIEWS_BAD)/$(1)/ports_top_FF.tsv \
  --out $(VIEWS_BAD)/$(1)/top_check.txt > $(VIEWS_BAD)/$(1)/compare.log
top_bad_run = CORNER=fast TOP_VIEW=$(VIEWS_BAD)/$(1)/$(DESIGN)_fast.lib TOP_LATENCY=$(HANDOFF)/$(DESIGN)_fast_latency.tsv \
  TOP_CHECK=$(VIEWS_BAD)/$(1) TOP_OUT=$(VIEWS_BAD)/$(1)/top_FF.tsv TOP_PORT_SLACKS=$(VIEWS_BAD)/$(1)/ports_top_FF.tsv \
  $(TOP_RUN) > $(VIEWS_BAD)/$(1)/top_FF.log 2>&1
handoff-top-check-bad: $(VIEWS_CHECK)/flat_FF.tsv $(VIEWS_CHECK)/ports_flat_FF.tsv
	@test -s $(HANDOFF)/$(DESIGN)_fast.lib || { echo "$@: FAIL $(HANDOFF)/$(DESIGN)_fast.lib is missing: make handoff-views writes it"; exit 1; }
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/group $(VIEWS_BAD)/port
	python3 flow/scale_view_arc.py $(HANDOFF)/$(DESIGN)_fast.lib --pin ing_ready --timing-type rising_edge --factor 0.8 \
	  --out $(VIEWS_BAD)/group/$(DESIGN)_fast.lib
	$(call top_bad_run,group)
	! $(call top_bad_compare,group)
	grep 'MISS' $(VIEWS_BAD)/group/compare.log
	@grep -q '^MISS FF ing_ready:' $(VIEWS_BAD)/group/compare.log || { echo "$@: FAIL ing_ready was not named"; exit 1; }
	@! grep '^MISS' $(VIEWS_BAD)/group/compare.log | grep -v '^MISS FF ing_ready[: ]' || { echo "$@: FAIL groups other than ing_ready moved"; exit 1; }
	@awk -F '\t' -v port='$(TOP_BAD_PORT)' '$$2 == port { found = 1; slack = $$4 } \
	  END { if (!found || slack == "-") { print "$@: FAIL $(TOP_BAD_PORT) has no timed flat hold slack"; exit 1 } \
	        print "$@: $(TOP_BAD_PORT) reads " slack " ps of hold flat without the credit" }' $(VIEWS_CHECK)/ports_flat_FF.tsv
	@awk -F '\t' -v port='$(TOP_BAD_PORT)' '$$1 == "eg_outputs" && ($$2 == port || $$4 == port) { exit 1 }' $(VIEWS_CHECK)/flat_FF.tsv || \
	  { echo "$@: FAIL $(TOP_BAD_PORT) is the worst port of its group, so the group check would see it too"; exit 1; }
	python3 flow/scale_view_arc.py $(HANDOFF)/$(DESIGN)_fast.lib --pin '$(TOP_BAD_PORT)' --timing-type rising_edge --factor 1.2 \
	  --out $(VIEWS_BAD)/port/$(DESIGN)_fast.lib
	$(call top_bad_run,port)
	! $(call top_bad_compare,port)
	grep 'MISS' $(VIEWS_BAD)/port/compare.log
	grep '^FF     hold  eg_outputs' $(VIEWS_BAD)/port/compare.log
	@test "$$(grep '^MISS' $(VIEWS_BAD)/port/compare.log)" = "$$(grep -F 'MISS FF eg_outputs port $(TOP_BAD_PORT):' $(VIEWS_BAD)/port/compare.log)" -a \
	  $$(grep -c '^MISS' $(VIEWS_BAD)/port/compare.log) -eq 1 || { echo "$@: FAIL the shifted port should be the only miss"; exit 1; }
	@echo "$@: the view with a scaled group arc and the view with one port's arcs scaled fail as they should"
