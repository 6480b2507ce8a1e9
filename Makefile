# Spodumene-MRE

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include flow/config.mk
include tools/tools.mk
include ci.mk
include tools/checks.mk
include tests/checks.mk
include tests/mutants/mutants.mk
include flow/handoff.mk
include flow/picture.mk

export DESIGN RTL_FILES COPY_FIFO_DEPTH FUNC_SDC SHIFT_SDC BUILD THREADS
export PLATFORM_DIR TECH_LEF CELL_LEF MACRO_LEF MACRO_LIB SLOW_LIB RC_TCL SYNTH_DONT_USE PLACE_DONT_USE SETUP_DONT_USE
export CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT CHANNEL_WIDTHS CORE_MARGIN MACRO_KEEPOUT SITE TAP_CELL TAP_DISTANCE M7_RESERVED_STEP
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PLACE_SEED
export FAST_LIB TYPICAL_LIB CTS_ROOT_BUF CTS_BUF_LIST CTS_WIRE_LAYER CTS_MAX_SKEW CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_GATE_CELL
export CLOCK_SKEW_SHARE CLOCK_INSERTION_SHARE CLOCK_LEAF_MARGIN SETUP_MARGIN HOLD_MARGIN ECO_HOLD_MARGIN FILL_CELLS

.PHONY: synth floorplan pdn scan global place cts route eco gds clock-report clock-report-bad clock-slew clock-slew-bad picture-final picture-spares signoff ci-flow check-floorplan check-floorplan-bad check-vt check-vt-bad check-review check-review-bad equiv early picture FORCE

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
scan: $(BUILD)/scan/$(DESIGN).odb
global: $(BUILD)/global/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco: $(BUILD)/final/$(DESIGN).odb
gds: $(BUILD)/final/$(DESIGN).gds

# The 1.125 GHz grade's constraints are the flow's with the clk period of that grade. The file is
# committed for sign-off and its hand-off, and sdc-grades fails when it is stale.
GRADE_SDC = constraints/mre_func.sdc
grade_sdc = sed -e '1s/.*/\# Spodumene-MRE functional mode, 1.125 GHz grade. Written by make write-grade-sdc from mre_fast_func.sdc/' \
  -e 's/^set clk_period 800$$/set clk_period 889/' $(FUNC_SDC)

.PHONY: sdc-grades design-files
sdc-grades:
	@mkdir -p build/design
	$(grade_sdc) > build/design/mre_func.sdc
	@grep -q '^set clk_period 889$$' build/design/mre_func.sdc || { echo "sdc-grades: FAIL no clk period line in $(FUNC_SDC)"; exit 1; }
	@cmp -s build/design/mre_func.sdc $(GRADE_SDC) || { diff $(GRADE_SDC) build/design/mre_func.sdc; \
	  echo "sdc-grades: FAIL $(GRADE_SDC) is stale: run make write-grade-sdc"; exit 1; }
	@echo "sdc-grades: $(GRADE_SDC) is $(FUNC_SDC) at 889 ps"

write-grade-sdc:
	$(grade_sdc) > $(GRADE_SDC)

# The 1.25 GHz grade's design file: design.json with the clk period and the constraints of that grade
design-files: build/design/mre_fast.json
build/design/mre_fast.json: design.json FORCE
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); c = d["clocks"][0]; assert c["port"] == "clk"; \
	  c["period_ns"] = c["target_ns"] = 0.8; d["flow"]["sdc"] = [sys.argv[3]]; json.dump(d, open(sys.argv[2], "w"), indent=2)' \
	  $< $@.new $(FUNC_SDC)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "design file written: $@"; fi

# Record what a stage reads, and touch the record only when that content changes
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Release 1.1's floorplan with its pins, the fast grade's frozen start, built by that release's own
# make from an export of its commit (the clone needs its history). That make takes RTL_FILES,
# COPY_FIFO_DEPTH and PYTHON_EXE from the environment where they are set, so this make's exports of
# them are dropped. The make is called through a variable so that make -n only prints it.
RELEASE11_COMMIT = 9fc7df1
RELEASE11 = build/release11
RELEASE11_DEF = $(RELEASE11)/floorplan.def
release11_make = env -u RTL_FILES -u COPY_FIFO_DEPTH -u PYTHON_EXE $(MAKE) --no-print-directory

