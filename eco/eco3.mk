# ECO 3 on release 2.1: keep TTL (profile bit 53) on V1 to M4

# The change, its patched copy and its equivalence reference are 2.2's, so 2.3 shares ECO 2's copy
# and synthesis. Only the wiring is its own.
ECO3          = build/eco3
ECO3_START    = $(ECO2_START)
ECO3_LAYERS   = M2-M4

.PHONY: eco3-layout eco3-gds

ifeq ($(filter $(BUILD),$(ECO2) $(ECO3)),)

# Each stage keeps its database, so that a change to one script reruns that stage and those after:
# the netlist change, the branch and the changed nets routed on M2 to M4 with every other wire held,
# the splice into the changed DEF, then the database, netlist and parasitics
ECO3_LAYOUT = $(ECO3)/final
eco3-layout: $(ECO3_LAYOUT)/$(DESIGN).odb
eco3-gds: $(ECO3_LAYOUT)/$(DESIGN).gds

$(ECO3_LAYOUT)/netlist.sha: $(ECO3_START) FORCE
	$(call record_inputs,$(ECO3_START) flow/eco3_netlist.tcl $(STAGE_HOOKS)/eco3.tcl,)

$(ECO3_LAYOUT)/netlist.def: $(ECO3_LAYOUT)/netlist.sha
	rm -f $(addprefix $(@D)/,netlist.odb netlist.def changed_nets.txt branch_net.txt used_spares.txt)
	ECO3_START=$(ECO3_START) ECO3_OUT=$(@D) $(LAYOUT) flow/eco3_netlist.tcl 2>&1 | tee $(@D)/netlist.log
	test -s $@

$(ECO3_LAYOUT)/route.sha: $(ECO3_LAYOUT)/netlist.def FORCE
	$(call record_inputs,$(ECO3_LAYOUT)/netlist.def flow/eco3_route.tcl $(STAGE_HOOKS)/eco3_route.tcl,$(ECO3_LAYERS))

$(ECO3_LAYOUT)/route.def: $(ECO3_LAYOUT)/route.sha
	rm -f $@ $(@D)/drc.rpt
	ECO3_OUT=$(@D) ECO3_LAYERS=$(ECO3_LAYERS) $(LAYOUT) flow/eco3_route.tcl 2>&1 | tee $(@D)/route.log
	test -s $@

$(ECO3_LAYOUT)/$(DESIGN).def: $(ECO3_LAYOUT)/route.def flow/eco3_splice.py
	rm -f $@
	python3 flow/eco3_splice.py --start $(ECO3_START:.odb=.def) --netlist $(@D)/netlist.def --routed $(@D)/route.def \
	  --nets $(@D)/changed_nets.txt --branch $$(cat $(@D)/branch_net.txt) --out $@ 2>&1 | tee $(@D)/splice.log
	test -s $@

$(ECO3_LAYOUT)/final.sha: $(ECO3_LAYOUT)/$(DESIGN).def FORCE
	$(call record_inputs,$(ECO3_LAYOUT)/$(DESIGN).def flow/eco3_final.tcl $(STAGE_HOOKS)/eco3_final.tcl $(FUNC_SDC) $(LAYOUT_CORNERS),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(ECO3_LAYOUT)/$(DESIGN).odb: $(ECO3_LAYOUT)/final.sha
	rm -f $(addprefix $(@D)/,$(DESIGN).odb $(DESIGN).v $(DESIGN).spef)
	BUILD=$(ECO2) ECO3_OUT=$(@D) $(LAYOUT) flow/eco3_final.tcl 2>&1 | tee $(@D)/final.log
	test -s $@

$(ECO3_LAYOUT)/$(DESIGN).gds: $(ECO3_LAYOUT)/$(DESIGN).odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO3_LAYOUT)/$(DESIGN).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --top $(DESIGN) --out $@ 2>&1 | tee $(@D)/gds.log

endif

# The splice must fail on a branch wire moved up to M5, on a changed old segment of rd_out[53]'s net
# and on a session without the tap pin
ECO3_SPLICE_BAD = $(ECO3)/splice_bad
ECO3_SPLICE = python3 flow/eco3_splice.py --start $(ECO3_START:.odb=.def) --nets $(ECO3_LAYOUT)/changed_nets.txt \
  --branch $$(cat $(ECO3_LAYOUT)/branch_net.txt)
