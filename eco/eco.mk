# ECO 1 on release 1.0: routed copies may leave on their source port

ECO1         = build/eco1
ECO1_START   = build/flow/final/$(DESIGN).odb
ECO1_PATCHES = eco/rtl.patch eco/tb.patch eco/model.patch eco/design.patch
ECO1_SOURCES = design.json $(sort $(shell find rtl tb model -type f)) tests/__init__.py tests/test_model.py
ECO1_DESIGN_FILES = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1)/design.json

.PHONY: eco1-copy eco1-synth eco1-layout eco1-gds eco1-start eco1-paths eco1-checks eco1-picture

# Patched copy of the released sources, with a design file of its own
eco1-copy: $(ECO1)/design.json

$(ECO1)/copy.sha: FORCE
	$(call record_inputs,$(ECO1_SOURCES) $(ECO1_PATCHES) eco/apply.py,)

$(ECO1)/design.json: $(ECO1)/copy.sha
	python3 eco/apply.py --out $(ECO1) $(ECO1_PATCHES) 2>&1 | tee $(ECO1)/apply.log || { rm -f $@; exit 1; }

# Synthesis of the patched copy with the release's settings: the equivalence reference
eco1-synth: $(ECO1)/design.json
	$(MAKE) --no-print-directory BUILD=$(ECO1) RTL_FILES="$$($(ECO1_DESIGN_FILES))" $(ECO1)/synth/$(DESIGN).v

# The release's final DEF, rebuilt from the frozen scripts, must equal release 1.0's byte for byte
eco1-start: $(ECO1_START)
	sha256sum -c eco/start.sha256

ifneq ($(BUILD),$(ECO1))

# The ECO stage reads only the release's final database and its own script
eco1-layout: $(ECO1)/final/$(DESIGN).odb
eco1-gds: $(ECO1)/final/$(DESIGN).gds

$(ECO1)/final/inputs.sha: $(ECO1_START) FORCE
	$(call record_inputs,$(ECO1_START) flow/eco1.tcl flow/setup_corners.tcl,)

$(ECO1)/final/$(DESIGN).odb: $(ECO1)/final/inputs.sha
	BUILD=$(ECO1) ECO_START=$(ECO1_START) $(LAYOUT) flow/eco1.tcl 2>&1 | tee $(@D)/eco1.log

$(ECO1)/final/$(DESIGN).gds: $(ECO1)/final/$(DESIGN).odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO1)/final/$(DESIGN).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --top $(DESIGN) --out $@ 2>&1 | tee $(@D)/gds.log

# Picture of the ECO's layout
eco1-picture: $(ECO1)/final/$(DESIGN).odb
	PICTURE_DEF=$(ECO1)/final/$(DESIGN).def PICTURE=$(ECO1)/final/$(DESIGN).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl

# The compare's paths on the release's database and on the ECO's
eco1-paths: $(ECO1)/final/$(DESIGN).odb
	@mkdir -p $(ECO1)/paths
	BUILD=$(ECO1)/paths PATHS_DB=$(ECO1_START) $(LAYOUT) flow/eco1_paths.tcl 2>&1 | tee $(ECO1)/paths/before.log
	BUILD=$(ECO1)/paths PATHS_DB=$(ECO1)/final/$(DESIGN).odb $(LAYOUT) flow/eco1_paths.tcl 2>&1 | tee $(ECO1)/paths/after.log

endif

# The project's own checks on the ECO's layout and on its patched copy
ECO1_MUTANT_SURVIVORS ?= $(MUTANT_SURVIVORS)
eco1-checks: $(ECO1)/design.json
	@test -s $(ECO1)/final/$(DESIGN).odb || { echo "eco1-checks: FAIL $(ECO1)/final/$(DESIGN).odb is missing"; exit 1; }
	@verdict=0; \
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DB=$(ECO1)/final/$(DESIGN).odb || verdict=1; \
	$(MAKE) --no-print-directory clock-slew CLOCK_SLEW_DB=$(ECO1)/final/$(DESIGN).odb CLOCK_SLEW_LOGS=$(ECO1)/final || verdict=1; \
	$(MAKE) --no-print-directory check-vt VT_DEF=$(ECO1)/final/$(DESIGN).def || verdict=1; \
	$(MAKE) --no-print-directory scan-sim BUILD=$(ECO1) SCAN_NETLISTS=final CHECKS=$(ECO1)/checks || verdict=1; \
	$(MAKE) --no-print-directory xcheck XCHECK=$(ECO1)/checks/xcheck XCHECK_RTL="$$($(ECO1_DESIGN_FILES))" || verdict=1; \
	$(MAKE) --no-print-directory mutant-proofs MUTANT_SURVIVORS="$(ECO1_MUTANT_SURVIVORS)" \
	  MUTANT_PROVE="python3 tests/mutants/prove.py --design $(ECO1)/design.json --work $(ECO1)/mutants" || verdict=1; \
	test $$verdict -eq 0 && echo "eco1-checks: every check passed on the ECO's layout and copy"
