# Hand-off views and bus plan

# The final layout and its sign-off at 800 ps (mre_fast). The layout is the same for both grades,
# and only the constraints differ. Earlier releases' views rebuild from their commits.
HANDOFF_LAYOUT = $(BUILD)/final
HANDOFF_SIGNOFF = build/signoff/fast
HANDOFF = $(BUILD)/handoff

HANDOFF_VIEWS = $(DESIGN).gds $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_slow_latency.tsv \
  $(DESIGN)_fast_latency.tsv $(DESIGN).v $(DESIGN).pg.v $(DESIGN)_slow.spef $(DESIGN)_fast.spef \
  $(DESIGN)_fast_func.sdc $(DESIGN)_func.sdc $(DESIGN)_shift.sdc timing_view.sdc

include flow/handoff_sdc.mk
include flow/views.mk
include flow/abstract.mk

.PHONY: handoff handoff-netlists handoff-bad bus-plan bus-plan-bad

# Inner makes take the layout as the outer one left it. Make hands no -o down, and without it each
# inner make would check the whole flow chain again and rebuild it after any change to its inputs.
HANDOFF_INNER = --no-print-directory -o $(HANDOFF_LAYOUT)/$(DESIGN).odb -o $(HANDOFF_LAYOUT)/$(DESIGN).gds

# Every view of the final layout, each checked against the block's own sign-off. The views rest on
# the sign-off's extraction, so the sign-off must have run on this layout first. Every check runs
# before any is judged.
handoff: $(HANDOFF_LAYOUT)/$(DESIGN).odb $(HANDOFF_LAYOUT)/$(DESIGN).gds
	@mkdir -p $(HANDOFF)
	rm -f $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	cp $(HANDOFF_LAYOUT)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).gds
	$(MAKE) $(HANDOFF_INNER) handoff-netlists handoff-sdc
	$(MAKE) $(HANDOFF_INNER) handoff-views abstract
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF)/$$view || { echo "handoff: FAIL $(HANDOFF)/$$view is missing or empty"; exit 1; }; \
	done
	@verdict=0; \
	for check in handoff-sdc-check abstract-check handoff-top-check; do \
	  $(MAKE) $(HANDOFF_INNER) $$check || { echo "handoff: FAIL $$check"; verdict=1; }; \
	done; \
	test $$verdict -eq 0
	@ls -l $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	@echo "handoff: every view is in $(HANDOFF) and matches the block's sign-off"

# Netlists for timing and simulation, and for LVS with every cell and its supplies
handoff-netlists: $(HANDOFF_LAYOUT)/$(DESIGN).odb
	@mkdir -p $(HANDOFF)
	HANDOFF=$(HANDOFF) HANDOFF_DB=$(HANDOFF_LAYOUT)/$(DESIGN).odb $(LAYOUT) flow/handoff.tcl 2>&1 | tee $(HANDOFF)/handoff_netlists.log

# Each hand-off check must fail on its bad input
handoff-bad: handoff-sdc-check-bad handoff-sdc-check-bad-spare abstract-check-bad handoff-top-check-bad
	@echo "handoff-bad: every hand-off check fails on its bad input"

# The plan of the wide buses from the final layout, timed on the sign-off parasitics where they
# belong to this layout, else on the router's own extraction
bus-plan: $(HANDOFF_LAYOUT)/$(DESIGN).odb
	@mkdir -p $(HANDOFF)
	@spef=; \
	if test -s $(HANDOFF_SIGNOFF)/parasitics/SS.spef && cmp -s $(HANDOFF_SIGNOFF)/layout/final.def $(HANDOFF_LAYOUT)/$(DESIGN).def; then \
	  spef=$(HANDOFF_SIGNOFF)/parasitics/SS.spef; echo "bus-plan: timing on $$spef"; \
	else \
	  echo "bus-plan: no sign-off parasitics of this layout, so the wires are extracted here"; \
	fi; \
	BUS_PLAN_INPUT=$(HANDOFF_LAYOUT)/$(DESIGN).odb BUS_PLAN_SPEF=$$spef BUS_PLAN_OUT=$(HANDOFF)/bus_plan.rst \
	  BUS_PLAN_RUN="commit $$(git rev-parse --short HEAD)$$(git status --porcelain -- rtl flow constraints | grep -q . && echo ' with local changes'), $(HANDOFF_LAYOUT)/$(DESIGN).odb of $$(date -u -r $(HANDOFF_LAYOUT)/$(DESIGN).odb '+%Y-%m-%d %H:%M UTC')" \
	  $(LAYOUT) flow/bus_plan.tcl 2>&1 | tee $(HANDOFF)/bus_plan.log
	@test -s $(HANDOFF)/bus_plan.rst || { echo "bus-plan: FAIL no plan written"; exit 1; }
	@echo "bus-plan: wrote $(HANDOFF)/bus_plan.rst"

# The same plan must fail on a copy of the final DEF whose descriptor buffer read nets have lost
# their wires. Cutting the nets themselves would not do, because the router's reader stops at
# any pin or net that it leaves open.
BUS_PLAN_BAD = $(dir $(HANDOFF))busplan
BUS_PLAN_CUT = ( u_editor.u_desc.u_macro rdata_out
bus-plan-bad: $(HANDOFF_LAYOUT)/$(DESIGN).odb
	@mkdir -p $(BUS_PLAN_BAD)
	rm -f $(BUS_PLAN_BAD)/bus_plan.rst
	awk -v cut='$(BUS_PLAN_CUT)' ' \
	  /^NETS / { nets = 1; print; next } \
	  /^END NETS/ { nets = 0 } \
	  !nets { print; next } \
	  { record = record $$0 "\n" } \
	  / ;$$/ { if (index(record, cut) && sub(/\n *\+ ROUTED .*/, " ;\n", record)) cut_nets++; printf "%s", record; record = "" } \
	  END { print "bus-plan-bad: " cut_nets + 0 " nets lost their wires" > "/dev/stderr"; exit cut_nets == 0 }' \
	  $(HANDOFF_LAYOUT)/$(DESIGN).def > $(BUS_PLAN_BAD)/bad.def
	! BUS_PLAN_INPUT=$(BUS_PLAN_BAD)/bad.def BUS_PLAN_SPEF= BUS_PLAN_OUT=$(BUS_PLAN_BAD)/bus_plan.rst BUS_PLAN_RUN="bad case" \
	  $(LAYOUT) flow/bus_plan.tcl > $(BUS_PLAN_BAD)/bus_plan.log 2>&1
	grep "MISS Copy descriptor" $(BUS_PLAN_BAD)/bus_plan.log | head -n 3
	grep "bus plan: .* misses, no plan written" $(BUS_PLAN_BAD)/bus_plan.log
	@test ! -e $(BUS_PLAN_BAD)/bus_plan.rst || { echo "bus-plan-bad: FAIL a plan was written"; exit 1; }
	@echo "bus-plan-bad: the copy without wires fails as it should"