.PHONY: eco3-splice-bad
eco3-splice-bad:
	@rm -rf $(ECO3_SPLICE_BAD) && mkdir -p $(ECO3_SPLICE_BAD)
	sed '0,/^      NEW M4 ( 183897 147036 ) ( 213669 \* )$$/s//      NEW M5 ( 183897 147036 ) ( 213669 * )/' \
	  $(ECO3_LAYOUT)/route.def > $(ECO3_SPLICE_BAD)/m5.def
	! $(ECO3_SPLICE) --netlist $(ECO3_LAYOUT)/netlist.def --routed $(ECO3_SPLICE_BAD)/m5.def --out $(ECO3_SPLICE_BAD)/out.def \
	  > $(ECO3_SPLICE_BAD)/m5.log
	grep 'FAIL net _08882_: wire on M5 outside M2-M4' $(ECO3_SPLICE_BAD)/m5.log
	sed '0,/^      NEW M4 ( 148617 133836 ) ( 148716 \* )$$/s//      NEW M4 ( 148617 133836 ) ( 148764 * )/' \
	  $(ECO3_LAYOUT)/netlist.def > $(ECO3_SPLICE_BAD)/old.def
	! $(ECO3_SPLICE) --netlist $(ECO3_SPLICE_BAD)/old.def --routed $(ECO3_LAYOUT)/route.def --out $(ECO3_SPLICE_BAD)/out.def \
	  > $(ECO3_SPLICE_BAD)/old.log
	grep 'FAIL net _08882_: its wiring in .* is not its wiring in' $(ECO3_SPLICE_BAD)/old.log
	sed 's/( PIN eco3_tap ) //' $(ECO3_LAYOUT)/route.def > $(ECO3_SPLICE_BAD)/tap.def
	! $(ECO3_SPLICE) --netlist $(ECO3_LAYOUT)/netlist.def --routed $(ECO3_SPLICE_BAD)/tap.def --out $(ECO3_SPLICE_BAD)/out.def \
	  > $(ECO3_SPLICE_BAD)/tap.log
	grep 'FAIL net _08882_ does not reach the tap pin' $(ECO3_SPLICE_BAD)/tap.log
	@echo "eco3-splice-bad: the wire on M5, the changed old segment and the missing tap fail as they should"

# Picture of the change: the used spares, the changed nets and the capture registers
.PHONY: eco3-picture eco3-picture-final eco3-checks
eco3-picture:
	$(PYTHON_EXE) flow/picture_eco2.py --def $(ECO3)/final/$(DESIGN).def --lef $(CELL_LEF) $(MACRO_LEF) \
	  --nets $(ECO3)/final/changed_nets.txt --used $(ECO3)/final/used_spares.txt --out $(ECO3)/final/eco3.png

# Picture of the whole routed ECO 3 layout
eco3-picture-final:
	PICTURE_DEF=$(ECO3)/final/$(DESIGN).def PICTURE=$(ECO3)/final/$(DESIGN).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl

# The router's DRC in a box around the changed nets, on the final layout and on the start in the
# same box. The layout tool has no such check, so the open layout tool runs it. A violation that
# touches a changed net fails, and so does any change among the others, which the start has too.
ECO3_DRC = $(ECO3)/drc
ECO3_DRC_DEF = $(ECO3)/final/$(DESIGN).def
ECO3_DRC_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/eco3_drc.tcl
.PHONY: eco3-drc eco3-drc-bad
eco3-drc:
	@mkdir -p $(ECO3_DRC)
	python3 flow/eco3_drc.py --nets $(ECO3)/final/changed_nets.txt --box-of $(ECO3_DRC_DEF) > $(ECO3_DRC)/box.txt
	ECO3_DRC_DEF=$(ECO3_DRC_DEF) ECO3_DRC_BOX="$$(cat $(ECO3_DRC)/box.txt)" ECO3_DRC_OUT=$(ECO3_DRC)/final.rpt \
	  $(ECO3_DRC_RUN) > $(ECO3_DRC)/final.log 2>&1 || { tail -n 5 $(ECO3_DRC)/final.log; exit 1; }
	ECO3_DRC_DEF=$(ECO3_START:.odb=.def) ECO3_DRC_BOX="$$(cat $(ECO3_DRC)/box.txt)" ECO3_DRC_OUT=$(ECO3_DRC)/start.rpt \
	  $(ECO3_DRC_RUN) > $(ECO3_DRC)/start.log 2>&1 || { tail -n 5 $(ECO3_DRC)/start.log; exit 1; }
	python3 flow/eco3_drc.py --report $(ECO3_DRC)/final.rpt --log $(ECO3_DRC)/final.log \
	  --start-report $(ECO3_DRC)/start.rpt --start-log $(ECO3_DRC)/start.log --nets $(ECO3)/final/changed_nets.txt \
	  | tee $(ECO3_DRC)/eco3_drc.log

