# Scan and X checks

CHECKS        = build/checks
CELL_MODELS   = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
MACRO_MODELS  = $(wildcard tb/models/*.v)
SCAN_NETLISTS = place final

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad
.PHONY: check-floorplan-bad-spare scan-chains-bad-spare spare-report spare-report-place spare-report-bad spare-report-used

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

# SPARE_USED names the spares that a metal change uses, separated by commas, for another layout in
# SPARE_DEF. Every other spare must still be tied.
SPARE_DEF ?= $(BUILD)/final/$(DESIGN).def
SPARE_USED ?=
SPARE_LOG ?= $(dir $(SPARE_DEF))spare_report.log
spare-report:
	$(call spare_report,$(SPARE_DEF)) $(if $(SPARE_USED),--used $(SPARE_USED)) \
	  $(addprefix --power-report ,$(SPARE_POWER_REPORTS)) | tee $(SPARE_LOG)

SPARE_PLACE_DEF ?= $(BUILD)/place/$(DESIGN).def
SPARE_PLACE_LOG ?= $(dir $(SPARE_PLACE_DEF))spare_report.log
# The placed design's share is larger, because the tree and the repairs add about 13,000 cells later
spare-report-place:
	$(call spare_report,$(SPARE_PLACE_DEF)) --share $(SPARE_SHARE_MIN) 4 | tee $(SPARE_PLACE_LOG)

# Copy a DEF with spare pins taken off their tie nets: each input of $(1) (cell/pin) onto a signal net
# of its own, each output of $(2) onto a new net that takes one scan input from an existing net, and
# each pin of $(3) left on no net. $(4) is the DEF read and $(5) the copy.
spare_edit = awk -v inputs='$(1)' -v outputs='$(2)' -v removed='$(3)' ' \
  BEGIN { n = split(inputs, pending, " "); m = split(outputs, driven, " "); r = split(removed, dropped, " ") } \
  /^NETS [0-9]+ ;/ { $$2 = $$2 + m; nets = 1 } \
  /^END NETS/ && nets { for (k = 1; k <= m; k++) { split(driven[k], part, "/"); \
    print "    - eco_" part[1] "_" part[2] " ( " part[1] " " part[2] " ) " load[k] " + USE SIGNAL ;" }; nets = 0 } \
  nets { for (k = 1; k <= n; k++) { split(pending[k], part, "/"); found += gsub("[(] " part[1] " " part[2] " [)] ?", "") } \
    for (k = 1; k <= r; k++) { split(dropped[k], part, "/"); found += gsub("[(] " part[1] " " part[2] " [)] ?", "") } \
    if ($$1 == "-" && $$2 !~ /^spare_/ && $$3 == "(" && $$4 != "PIN") { \
      if (taken < n) { taken++; split(pending[taken], part, "/"); sub(/^ *- [^ ]+ /, "&( " part[1] " " part[2] " ) ") } \
      else if (loads < m && match($$0, /[(] [^ ]+ SI [)] /) && gsub(/[(]/, "(") >= 3) { loads++; \
        load[loads] = substr($$0, RSTART, RLENGTH - 1); $$0 = substr($$0, 1, RSTART - 1) substr($$0, RSTART + RLENGTH) } } } \
  { print } \
  END { if (taken < n || loads < m || found != n + r) { print "spare edit: FAIL not every pin was moved" > "/dev/stderr"; exit 1 } }' \
  $(4) > $(5)

# A copy of the routed layout in which spare_c35_nor0 takes two signal nets and drives a new one must
# pass, and name the net on each of its pins
SPARE_ROUTED_DEF ?= $(firstword $(wildcard $(BUILD)/final/$(DESIGN).def) $(BUILD)/place/$(DESIGN).def)
SPARE_USE_CASE = $(SPARE_CHECKS)/used
spare-report-used:
	@test -s $(SPARE_ROUTED_DEF) || { echo "spare-report-used: FAIL $(SPARE_ROUTED_DEF) is missing"; exit 1; }
	@rm -rf $(SPARE_USE_CASE) && mkdir -p $(SPARE_USE_CASE)
	@echo "spare-report-used: spare_c35_nor0 connected in a copy of $(SPARE_ROUTED_DEF)"
	$(call spare_edit,spare_c35_nor0/A spare_c35_nor0/B,spare_c35_nor0/Y,,$(SPARE_ROUTED_DEF),$(SPARE_USE_CASE)/used.def)
	$(call spare_report,$(SPARE_USE_CASE)/used.def) --used spare_c35_nor0 > $(SPARE_USE_CASE)/report.log 2>&1 || \
	  { tail -n 20 $(SPARE_USE_CASE)/report.log; echo "spare-report-used: FAIL the report failed on the used spare"; exit 1; }
	@grep -E '^spares: used spare_c35_nor0 \(NOR2x1_ASAP7_75t_L\): A [^ (]+, B [^ (]+, Y eco_spare_c35_nor0_Y$$' \
	  $(SPARE_USE_CASE)/report.log || { echo "spare-report-used: FAIL the used spare's pins were not named"; exit 1; }
	@grep '^spares: ties: ' $(SPARE_USE_CASE)/report.log
	@rm -f $(SPARE_USE_CASE)/used.def
	@echo "spare-report-used: the used spare passes"

# Run the report on one bad input: $(1) case, $(2) DEF, $(3) more arguments, $(4) the miss it must name
define spare_bad_case
	@if $(call spare_report,$(2)) $(3) > $(SPARE_BAD)/$(1).log 2>&1; then tail -n 5 $(SPARE_BAD)/$(1).log; \
	  echo "spare-report-bad: FAIL the $(1) case passed"; exit 1; fi
	@grep -m 1 'FAIL.*$(4)' $(SPARE_BAD)/$(1).log | sed 's/^/spare-report-bad: $(1): /' | grep . || \
	  { tail -n 5 $(SPARE_BAD)/$(1).log; echo "spare-report-bad: FAIL the $(1) case did not report '$(4)'"; exit 1; }
endef

# The report must fail on copies of the placed layout with cluster 00's XOR taken out, every spare
# moved to the bottom row, cluster 07 unfixed, the spares renamed, the file cut short in its
# components or at its end, or missing, and on the layout itself against stricter counts. On copies
# of the routed layout it must fail on a spare input on a signal net, a spare output on a net, a
# spare on another cluster's tie, a used spare that is still tied or has an open input or output, a
# used name that is no spare, both NOR2s of cluster 35 used, and a NETS section cut short or
# unended. A clean checkout has only the placed layout, and then those copies are made from it.
SPARE_BAD = $(SPARE_CHECKS)/report
SPARE_BAD_DEF ?= $(BUILD)/place/$(DESIGN).def
SPARE_BAD_PAIR = spare_c35_nor0,spare_c35_nor1
spare-report-bad: spare-report-used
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
	@echo "spare-report-bad: net cases on copies of $(SPARE_ROUTED_DEF)"
	$(call spare_edit,spare_c10_xor/A,,,$(SPARE_ROUTED_DEF),$(SPARE_BAD)/input.def)
	$(call spare_bad_case,input,$(SPARE_BAD)/input.def,,spare_c10_xor is not tied off as a spare: A on _)
	@rm -f $(SPARE_BAD)/input.def
	$(call spare_edit,,spare_c12_inv0/Y,,$(SPARE_ROUTED_DEF),$(SPARE_BAD)/output.def)
	$(call spare_bad_case,output,$(SPARE_BAD)/output.def,,spare_c12_inv0 is not tied off as a spare: Y on eco_)
	@rm -f $(SPARE_BAD)/output.def
	sed -E -e 's/ \( spare_c21_inv0 A \)//' -e 's/^( *- spare_c20_lo0 )/\1( spare_c21_inv0 A ) /' $(SPARE_ROUTED_DEF) > $(SPARE_BAD)/cluster.def
	$(call spare_bad_case,cluster,$(SPARE_BAD)/cluster.def,,spare tie spare_c20_tie0 does not hold its own cluster)
	@grep 'FAIL spare_c21_inv0 is not tied off as a spare: A on spare_c20_lo0' $(SPARE_BAD)/cluster.log
	@rm -f $(SPARE_BAD)/cluster.def
	$(call spare_bad_case,tied,$(SPARE_ROUTED_DEF),--used spare_c38_nor1,used spare spare_c38_nor1 is still tied: A on spare_c38_lo0)
	$(call spare_edit,spare_c35_nor0/A,spare_c35_nor0/Y,spare_c35_nor0/B,$(SPARE_ROUTED_DEF),$(SPARE_BAD)/open_input.def)
	$(call spare_bad_case,open_input,$(SPARE_BAD)/open_input.def,--used spare_c35_nor0,used spare spare_c35_nor0 has an open input: B)
	@rm -f $(SPARE_BAD)/open_input.def
	$(call spare_edit,spare_c35_nor0/A spare_c35_nor0/B,,,$(SPARE_ROUTED_DEF),$(SPARE_BAD)/open_output.def)
	$(call spare_bad_case,open_output,$(SPARE_BAD)/open_output.def,--used spare_c35_nor0,used spare spare_c35_nor0 has an open output: Y)
	@rm -f $(SPARE_BAD)/open_output.def
	$(call spare_bad_case,name,$(SPARE_ROUTED_DEF),--used spare_c35_nor2,spare_c35_nor2 in the used list is not a spare)
	$(call spare_edit,spare_c35_nor0/A spare_c35_nor0/B spare_c35_nor1/A spare_c35_nor1/B,spare_c35_nor0/Y spare_c35_nor1/Y,,$(SPARE_ROUTED_DEF),$(SPARE_BAD)/pair.def)
	$(call spare_bad_case,pair,$(SPARE_BAD)/pair.def,--used $(SPARE_BAD_PAIR),reach .* over)
	@grep '^spares: cluster c35 is incomplete after the used spares: no free nor$$' $(SPARE_BAD)/pair.log
	@rm -f $(SPARE_BAD)/pair.def
	awk '/^NETS [0-9]+ ;/ { nets = 1 } nets && /^ *- / && ++count > 20000 { print "END NETS"; print "END DESIGN"; exit } { print }' \
	  $(SPARE_ROUTED_DEF) > $(SPARE_BAD)/nets_cut.def
	$(call spare_bad_case,nets_cut,$(SPARE_BAD)/nets_cut.def,,20000 nets read of)
	@rm -f $(SPARE_BAD)/nets_cut.def
	grep -v '^END NETS' $(SPARE_ROUTED_DEF) > $(SPARE_BAD)/nets_end.def
	$(call spare_bad_case,nets_end,$(SPARE_BAD)/nets_end.def,,no whole NETS section)
	@rm -f $(SPARE_BAD)/nets_end.def
	@echo "spare-report-bad: every bad case fails as it should"
