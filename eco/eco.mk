# ECO 2 on release 2.1: keep TTL (profile bit 53) in the metal layers

ECO2          = build/eco2
ECO2_START    = build/flow/final/$(DESIGN).odb
ECO2_PATCHES  = eco/rtl.patch eco/model.patch eco/vectors.patch eco/tb.patch eco/design.patch
ECO2_SOURCES  = design.json $(sort $(shell find rtl tb model -type f)) tests/__init__.py tests/test_model.py \
  $(wildcard tests/cases/*.hex)
ECO2_DESIGN_FILES = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2)/design.json

.PHONY: eco2-copy eco2-synth eco2-start eco2-layout eco2-gds

# Patched copy of the released sources, its vectors and its own design file
eco2-copy: $(ECO2)/design.json $(ECO2)/design_fast.json

$(ECO2)/copy.sha: FORCE
	$(call record_inputs,$(ECO2_SOURCES) $(ECO2_PATCHES) eco/apply.py,)

$(ECO2)/design.json: $(ECO2)/copy.sha
	python3 eco/apply.py --out $(ECO2) $(ECO2_PATCHES) 2>&1 | tee $(ECO2)/apply.log || { rm -f $@; exit 1; }

# The copy's design file at 800 ps, with the constraints of that grade
$(ECO2)/design_fast.json: $(ECO2)/design.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); c = d["clocks"][0]; assert c["port"] == "clk"; \
	  c["period_ns"] = c["target_ns"] = 0.8; d["flow"]["sdc"] = [sys.argv[3]]; json.dump(d, open(sys.argv[2], "w"), indent=2)' \
	  $< $@ $(FUNC_SDC)

# Synthesis of the patched copy with the release's settings: the equivalence reference
eco2-synth: $(ECO2)/design.json
	$(MAKE) --no-print-directory BUILD=$(ECO2) RTL_FILES="$$($(ECO2_DESIGN_FILES))" $(ECO2)/synth/$(DESIGN).v

# The release's final DEF, rebuilt from the frozen scripts, must equal release 2.1's byte for byte
eco2-start: $(ECO2_START)
	sha256sum -c eco/start.sha256

ifneq ($(BUILD),$(ECO2))

# The ECO stage reads only the release's final database, its own scripts and the kit: the netlist
# change, the routing of the changed nets with every other wire held, the splice of their wiring
# into the changed DEF, then the database, netlist and parasitics
ECO2_LAYOUT = $(ECO2)/final
eco2-layout: $(ECO2_LAYOUT)/$(DESIGN).odb
eco2-gds: $(ECO2_LAYOUT)/$(DESIGN).gds

$(ECO2_LAYOUT)/inputs.sha: $(ECO2_START) FORCE
	$(call record_inputs,$(ECO2_START) flow/eco2_netlist.tcl flow/eco2_route.tcl flow/eco2_splice.py flow/eco2_final.tcl \
	  $(addprefix $(STAGE_HOOKS)/,eco2.tcl eco2_route.tcl eco2_final.tcl) $(FUNC_SDC) $(LAYOUT_CORNERS),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(ECO2_LAYOUT)/$(DESIGN).odb: $(ECO2_LAYOUT)/inputs.sha
	rm -f $(addprefix $(@D)/,netlist.odb netlist.def route.def $(DESIGN).def $(DESIGN).odb $(DESIGN).v $(DESIGN).spef)
	ECO2_START=$(ECO2_START) ECO2_OUT=$(@D) $(LAYOUT) flow/eco2_netlist.tcl 2>&1 | tee $(@D)/netlist.log
	ECO2_OUT=$(@D) $(LAYOUT) flow/eco2_route.tcl 2>&1 | tee $(@D)/route.log
	python3 flow/eco2_splice.py --netlist $(@D)/netlist.def --routed $(@D)/route.def --nets $(@D)/changed_nets.txt \
	  --out $(@D)/$(DESIGN).def 2>&1 | tee $(@D)/splice.log
	BUILD=$(ECO2) ECO2_OUT=$(@D) $(LAYOUT) flow/eco2_final.tcl 2>&1 | tee $(@D)/final.log

$(ECO2_LAYOUT)/$(DESIGN).gds: $(ECO2_LAYOUT)/$(DESIGN).odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO2_LAYOUT)/$(DESIGN).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --top $(DESIGN) --out $@ 2>&1 | tee $(@D)/gds.log

endif

# The capture registers' timing before and after, at both grades, on the sign-off's extraction of
# each layout: setup at SS, hold at FF
ECO2_PATHS = $(ECO2)/paths
ECO2_PATHS_CASES = 2.1:$(BUILD)/final/$(DESIGN).odb:build/signoff/fast:$(FUNC_SDC) \
  2.1:$(BUILD)/final/$(DESIGN).odb:build/signoff/full:$(GRADE_SDC) \
  2.2:$(ECO2)/final/$(DESIGN).odb:build/signoff/fast_eco2:$(FUNC_SDC) \
  2.2:$(ECO2)/final/$(DESIGN).odb:build/signoff/full_eco2:$(GRADE_SDC)
.PHONY: eco2-paths
eco2-paths:
	@mkdir -p $(ECO2_PATHS)
	for case in $(ECO2_PATHS_CASES); do \
	  IFS=: read layout db signoff sdc <<< "$$case"; \
	  for corner in slow fast; do \
	    spef=$$signoff/parasitics/$$([ $$corner = slow ] && echo SS || echo FF).spef; \
	    test -s $$spef || { echo "eco2-paths: FAIL $$spef is missing"; exit 1; }; \
	    name=$$layout.$$(basename $$sdc .sdc).$$corner; \
	    CORNER=$$corner PATHS_DB=$$db PATHS_SPEF=$$spef PATHS_SDC=$$sdc PATHS_LAYOUT=$$layout PATHS_OUT=$(ECO2_PATHS)/$$name.tsv \
	      $(LAYOUT) flow/eco2_paths.tcl > $(ECO2_PATHS)/$$name.log 2>&1 || { tail -n 20 $(ECO2_PATHS)/$$name.log; exit 1; }; \
	    grep '^eco2 paths:' $(ECO2_PATHS)/$$name.log; \
	  done; \
	done
	python3 flow/eco2_table.py $(ECO2_PATHS)/*.tsv | tee $(ECO2_PATHS)/table.txt

# Picture of the change: the used spares, the new wiring and the capture registers
.PHONY: eco2-picture eco2-checks
eco2-picture:
	$(PYTHON_EXE) flow/picture_eco2.py --def $(ECO2)/final/$(DESIGN).def --lef $(CELL_LEF) $(MACRO_LEF) \
	  --nets $(ECO2)/final/changed_nets.txt --used $(ECO2)/final/used_spares.txt --out $(ECO2)/final/eco2.png

# Picture of the whole routed ECO layout, at PICTURE_RESOLUTION um a pixel
.PHONY: eco2-picture-final
eco2-picture-final:
	PICTURE_DEF=$(ECO2)/final/$(DESIGN).def PICTURE=$(ECO2)/final/$(DESIGN).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl

# The project's own checks on the ECO's layout and on its patched copy, after its two sign-off runs
ECO2_REPORTS = build/signoff/fast_eco2/report.json build/signoff/full_eco2/report.json
eco2-checks: $(ECO2)/design.json
	@test -s $(ECO2)/final/$(DESIGN).odb || { echo "eco2-checks: FAIL $(ECO2)/final/$(DESIGN).odb is missing"; exit 1; }
	@verdict=0; \
	$(submake) clock-report CLOCK_REPORT_DB=$(ECO2)/final/$(DESIGN).odb CLOCK_SDC=$(FUNC_SDC) || verdict=1; \
	$(submake) clock-report CLOCK_REPORT_DB=$(ECO2)/final/$(DESIGN).odb CLOCK_SDC=$(GRADE_SDC) || verdict=1; \
	$(submake) clock-slew CLOCK_SLEW_DB=$(ECO2)/final/$(DESIGN).odb CLOCK_SLEW_LOGS=$(ECO2)/final \
	  CLOCK_SLEW_SDCS="$(FUNC_SDC) $(GRADE_SDC) $(SHIFT_SDC)" || verdict=1; \
	$(submake) check-vt VT_DEF=$(ECO2)/final/$(DESIGN).def || verdict=1; \
	$(submake) scan-sim BUILD=$(ECO2) SCAN_NETLISTS=final CHECKS=$(ECO2)/checks || verdict=1; \
	$(submake) spare-report SPARE_DEF=$(ECO2)/final/$(DESIGN).def SPARE_USED=$$(paste -sd, $(ECO2)/final/used_spares.txt) \
	  SPARE_POWER_REPORTS="$(ECO2_REPORTS)" || verdict=1; \
	$(submake) xcheck XCHECK=$(ECO2)/checks/xcheck XCHECK_RTL="$$($(ECO2_DESIGN_FILES))" || verdict=1; \
	$(submake) mutant-proofs MUTANT_DESIGN=$(ECO2)/design.json MUTANT_WORK=$(ECO2)/mutants MUTANT_REPORTS="$(ECO2_REPORTS)" || verdict=1; \
	$(submake) eco2-paths || verdict=1; \
	$(submake) gds-masks GDS_MASKS_AFTER=$(ECO2)/final/$(DESIGN).gds GDS_MASKS_ALLOWED= GDS_MASKS_LOG=$(ECO2)/gds_masks.log || verdict=1; \
	$(submake) eco2-picture || verdict=1; \
	test $$verdict -eq 0 && echo "eco2-checks: every check passed on the ECO's layout and copy"