# The check must fail on a copy of the final DEF with one M4 wire of eco3_ttl_edit across the branch
eco3-drc-bad:
	@rm -rf $(ECO3_DRC)_bad && mkdir -p $(ECO3_DRC)_bad
	awk '/^    - eco3_ttl_edit / {net = 1} net && /;$$/ {sub(/ ;$$/, "\n      NEW M4 ( 190000 147036 ) ( 191000 * ) ;"); net = 0} {print}' \
	  $(ECO3_DRC_DEF) > $(ECO3_DRC)_bad/mre.def
	! cmp -s $(ECO3_DRC_DEF) $(ECO3_DRC)_bad/mre.def
	! $(MAKE) --no-print-directory eco3-drc ECO3_DRC=$(ECO3_DRC)_bad ECO3_DRC_DEF=$(ECO3_DRC)_bad/mre.def > $(ECO3_DRC)_bad/run.log 2>&1
	grep 'eco3 drc: Short of _08882_, eco3_ttl_edit' $(ECO3_DRC)_bad/run.log
	grep 'eco3 drc: FAIL 1 violations touch a changed net' $(ECO3_DRC)_bad/run.log
	@echo "eco3-drc-bad: the wire across the branch fails as it should"

# The project's own checks on the ECO 3 layout and on the patched copy, after its two sign-off runs
ECO3_REPORTS = build/signoff/fast_eco3/report.json build/signoff/full_eco3/report.json
eco3-checks: $(ECO2)/design.json
	@test -s $(ECO3)/final/$(DESIGN).odb || { echo "eco3-checks: FAIL $(ECO3)/final/$(DESIGN).odb is missing"; exit 1; }
	@verdict=0; \
	$(submake) clock-report CLOCK_REPORT_DB=$(ECO3)/final/$(DESIGN).odb CLOCK_SDC=$(FUNC_SDC) || verdict=1; \
	$(submake) clock-report CLOCK_REPORT_DB=$(ECO3)/final/$(DESIGN).odb CLOCK_SDC=$(GRADE_SDC) || verdict=1; \
	$(submake) clock-slew CLOCK_SLEW_DB=$(ECO3)/final/$(DESIGN).odb CLOCK_SLEW_LOGS=$(ECO3)/final \
	  CLOCK_SLEW_SDCS="$(FUNC_SDC) $(GRADE_SDC) $(SHIFT_SDC)" || verdict=1; \
	$(submake) check-vt VT_DEF=$(ECO3)/final/$(DESIGN).def || verdict=1; \
	$(submake) scan-sim BUILD=$(ECO3) SCAN_NETLISTS=final CHECKS=$(ECO3)/checks || verdict=1; \
	$(submake) spare-report SPARE_DEF=$(ECO3)/final/$(DESIGN).def SPARE_USED=$$(paste -sd, $(ECO3)/final/used_spares.txt) \
	  SPARE_POWER_REPORTS="$(ECO3_REPORTS)" || verdict=1; \
	$(submake) xcheck XCHECK=$(ECO3)/checks/xcheck XCHECK_RTL="$$($(ECO2_DESIGN_FILES))" || verdict=1; \
	$(submake) mutant-proofs MUTANT_DESIGN=$(ECO2)/design.json MUTANT_WORK=$(ECO3)/mutants MUTANT_REPORTS="$(ECO3_REPORTS)" || verdict=1; \
	$(submake) eco3-paths || verdict=1; \
	$(submake) gds-masks || verdict=1; \
	$(submake) ndr-spacing || verdict=1; \
	$(submake) eco3-drc || verdict=1; \
	$(submake) eco3-picture || verdict=1; \
	test $$verdict -eq 0 && echo "eco3-checks: every check passed on the ECO 3 layout and the copy"
