# Scan and X checks

CHECKS        = build/checks
CELL_MODELS   = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
MACRO_MODELS  = $(wildcard tb/models/*.v)
SCAN_NETLISTS = place final

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad
.PHONY: check-floorplan-bad-spare scan-chains-bad-spare spare-report spare-report-place spare-report-bad

# Trace each chain in a netlist, then shift through it. The kit models only the RVT cells, so
# the netlist's LVT and SLVT names are mapped onto them.
scan-sim:
	@test -n "$(CELL_MODELS)" || { echo "scan: FAIL no cell models under FLOW_HOME"; exit 1; }
	@for netlist in $(SCAN_NETLISTS); do \
	  input=$(BUILD)/$$netlist/$(DESIGN).v; run=$(CHECKS)/scan/$$netlist; \
	  test -s $$input || { echo "scan: FAIL $$input is missing"; exit 1; }; \
	  rm -rf $$run && mkdir -p $$run; \
	  python3 tests/scan/chains.py $$input --include $$run/chains.svh || exit 1; \
	  sed -e 's/_ASAP7_75t_L /_ASAP7_75t_R /g' -e 's/_ASAP7_75t_SL /_ASAP7_75t_R /g' $$input > $$run/$(DESIGN).v; \
	  $(call check_sim,scan_tb,$$run,tests/scan/scan_tb.sv $$run/$(DESIGN).v,$(CELL_MODELS) $(MACRO_MODELS)) \
	    | grep -v 'warning:' | tee $$run/scan.log || exit 1; \
	done
	@echo "scan-sim: every chain shifts in the $(SCAN_NETLISTS) netlists"

# A routed netlist with one flop's scan enable tied low must fail
SCAN_BAD = $(CHECKS)/scan/input
scan-sim-bad: scan-chains-bad-spare
	@test -s $(BUILD)/final/$(DESIGN).v || { echo "scan: FAIL $(BUILD)/final/$(DESIGN).v is missing"; exit 1; }
	@rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)/bad
	python3 tests/scan/chains.py $(BUILD)/final/$(DESIGN).v --include $(SCAN_BAD)/chains.svh \
	  --break-chain 7 --broken-netlist $(SCAN_BAD)/bad/$(DESIGN).v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-sim SCAN_NETLISTS=bad BUILD=$(SCAN_BAD) > $(SCAN_BAD)/run.log 2>&1; then \
	  tail -n 20 $(SCAN_BAD)/run.log; echo "scan-sim-bad: FAIL the broken netlist passed"; exit 1; fi
	@grep 'scan: chain 7 FAIL' $(SCAN_BAD)/run.log || { tail -n 20 $(SCAN_BAD)/run.log; \
	  echo "scan-sim-bad: FAIL no miss reported on chain 7"; exit 1; }
	@echo "scan-sim-bad: the broken netlist fails as it should"

# Control outputs from the RTL after both resets, with the kit's clock gate model
XCHECK = $(CHECKS)/xcheck
XCHECK_LIBRARIES = $(filter %_SEQ_RVT_TT_220101.v,$(CELL_MODELS)) $(MACRO_MODELS)
xcheck:
	@test -n "$(XCHECK_LIBRARIES)" || { echo "xcheck: FAIL no cell models under FLOW_HOME"; exit 1; }
	@mkdir -p $(XCHECK)
	$(call check_sim,xcheck_tb,,tests/xcheck/xcheck_tb.sv $(XCHECK_RTL),$(XCHECK_LIBRARIES)) | tee $(XCHECK)/xcheck.log

XCHECK_RTL ?= $(RTL_FILES)

# A copy of the AHB slave without the reset of hreadyout must fail
XCHECK_BAD = $(CHECKS)/xcheck/bad
xcheck-bad:
	@rm -rf $(XCHECK_BAD) && mkdir -p $(XCHECK_BAD)
	sed '0,/hreadyout   <= 1.b1;/{//d}' rtl/mre_ahb_slave.sv > $(XCHECK_BAD)/mre_ahb_slave.sv
	@! cmp -s rtl/mre_ahb_slave.sv $(XCHECK_BAD)/mre_ahb_slave.sv || { echo "xcheck-bad: FAIL the reset line was not found"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck XCHECK=$(XCHECK_BAD) \
	  XCHECK_RTL="$(patsubst rtl/mre_ahb_slave.sv,$(XCHECK_BAD)/mre_ahb_slave.sv,$(RTL_FILES))" > $(XCHECK_BAD)/run.log 2>&1; then \
	  tail -n 20 $(XCHECK_BAD)/run.log; echo "xcheck-bad: FAIL the copy without reset passed"; exit 1; fi
	@grep -q 'hreadyout FAIL' $(XCHECK_BAD)/run.log || { tail -n 20 $(XCHECK_BAD)/run.log; \
	  echo "xcheck-bad: FAIL no miss reported on hreadyout"; exit 1; }
	@grep 'xcheck: hreadyout FAIL' $(XCHECK_BAD)/run.log
	@echo "xcheck-bad: the copy without reset fails as it should"

# A small layout with a clocked spare flop (cluster 00) and one chained into chain 3 (cluster 01),
# with an untied gate input, a used spare output, a loaded spare tie, an unfixed tie and a spare
# flop of another type, as a DEF and as a netlist. Its sixteen functional chains are whole.
SPARE_CASE = tests/cases/spare_bad
SPARE_CHECKS ?= $(CHECKS)/spares
check-floorplan-bad-spare:
	@mkdir -p $(SPARE_CHECKS)
	! python3 flow/check_floorplan.py --def $(SPARE_CASE)/bad.def --plan $(SPARE_CASE)/plan.json \
	  --config flow/config.mk --lef $(CHECK_LEF) > $(SPARE_CHECKS)/check_floorplan.log
	@for miss in 'every spare flop is an SDFHx1' 'spare flops have CLK, D, SE and SI tied' 'no spare flop on a clock branch' \
	  'no spare flop on a scan chain' 'spare gates have every input tied' 'spare outputs are left open' \
	  'spare ties feed spares alone' 'every spare and spare tie is FIXED'; do \
	  grep "MISS  $$miss" $(SPARE_CHECKS)/check_floorplan.log || { echo "check-floorplan-bad-spare: no miss for '$$miss'"; exit 1; }; \
	done
	@grep -q 'pass  16 chains from scan_in' $(SPARE_CHECKS)/check_floorplan.log || \
	  { echo "check-floorplan-bad-spare: FAIL the case's functional chains did not pass"; exit 1; }
	@echo "check-floorplan-bad-spare: the bad spares fail as they should"

scan-chains-bad-spare:
	@mkdir -p $(SPARE_CHECKS)
	! python3 tests/scan/chains.py $(SPARE_CASE)/bad.v --include $(SPARE_CHECKS)/chains.svh > $(SPARE_CHECKS)/chains.log
	@grep 'scan: chain 3 FAIL spare flops on the chain: spare_c01_flop' $(SPARE_CHECKS)/chains.log || \
	  { cat $(SPARE_CHECKS)/chains.log; echo "scan-chains-bad-spare: FAIL the chained spare was not found"; exit 1; }
	@grep 'scan: FAIL spare flop spare_c00_flop: clocked by clk' $(SPARE_CHECKS)/chains.log || \
	  { cat $(SPARE_CHECKS)/chains.log; echo "scan-chains-bad-spare: FAIL the clocked spare was not found"; exit 1; }
	@echo "scan-chains-bad-spare: the clocked and the chained spare fail as they should"

# Spare cells of the placed and the routed layout: clusters, channels, reach and leakage. Power with
# and without spares needs the sign-off reports of the same layout in SPARE_POWER_REPORTS.
SPARE_CLUSTERS_MIN ?= 45
SPARE_SHARE_MIN ?= 1.5
SPARE_SHARE_MAX ?= 3
SPARE_CHANNEL_STEP ?= 40
SPARE_REACH_MAX ?= 30
SPARE_LIB = $(foreach lib,$(TYPICAL_LIB),$(if $(findstring _LVT_TT_,$(lib)),$(lib)))
SPARE_POWER_REPORTS ?=
spare_report = python3 flow/spare_report.py --def $(1) --plan $(BUILD)/floorplan/plan.json --lef $(CELL_LEF) $(MACRO_LEF) \
  --lib $(SPARE_LIB) --clusters-min $(SPARE_CLUSTERS_MIN) --share $(SPARE_SHARE_MIN) $(SPARE_SHARE_MAX) \
  --channel-step $(SPARE_CHANNEL_STEP) --reach-max $(SPARE_REACH_MAX)

SPARE_DEF ?= $(BUILD)/final/$(DESIGN).def
spare-report:
	$(call spare_report,$(SPARE_DEF)) $(addprefix --power-report ,$(SPARE_POWER_REPORTS)) \
	  | tee $(dir $(SPARE_DEF))spare_report.log

SPARE_PLACE_DEF ?= $(BUILD)/place/$(DESIGN).def
# The placed design's share is larger, because the tree and the repairs add about 13,000 cells later
spare-report-place:
	$(call spare_report,$(SPARE_PLACE_DEF)) --share $(SPARE_SHARE_MIN) 4 | tee $(dir $(SPARE_PLACE_DEF))spare_report.log

# Run the report on one bad input: $(1) case, $(2) DEF, $(3) more arguments, $(4) the miss it must name
define spare_bad_case
	@if $(call spare_report,$(2)) $(3) > $(SPARE_BAD)/$(1).log 2>&1; then tail -n 5 $(SPARE_BAD)/$(1).log; \
	  echo "spare-report-bad: FAIL the $(1) case passed"; exit 1; fi
	@grep -m 1 'FAIL.*$(4)' $(SPARE_BAD)/$(1).log | sed 's/^/spare-report-bad: $(1): /' | grep . || \
	  { tail -n 5 $(SPARE_BAD)/$(1).log; echo "spare-report-bad: FAIL the $(1) case did not report '$(4)'"; exit 1; }
endef

# The report must fail on copies of the placed layout with cluster 00's XOR taken out, every spare
# moved to the bottom row, cluster 07 unfixed, the spares renamed, the file cut short in its
# components or at its end, or missing, and on the layout itself against stricter counts
SPARE_BAD = $(SPARE_CHECKS)/report
SPARE_BAD_DEF ?= $(BUILD)/place/$(DESIGN).def
spare-report-bad:
	@rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	@grep -q '^ *- spare_c00_xor ' $(SPARE_BAD_DEF) || { echo "spare-report-bad: FAIL no spare_c00_xor in $(SPARE_BAD_DEF)"; exit 1; }
	awk '/^COMPONENTS [0-9]+ ;/ { $$2 = $$2 - 1 } !/^ *- spare_c00_xor /' $(SPARE_BAD_DEF) > $(SPARE_BAD)/xor.def
	sed -E 's/^( *- spare_[^ ]+ [^ ]+ .*\+ FIXED \( -?[0-9]+ )-?[0-9]+ /\12160 /' $(SPARE_BAD_DEF) > $(SPARE_BAD)/reach.def
	sed -E 's/^( *- spare_c07_.*\+ )FIXED /\1PLACED /' $(SPARE_BAD_DEF) > $(SPARE_BAD)/loose.def
	sed -E 's/^( *- )spare_/\1kept_/' $(SPARE_BAD_DEF) > $(SPARE_BAD)/none.def
	head -c 2000000 $(SPARE_BAD_DEF) > $(SPARE_BAD)/cut.def
	head -c -1000 $(SPARE_BAD_DEF) > $(SPARE_BAD)/end.def
	$(call spare_bad_case,xor,$(SPARE_BAD)/xor.def,,cluster c00 is incomplete: xor)
	$(call spare_bad_case,reach,$(SPARE_BAD)/reach.def,,reach .* over)
	$(call spare_bad_case,loose,$(SPARE_BAD)/loose.def,,spare cells are not FIXED)
	$(call spare_bad_case,none,$(SPARE_BAD)/none.def,,no spare cells)
	$(call spare_bad_case,cut,$(SPARE_BAD)/cut.def,,no whole COMPONENTS section)
	$(call spare_bad_case,end,$(SPARE_BAD)/end.def,,does not end with END DESIGN)
	$(call spare_bad_case,missing,$(SPARE_BAD)/missing.def,,cannot read)
	$(call spare_bad_case,clusters,$(SPARE_BAD_DEF),--clusters-min 100,fewer than 100)
	$(call spare_bad_case,share,$(SPARE_BAD_DEF),--share 1.5 2,spare share)
	$(call spare_bad_case,channel,$(SPARE_BAD_DEF),--channel-step 10,channel holds)
	@rm -f $(SPARE_BAD)/*.def
	@echo "spare-report-bad: every bad case fails as it should"
