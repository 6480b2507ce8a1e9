# Scan and X checks

CHECKS        = build/checks
CELL_MODELS   = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
MACRO_MODELS  = $(wildcard tb/models/*.v)
SCAN_NETLISTS = place final

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad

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
scan-sim-bad:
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