.PHONY: release11-floorplan
release11-floorplan: $(RELEASE11_DEF)

$(RELEASE11)/commit: FORCE
	@mkdir -p $(@D)
	@git rev-parse --verify '$(RELEASE11_COMMIT)^{commit}' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "release 1.1 commit: $$(cat $@)"; fi

$(RELEASE11_DEF): $(RELEASE11)/commit
	rm -rf $(RELEASE11)/src $(RELEASE11)/flow $@
	mkdir -p $(RELEASE11)/src
	git archive $$(cat $<) | tar -x -C $(RELEASE11)/src
	$(release11_make) -C $(RELEASE11)/src BUILD=$(abspath $(RELEASE11))/flow THREADS=$(THREADS) floorplan 2>&1 \
	  | tee $(RELEASE11)/make.log
	cp $(RELEASE11)/flow/floorplan/$(DESIGN).def $@

LAYOUT_VIEWS = flow/setup.tcl $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(SLOW_LIB) $(MACRO_LIB)

# Synthesis
$(BUILD)/synth/inputs.sha: $(RTL_FILES) FORCE
	$(call record_inputs,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(SLOW_LIB) $(MACRO_LIB),$(COPY_FIFO_DEPTH) $(SYNTH_DONT_USE) $(SYNTH_RUN))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages
	$(SYNTH_RUN) $(@D) $(COPY_FIFO_DEPTH) 2>&1 | tee $(@D)/synth.log
	test -s $@

# Floorplan: outline, macros, rows, taps, pins and the M7 reservation
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call record_inputs,$< $(FUNC_SDC) flow/floorplan.py flow/pins.py flow/floorplan.tcl $(LAYOUT_VIEWS),$(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_WIDTH) $(CORE_HEIGHT) $(CHANNEL_WIDTHS) $(CORE_MARGIN) $(MACRO_KEEPOUT) $(TAP_DISTANCE) $(M7_RESERVED_STEP))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	python3 flow/floorplan.py $(BUILD)/synth/$(DESIGN).v $(@D)/plan.tcl
	python3 flow/pins.py $(BUILD)/synth/$(DESIGN).v $(@D)/plan.json $(@D)/pins.tcl
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

# Power grid
$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call record_inputs,$< flow/pdn.tcl $(LAYOUT_VIEWS),)

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha
	$(LAYOUT) flow/pdn.tcl 2>&1 | tee $(@D)/pdn.log

# Scan flop swap
$(BUILD)/scan/inputs.sha: $(BUILD)/pdn/$(DESIGN).odb FORCE
	$(call record_inputs,$< flow/scan_swap.tcl $(LAYOUT_VIEWS),)

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.sha
	$(LAYOUT) flow/scan_swap.tcl 2>&1 | tee $(@D)/scan.log

# Global placement, scan stitching and the flow's checks
$(BUILD)/global/inputs.sha: $(BUILD)/scan/$(DESIGN).odb FORCE
	$(call record_inputs,$< $(FUNC_SDC) flow/place_global.tcl flow/scan_stitch.tcl $(LAYOUT_VIEWS),$(PLACE_DENSITY) $(PLACE_SEED) $(PLACE_DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(BUILD)/global/$(DESIGN).odb: $(BUILD)/global/inputs.sha
	$(LAYOUT) flow/place_global.tcl 2>&1 | tee $(@D)/global.log

# Detailed placement
$(BUILD)/place/inputs.sha: $(BUILD)/global/$(DESIGN).odb FORCE
	$(call record_inputs,$< $(FUNC_SDC) flow/place.tcl flow/spares.tcl flow/spare_plan.py $(LAYOUT_VIEWS),$(PLACE_DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SPARE_PLAN_ARGS))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	python3 flow/spare_plan.py $(BUILD)/global/$(DESIGN).def $(BUILD)/floorplan/plan.json $(@D)/spare_plan.tcl \
	  $(SPARE_PLAN_ARGS) 2>&1 | tee $(@D)/spare_plan.log
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(@D)/place.log

LAYOUT_CORNERS = flow/setup_corners.tcl $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(SLOW_LIB) $(FAST_LIB) $(MACRO_LIB) flow/constraints.tcl

# Clock trees, then setup and hold repair at both corners
$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call record_inputs,$< $(FUNC_SDC) flow/cts.tcl $(LAYOUT_CORNERS),$(CTS_ROOT_BUF) $(CTS_BUF_LIST) $(CTS_WIRE_LAYER) $(CTS_MAX_SKEW) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_GATE_CELL) $(SETUP_DONT_USE) $(SETUP_MARGIN) $(HOLD_MARGIN))

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(@D)/cts.log

# Global route, antenna repair, detailed route and fill
$(BUILD)/route/inputs.sha: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call record_inputs,$< $(FUNC_SDC) flow/route.tcl $(LAYOUT_CORNERS),$(SETUP_DONT_USE) $(SETUP_MARGIN) $(HOLD_MARGIN) $(FILL_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	$(LAYOUT) flow/route.tcl 2>&1 | tee $(@D)/route.log

# ECO on the routed database: incremental hold and slew repair with an incremental route
$(BUILD)/final/inputs.sha: $(BUILD)/route/$(DESIGN).odb FORCE
	$(call record_inputs,$< $(FUNC_SDC) flow/eco.tcl $(LAYOUT_CORNERS),$(ECO_HOLD_MARGIN) $(FILL_CELLS) $(CTS_BUF_LIST) $(CLOCK_SKEW_SHARE) $(CLOCK_LEAF_MARGIN))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	$(LAYOUT) flow/eco.tcl 2>&1 | tee $(@D)/eco.log

# GDS merge with the cells kept as instances
GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final/$(DESIGN).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --top $(DESIGN) --out $@ 2>&1 | tee $(@D)/gds.log

# Clock skew and insertion delay of the final layout at each sign-off corner, against the shares of
# the clk period in CLOCK_SDC
CLOCK_REPORT_DB ?= $(BUILD)/final/$(DESIGN).odb
CLOCK_SDC ?= $(FUNC_SDC)
clock-report: $(BUILD)/final/$(DESIGN).odb
	for corner in slow typical fast; do \
	  CORNER=$$corner CLOCK_SDC=$(CLOCK_SDC) CLOCK_DB=$(CLOCK_REPORT_DB) $(LAYOUT) flow/clock_report.tcl 2>&1 \
	    | tee $(dir $(CLOCK_REPORT_DB))clock_$(basename $(notdir $(CLOCK_SDC)))_$$corner.log || exit 1; \
	done
	@echo "clock-report: every corner passed against $(CLOCK_SDC)"

# The same report must fail on a tree with one sink moved far off its branch
clock-report-bad: $(BUILD)/cts/$(DESIGN).odb
	$(LAYOUT) flow/clock_bad.tcl
	! CORNER=slow CLOCK_SDC=$(FUNC_SDC) CLOCK_DB=$(BUILD)/clock_bad.odb $(LAYOUT) flow/clock_report.tcl > $(BUILD)/clock_report_bad.log 2>&1
	grep 'MISS' $(BUILD)/clock_report_bad.log
	@echo "clock-report-bad: the bad tree fails as it should"

# Clock slew at every pin of both trees, in each mode at each sign-off corner, against the SDC's
# clock-path limit
CLOCK_SLEW_DB ?= $(BUILD)/final/$(DESIGN).odb
CLOCK_SLEW_SDCS ?= $(FUNC_SDC) $(SHIFT_SDC)
CLOCK_SLEW_LOGS ?= $(BUILD)/final
clock-slew: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(CLOCK_SLEW_LOGS)
	for sdc in $(CLOCK_SLEW_SDCS); do \
	  for corner in slow typical fast; do \
	    CORNER=$$corner CLOCK_SDC=$$sdc CLOCK_DB=$(CLOCK_SLEW_DB) $(LAYOUT) flow/clock_slew.tcl 2>&1 \
	      | tee $(CLOCK_SLEW_LOGS)/clock_slew_$$(basename $$sdc .sdc)_$$corner.log || exit 1; \
	  done; \
	done
	@echo "clock-slew: every pin within the limit in every mode and corner"

# The same check must fail on the placed tree with one leaf buffer swapped to the weakest size.
# The placed tree is used because a swap on the routed one leaves the leaf net open.
clock-slew-bad: $(BUILD)/cts/$(DESIGN).odb
	@mkdir -p $(BUILD)/clock_slew_bad
	CLOCK_DB=$(BUILD)/cts/$(DESIGN).odb CLOCK_BAD_DB=$(BUILD)/clock_slew_bad/$(DESIGN).odb $(LAYOUT) flow/clock_slew_bad.tcl
	! $(MAKE) --no-print-directory clock-slew CLOCK_SLEW_DB=$(BUILD)/clock_slew_bad/$(DESIGN).odb CLOCK_SLEW_SDCS=$(FUNC_SDC) \
	  CLOCK_SLEW_LOGS=$(BUILD)/clock_slew_bad > $(BUILD)/clock_slew_bad/run.log 2>&1
	grep -m 3 'MISS clock' $(BUILD)/clock_slew_bad/run.log
	@echo "clock-slew-bad: the weakened tree fails as it should"

# Sign-off of the layout at 800 ps as mre_fast and at 889 ps as mre, then the project's own checks,
# the clock ones at both grades. Everything runs before any verdict is taken. Scan shift runs once,
# because both grades shift at the 10 ns shift clock. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_LOGS = build/signoff
SIGNOFF_CONFIGS = fast:mre_fast full:mre
submake = $(MAKE) --no-print-directory
signoff: gds design-files sdc-grades release11-floorplan
	@mkdir -p $(SIGNOFF_LOGS)
	verdict=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$${config#*:}.toml --out $(SIGNOFF_LOGS)/$${config%%:*} $(SIGNOFF_ARGS) 2>&1 \
	    | tee $(SIGNOFF_LOGS)/$${config%%:*}.log || verdict=1; \
	done; \
	$(submake) clock-report CLOCK_SDC=$(FUNC_SDC) || verdict=1; \
	$(submake) clock-report CLOCK_SDC=$(GRADE_SDC) || verdict=1; \
	$(submake) clock-slew CLOCK_SLEW_SDCS="$(FUNC_SDC) $(GRADE_SDC) $(SHIFT_SDC)" || verdict=1; \
	$(submake) check-floorplan || verdict=1; \
	$(submake) check-vt || verdict=1; \
	$(submake) scan-sim || verdict=1; \
	$(submake) spare-report-place || verdict=1; \
	$(submake) spare-report SPARE_POWER_REPORTS="$(SIGNOFF_LOGS)/fast/report.json $(SIGNOFF_LOGS)/full/report.json" || verdict=1; \
	$(submake) xcheck || verdict=1; \
	$(submake) mutant-proofs || verdict=1; \
	$(submake) check-review || verdict=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	  tail -n 1 $(SIGNOFF_LOGS)/$${config%%:*}.log | grep '^SIGNOFF PASS' || { echo "signoff: $${config#*:} did not pass"; verdict=1; }; \
	done; \
	test $$verdict -eq 0

# Floorplan and scan targets on the placed design
CHECK_LEF = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	python3 flow/check_floorplan.py --def $(BUILD)/place/$(DESIGN).def --plan $(BUILD)/floorplan/plan.json \
	  --config flow/config.mk --lef $(CHECK_LEF) | tee $(BUILD)/check_floorplan.log

# The same check must fail on a bad floorplan, naming each kind of miss
BAD_CASE = tests/cases/floorplan_bad
check-floorplan-bad:
	@mkdir -p $(BUILD)
	! python3 flow/check_floorplan.py --def $(BAD_CASE)/bad.def --plan $(BAD_CASE)/plan.json \
	  --config flow/config.mk --lef $(CHECK_LEF) > $(BUILD)/check_floorplan_bad.log
	@for miss in 'starting utilization' 'east-west, about 1.6:1' 'frozen outline' 'is not turned' 'keep-out' 'on the west edge' 'every flop is a scan flop' \
	  'chains from scan_in' 'every third M7 track'; do \
	  grep -q "MISS.*$$miss" $(BUILD)/check_floorplan_bad.log || { echo "check-floorplan-bad: no miss for '$$miss'"; exit 1; }; \
	done
	@echo "check-floorplan-bad: the bad case fails as it should"

# SLVT share of the routed design's cells
VT_MAX_SLVT = 25
VT_DEF ?= $(BUILD)/final/$(DESIGN).def
check-vt: $(BUILD)/final/$(DESIGN).odb
	python3 flow/check_vt.py --def $(VT_DEF) --max-slvt $(VT_MAX_SLVT) | tee $(dir $(VT_DEF))check_vt.log

# The same check must fail on the routed DEF with its LVT cells renamed SLVT
check-vt-bad: $(BUILD)/final/$(DESIGN).odb
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(BUILD)/final/$(DESIGN).def > $(BUILD)/check_vt_bad.def
	! python3 flow/check_vt.py --def $(BUILD)/check_vt_bad.def --max-slvt $(VT_MAX_SLVT) > $(BUILD)/check_vt_bad.log
	grep 'FAIL SLVT share' $(BUILD)/check_vt_bad.log
	@echo "check-vt-bad: the bad case fails as it should"

# Each row of the design review against the last whole sign-off of both grades and the clock report
REVIEW_FAST_REPORT ?= build/signoff/fast/report.json
REVIEW_REPORT ?= build/signoff/full/report.json
REVIEW_ARGS = --review $(1) --design build/design/mre_fast.json --report $(REVIEW_FAST_REPORT) \
  --design design.json --report $(REVIEW_REPORT) \
  $(foreach sdc,$(FUNC_SDC) $(GRADE_SDC),$(foreach corner,slow typical fast,\
    --log 'the clock report=$(BUILD)/final/clock_$(basename $(notdir $(sdc)))_$(corner).log')) \
  $(foreach stage,place final,--log 'the spare report=$(BUILD)/$(stage)/spare_report.log' \
    --log 'the scan shift=$(CHECKS)/scan/$(stage)/scan.log') \
  --log 'the floorplan check=$(BUILD)/check_floorplan.log'
check-review: build/design/mre_fast.json
	@mkdir -p $(BUILD)
	python3 tests/review/check_review.py $(call REVIEW_ARGS,doc/design_review.rst) | tee $(BUILD)/check_review.log

# The same check must fail on a row that names a run the bench does not have
check-review-bad: build/design/mre_fast.json
	@mkdir -p $(BUILD)
	sed 's/``drain``/``unlink``/' doc/design_review.rst > $(BUILD)/review_bad.rst
	! python3 tests/review/check_review.py $(call REVIEW_ARGS,$(BUILD)/review_bad.rst) > $(BUILD)/check_review_bad.log
	grep 'MISS E1.*unlink: not a bench run' $(BUILD)/check_review_bad.log
	@echo "check-review-bad: the bad case fails as it should"

# Sign-off's early checks on the placed design
early: $(BUILD)/place/$(DESIGN).odb build/design/mre_fast.json
	signoff run signoff/mre_fast.toml --early $(BUILD)/place/$(DESIGN).def --out $(BUILD)/early | tee $(BUILD)/early.log
	tail -n 1 $(BUILD)/early.log | grep -q '^SIGNOFF PARTIAL'

# Pictures of the floorplan and of the placed design, at PICTURE_RESOLUTION um a pixel
PICTURE_RESOLUTION ?= 0.2
export PICTURE_RESOLUTION
picture: $(BUILD)/floorplan/$(DESIGN).odb $(BUILD)/place/$(DESIGN).odb
	for stage in floorplan place; do \
	  PICTURE_DEF=$(BUILD)/$$stage/$(DESIGN).def PICTURE=$(BUILD)/$$stage/$(DESIGN).png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl || exit 1; \
	done

# Picture of the spare clusters on the routed design
picture-spares: $(BUILD)/final/$(DESIGN).odb
	$(PYTHON_EXE) flow/picture_spares.py --def $(BUILD)/final/$(DESIGN).def --lef $(CELL_LEF) $(MACRO_LEF) \
	  --out $(BUILD)/final/spares.png

# Picture of the routed design
picture-final: $(BUILD)/final/$(DESIGN).odb
	PICTURE_DEF=$(BUILD)/final/$(DESIGN).def PICTURE=$(BUILD)/final/$(DESIGN).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl

# The flow through placement and its checks
ci-flow: sdc-grades check-floorplan-bad check-floorplan-bad-spare scan-chains-bad-spare place check-floorplan \
  spare-report-place spare-report-bad equiv early

# Equivalence of the flow's last netlist with the RTL
EQUIV_NETLIST ?= $(BUILD)/place/$(DESIGN).v
equiv: $(BUILD)/place/$(DESIGN).odb
	$(EQUIV_RUN) $(EQUIV_NETLIST) $(BUILD)/synth/stages $(BUILD)/equiv 2>&1 | tee $(BUILD)/equiv.log

FORCE:
