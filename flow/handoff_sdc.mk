# Hand-off constraints

HANDOFF_SDC_OUT = $(HANDOFF)
HANDOFF_SDC_WORK = $(dir $(HANDOFF))handoff_sdc
HANDOFF_SDC_VIEWS = $(HANDOFF_SDC_WORK)/views

# Hand-off SDCs by key: the project's SDC that each copies and its timing mode. One layout serves
# both grades, so each grade has its own functional SDC and they share the shift one. The timing
# views' SDC comes from the flow's own grade.
HANDOFF_SDC_KEYS = fast_func func shift
handoff_sdc_project_fast_func = $(FUNC_SDC)
handoff_sdc_project_func = $(GRADE_SDC)
handoff_sdc_project_shift = $(SHIFT_SDC)
handoff_sdc_mode_fast_func = func
handoff_sdc_mode_func = func
handoff_sdc_mode_shift = shift
HANDOFF_SDC_VIEW_KEY = fast_func
HANDOFF_SDC_FILES = $(foreach key,$(HANDOFF_SDC_KEYS),$(DESIGN)_$(key).sdc) timing_view.sdc

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-check-bad handoff-sdc-check-bad-spare

# Clock gate views without the condition on their falling clock arc. With scan_en held high the
# timer drops that arc, and every register behind a clock gate is left untimed in shift mode.
# Sign-off reads the gates without it too.
gated_views = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_SDC_VIEWS)/$(notdir $(lib)),$(lib)))
HANDOFF_SDC_LIBS = SLOW_LIB='$(call gated_views,$(SLOW_LIB))' TYPICAL_LIB='$(call gated_views,$(TYPICAL_LIB))' \
  FAST_LIB='$(call gated_views,$(FAST_LIB))'
HANDOFF_SDC_GATED = $(filter $(HANDOFF_SDC_VIEWS)/%,$(call gated_views,$(SLOW_LIB) $(TYPICAL_LIB) $(FAST_LIB)))

$(HANDOFF_SDC_VIEWS)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	awk '/timing_type : combinational_fall;/ { fall = NR } \
	  fall == NR - 1 && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ { removed++; next } \
	  { print } \
	  END { print FILENAME ": " removed + 0 " clock gate conditions removed" > "/dev/stderr"; exit removed == 0 }' $< > $@.new
	mv $@.new $@

# Identify the final layout by its DEF, its date and the commit
handoff_sdc_def = DEF sha256 $$(sha256sum $(HANDOFF_LAYOUT)/$(DESIGN).def | cut -c1-16)
handoff_sdc_layout = $(HANDOFF_LAYOUT)/$(DESIGN).odb of $$(date -u -r $(HANDOFF_LAYOUT)/$(DESIGN).odb '+%Y-%m-%d %H:%M UTC'), \
  $(handoff_sdc_def), commit $$(git rev-parse --short HEAD)$$(git status --porcelain -- flow constraints | grep -q . && echo ' with local changes')

# Standalone SDC of each grade and mode and the timing view's SDC, with the reference pins of the
# final layout written out. The pins are found on the sign-off parasitics where they belong to this
# layout.
handoff-sdc: $(HANDOFF_LAYOUT)/$(DESIGN).odb $(HANDOFF_SDC_GATED)
	@test -n "$(GRADE_SDC)" || { echo "handoff-sdc: FAIL GRADE_SDC names no SDC of the 1.125 GHz grade"; exit 1; }
	@mkdir -p $(HANDOFF_SDC_OUT) $(HANDOFF_SDC_VIEWS)
	rm -f $(addprefix $(HANDOFF_SDC_OUT)/,$(HANDOFF_SDC_FILES))
	@spef=; \
	if test -s $(HANDOFF_SIGNOFF)/parasitics/SS.spef && cmp -s $(HANDOFF_SIGNOFF)/layout/final.def $(HANDOFF_LAYOUT)/$(DESIGN).def; then \
	  spef=$(HANDOFF_SIGNOFF)/parasitics/SS.spef; echo "handoff-sdc: timing on $$spef"; \
	else \
	  echo "handoff-sdc: no sign-off parasitics of this layout, so the wires are extracted here"; \
	fi; \
	layout="$(handoff_sdc_layout)"; \
	$(foreach key,$(HANDOFF_SDC_KEYS),start=$$(date +%s); \
	  HANDOFF_SDC_PROJECT=$(handoff_sdc_project_$(key)) HANDOFF_SDC_FILE=$(DESIGN)_$(key).sdc \
	  HANDOFF_SDC_VIEW=$(if $(filter $(HANDOFF_SDC_VIEW_KEY),$(key)),timing_view.sdc) \
	  HANDOFF_SDC_DB=$(HANDOFF_LAYOUT)/$(DESIGN).odb HANDOFF_SDC_SPEF=$$spef \
	  HANDOFF_SDC_OUT=$(HANDOFF_SDC_OUT) HANDOFF_SDC_WORK=$(HANDOFF_SDC_WORK) HANDOFF_SDC_LAYOUT="$$layout" $(HANDOFF_SDC_LIBS) \
	    $(LAYOUT) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_SDC_WORK)/handoff_sdc_$(key).log || exit 1; \
	  echo "handoff-sdc: $(DESIGN)_$(key).sdc took $$(( $$(date +%s) - start )) s";)
	@for file in $(HANDOFF_SDC_FILES); do \
	  test -s $(HANDOFF_SDC_OUT)/$$file || { echo "handoff-sdc: FAIL $(HANDOFF_SDC_OUT)/$$file is missing or empty"; exit 1; }; \
	done
	@echo "handoff-sdc: wrote $(addprefix $(HANDOFF_SDC_OUT)/,$(HANDOFF_SDC_FILES))"

# One timing session of the check: mode, corner, SDC, table, the table to compare with, 1 for a
# hand-off copy, which must not reach outside itself, for the project's SDC the hand-off copy
# whose reference pins stand in for the helper's, and a netlist in place of the final one
handoff_sdc_session = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(3) CHECK_TABLE=$(4) CHECK_REFERENCE=$(5) CHECK_STANDALONE=$(6) \
  CHECK_PINS=$(7) CHECK_NETLIST=$(or $(8),$(HANDOFF_LAYOUT)/$(DESIGN).v) \
  CHECK_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(if $(filter slow,$(2)),SS,FF).spef $(HANDOFF_SDC_LIBS) \
  sta -no_init -no_splash -threads $(THREADS) -exit flow/handoff_sdc_check.tcl

# Runs of the check by key and corner (fast_func.slow). The timing view's SDC is read back alone,
# because its reference pins are those of the 1.25 GHz functional copy, which its runs compare.
HANDOFF_SDC_CHECK = $(HANDOFF_SDC_WORK)/check
HANDOFF_SDC_RUNS = $(foreach key,$(HANDOFF_SDC_KEYS) view,$(key).slow $(key).fast)
handoff_sdc_key = $(basename $(1))
handoff_sdc_corner = $(patsubst .%,%,$(suffix $(1)))

# Each hand-off SDC read back in plain timing sessions on the final netlist and the sign-off
# parasitics, one corner a session. Each copy is held to the project's SDC of its grade and mode,
# read on the copy's own reference pins in the same kind of session, and each of those pins must
# lie near the mean clock arrival of that session. The runs go side by side, one thread each, and
# every run ends before any is judged.
handoff-sdc-check: $(HANDOFF_LAYOUT)/$(DESIGN).odb $(HANDOFF_SDC_GATED)
	@mkdir -p $(HANDOFF_SDC_CHECK)
	@cmp -s $(HANDOFF_SIGNOFF)/layout/final.def $(HANDOFF_LAYOUT)/$(DESIGN).def || \
	  { echo "handoff-sdc-check: FAIL the sign-off parasitics in $(HANDOFF_SIGNOFF) are not of this layout; run the sign-off first"; exit 1; }
	@layout="$(handoff_sdc_def)"; \
	for file in $(HANDOFF_SDC_FILES); do \
	  head -n 1 $(HANDOFF_SDC_OUT)/$$file | grep -qF "$$layout" || \
	    { echo "handoff-sdc-check: FAIL $(HANDOFF_SDC_OUT)/$$file was not written for this layout; run make handoff-sdc"; exit 1; }; \
	  grep -q '^# .*, timed on the sign-off extraction\.' $(HANDOFF_SDC_OUT)/$$file || \
	    { echo "handoff-sdc-check: FAIL the reference pins of $(HANDOFF_SDC_OUT)/$$file were not found on the sign-off extraction; run make handoff-sdc after the sign-off"; exit 1; }; \
	done
	@diff <(sed '1d; /^ *set_driving_cell /d' $(HANDOFF_SDC_OUT)/$(DESIGN)_$(HANDOFF_SDC_VIEW_KEY).sdc) <(sed 1d $(HANDOFF_SDC_OUT)/timing_view.sdc) || \
	  { echo "handoff-sdc-check: FAIL timing_view.sdc is not $(DESIGN)_$(HANDOFF_SDC_VIEW_KEY).sdc without its driving cells"; exit 1; }
	rm -f $(HANDOFF_SDC_CHECK)/*.verdict
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(THREADS) THREADS=1 \
	  $(addprefix $(HANDOFF_SDC_CHECK)/,$(addsuffix .verdict,$(HANDOFF_SDC_RUNS))); \
	echo "handoff-sdc-check: $(words $(HANDOFF_SDC_RUNS)) runs took $$(( $$(date +%s) - start )) s"
	@verdict=0; \
	for run in $(HANDOFF_SDC_RUNS); do \
	  grep -v '^PASS$$' $(HANDOFF_SDC_CHECK)/$$run.verdict 2>/dev/null; \
	  test "$$(tail -n 1 $(HANDOFF_SDC_CHECK)/$$run.verdict 2>/dev/null)" = PASS || { echo "handoff-sdc-check: FAIL $$run"; verdict=1; }; \
	done; \
	test $$verdict -eq 0 || exit 1
	@echo "handoff-sdc-check: every hand-off SDC reads back alone, each copy times every port as the project's SDC of its grade and mode does on the same reference pins, and each pin lies within 0.5 ps of the mean clock arrival"

$(HANDOFF_SDC_CHECK)/view.%.verdict: FORCE
	@run=$(basename $@); \
	start=$$(date +%s); \
	echo "handoff-sdc-check: view.$* started"; \
	$(call handoff_sdc_session,func,$*,$(HANDOFF_SDC_OUT)/timing_view.sdc,$$run.handoff.tsv,,1,) > $$run.handoff.log 2>&1; \
	status=$$?; \
	{ grep -h '^MISS' $$run.handoff.log | head -n 20; \
	  grep -h '^handoff-sdc-check: .* ports timed' $$run.handoff.log; \
	  echo "handoff-sdc-check: view.$* took $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && echo PASS || echo FAIL; } > $@; \
	echo "handoff-sdc-check: view.$* ended with $$(tail -n 1 $@)"

# A copy's run: the project's SDC on the copy's reference pins, which also judges those pins, then
# the copy itself against that session's table
$(HANDOFF_SDC_CHECK)/%.verdict: FORCE
	@run=$(basename $@); \
	copy=$(HANDOFF_SDC_OUT)/$(DESIGN)_$(call handoff_sdc_key,$*).sdc; \
	sdc=$(handoff_sdc_project_$(call handoff_sdc_key,$*)); \
	test -n "$$sdc" || { echo "handoff-sdc-check: $* has no project SDC"; echo FAIL > $@; exit 0; }; \
	start=$$(date +%s); \
	echo "handoff-sdc-check: $* started"; \
	rm -f $$run.project.tsv $$run.handoff.tsv; \
	$(call handoff_sdc_session,$(handoff_sdc_mode_$(call handoff_sdc_key,$*)),$(call handoff_sdc_corner,$*),$$sdc,$$run.project.tsv,,0,$$copy) \
	  > $$run.project.log 2>&1; \
	project=$$?; \
	handoff=1; \
	if test -s $$run.project.tsv; then \
	  $(call handoff_sdc_session,$(handoff_sdc_mode_$(call handoff_sdc_key,$*)),$(call handoff_sdc_corner,$*),$$copy,$$run.handoff.tsv,$$run.project.tsv,1,) \
	    > $$run.handoff.log 2>&1; \
	  handoff=$$?; \
	fi; \
	{ grep -h '^MISS' $$run.project.log | head -n 20; \
	  grep -h '^handoff-sdc-check: .* reference pin ' $$run.project.log; \
	  test $$project -eq 0 || echo "handoff-sdc-check: $* the project's SDC on the copy's reference pins failed"; \
	  if test -s $$run.project.tsv; then \
	    grep -h '^MISS' $$run.handoff.log | head -n 20; \
	    grep -h '^handoff-sdc-check: .* ports compared' $$run.handoff.log; \
	  else \
	    echo "handoff-sdc-check: $* wrote no table of the project's SDC, so the copy was not compared"; \
	  fi; \
	  echo "handoff-sdc-check: $* took $$(( $$(date +%s) - start )) s"; \
	  test $$project -eq 0 -a $$handoff -eq 0 && echo PASS || echo FAIL; } > $@; \
	echo "handoff-sdc-check: $* ended with $$(tail -n 1 $@)"

# The same check must fail on four bad copies of the 1.25 GHz functional SDC: the egress output
# budget 10 ps longer, which must name those ports alone; egress outputs that name a port that does
# not exist; the clk budgets counted from a pin far from the mean arrival; and the 1.125 GHz copy in
# its place, which must miss setup alone. The far pin is the clock pin of the first ingress clock
# gate, which sits near the root of the tree (more than 100 ps before the mean at SS), so that the
# case fails on any layout. The project's SDC read on the same pin would agree with the copy, so only
# the judgment of the pin by its arrival can fail it.
HANDOFF_SDC_BAD = $(HANDOFF_SDC_WORK)/bad
HANDOFF_SDC_BAD_COPY = $(HANDOFF_SDC_OUT)/$(DESIGN)_fast_func.sdc
HANDOFF_SDC_FAR_PIN = u_ingress.u_first_gate.u_icg/CLK
handoff-sdc-check-bad: $(HANDOFF_LAYOUT)/$(DESIGN).odb $(HANDOFF_SDC_GATED)
	@mkdir -p $(HANDOFF_SDC_BAD)
	sed 's/-max 485 \$$egress_out/-max 495 $$egress_out/' $(HANDOFF_SDC_BAD_COPY) > $(HANDOFF_SDC_BAD)/budget.sdc
	sed 's/get_ports {eg_valid eg_hdr\* eg_desc\*}/get_ports {eg_valid eg_ready eg_hdr* eg_desc*}/' $(HANDOFF_SDC_BAD_COPY) > $(HANDOFF_SDC_BAD)/port.sdc
	sed 's#^\(set [a-z_]* \[list -clock clk -reference_pin \[get_pins {\)[^}]*}#\1$(HANDOFF_SDC_FAR_PIN)}#' $(HANDOFF_SDC_BAD_COPY) > $(HANDOFF_SDC_BAD)/far.sdc
	cp $(HANDOFF_SDC_OUT)/$(DESIGN)_func.sdc $(HANDOFF_SDC_BAD)/grade.sdc
	@for bad in budget port far grade; do \
	  ! cmp -s $(HANDOFF_SDC_BAD_COPY) $(HANDOFF_SDC_BAD)/$$bad.sdc || { echo "handoff-sdc-check-bad: FAIL the $$bad case changed nothing"; exit 1; }; \
	done
	$(call handoff_sdc_session,func,slow,$(FUNC_SDC),$(HANDOFF_SDC_BAD)/project.tsv,,0,$(HANDOFF_SDC_BAD_COPY)) > $(HANDOFF_SDC_BAD)/project.log 2>&1
	! $(call handoff_sdc_session,func,slow,$(HANDOFF_SDC_BAD)/budget.sdc,$(HANDOFF_SDC_BAD)/budget.tsv,$(HANDOFF_SDC_BAD)/project.tsv,1,) \
	  > $(HANDOFF_SDC_BAD)/budget.log 2>&1
	grep '^handoff-sdc-check: .* ports compared' $(HANDOFF_SDC_BAD)/budget.log
	grep -m 3 '^MISS' $(HANDOFF_SDC_BAD)/budget.log
	@misses=$$(grep -c '^MISS' $(HANDOFF_SDC_BAD)/budget.log); \
	egress=$$(grep -c '^MISS func slow budget.sdc: eg_\(valid\|hdr\[[0-9]*\]\|desc\[[0-9]*\]\) setup slack' $(HANDOFF_SDC_BAD)/budget.log); \
	echo "handoff-sdc-check-bad: $$egress of $$misses misses name an egress output"; \
	test $$egress -eq 1089 -a $$misses -eq 1089 || { echo "handoff-sdc-check-bad: FAIL the budget case should miss the 1,089 egress outputs alone"; exit 1; }
	! $(call handoff_sdc_session,func,slow,$(HANDOFF_SDC_BAD)/port.sdc,$(HANDOFF_SDC_BAD)/port.tsv,$(HANDOFF_SDC_BAD)/project.tsv,1,) \
	  > $(HANDOFF_SDC_BAD)/port.log 2>&1
	grep '^handoff-sdc-check: .* ports compared' $(HANDOFF_SDC_BAD)/port.log
	grep "^MISS func slow port.sdc: read_sdc: .*'eg_ready' not found" $(HANDOFF_SDC_BAD)/port.log
	! $(call handoff_sdc_session,func,slow,$(FUNC_SDC),$(HANDOFF_SDC_BAD)/far.project.tsv,,0,$(HANDOFF_SDC_BAD)/far.sdc) \
	  > $(HANDOFF_SDC_BAD)/far.log 2>&1
	grep '^handoff-sdc-check: .* reference pin ' $(HANDOFF_SDC_BAD)/far.log
	grep '^MISS' $(HANDOFF_SDC_BAD)/far.log
	@grep -q '^MISS func slow $(notdir $(FUNC_SDC)): clk reference pin $(HANDOFF_SDC_FAR_PIN) .* from the mean arrival' $(HANDOFF_SDC_BAD)/far.log || \
	  { echo "handoff-sdc-check-bad: FAIL the far case did not name the clk reference pin"; exit 1; }
	@test $$(grep -c '^MISS' $(HANDOFF_SDC_BAD)/far.log) -eq 1 || { echo "handoff-sdc-check-bad: FAIL the far case missed more than its clk reference pin"; exit 1; }
	! $(call handoff_sdc_session,func,slow,$(HANDOFF_SDC_BAD)/grade.sdc,$(HANDOFF_SDC_BAD)/grade.tsv,$(HANDOFF_SDC_BAD)/project.tsv,1,) \
	  > $(HANDOFF_SDC_BAD)/grade.log 2>&1
	grep '^handoff-sdc-check: .* ports compared' $(HANDOFF_SDC_BAD)/grade.log
	grep -m 3 '^MISS' $(HANDOFF_SDC_BAD)/grade.log
	@misses=$$(grep -c '^MISS' $(HANDOFF_SDC_BAD)/grade.log); \
	setup=$$(grep -c '^MISS func slow grade.sdc: [^ ]* setup slack' $(HANDOFF_SDC_BAD)/grade.log); \
	egress=$$(grep -c '^MISS func slow grade.sdc: eg_\(valid\|hdr\[[0-9]*\]\|desc\[[0-9]*\]\) setup slack' $(HANDOFF_SDC_BAD)/grade.log); \
	echo "handoff-sdc-check-bad: $$setup of $$misses misses are setup slacks, $$egress of them at egress outputs"; \
	test $$misses -gt 0 -a $$setup -eq $$misses -a $$egress -eq 1089 || \
	  { echo "handoff-sdc-check-bad: FAIL the grade case should miss setup alone, at every egress output among others"; exit 1; }
	@echo "handoff-sdc-check-bad: all four bad copies fail as they should"

# The check must also fail on a copy of the final netlist in which one spare flop takes its clock
# from the scan_en port. Its clock pin is then neither clocked nor tied low, so it must be named as
# unclocked, while every other spare flop is still counted apart as tied.
HANDOFF_SDC_SPARE = spare_c00_flop
handoff-sdc-check-bad-spare: $(HANDOFF_LAYOUT)/$(DESIGN).odb $(HANDOFF_SDC_GATED)
	@mkdir -p $(HANDOFF_SDC_BAD)
	awk -v cell='$(HANDOFF_SDC_SPARE)' '$$2 == cell && sub(/\.CLK\([^)]*\)/, ".CLK(scan_en)") { moved++ } { print } \
	  END { print "handoff-sdc-check-bad-spare: spare flops clocked from scan_en: " moved + 0 > "/dev/stderr"; exit moved != 1 }' \
	  $(HANDOFF_LAYOUT)/$(DESIGN).v > $(HANDOFF_SDC_BAD)/spare.v
	! $(call handoff_sdc_session,func,slow,$(HANDOFF_SDC_BAD_COPY),$(HANDOFF_SDC_BAD)/spare.tsv,,1,,$(HANDOFF_SDC_BAD)/spare.v) \
	  > $(HANDOFF_SDC_BAD)/spare.log 2>&1
	grep '^handoff-sdc-check: .* spare flop clock pins tied low' $(HANDOFF_SDC_BAD)/spare.log
	grep '^MISS' $(HANDOFF_SDC_BAD)/spare.log
	@grep -q '^MISS func slow $(notdir $(HANDOFF_SDC_BAD_COPY)): check_setup: $(HANDOFF_SDC_SPARE)/CLK$$' $(HANDOFF_SDC_BAD)/spare.log || \
	  { echo "$@: FAIL the clocked spare was not named"; exit 1; }
	@test $$(grep -c '^MISS' $(HANDOFF_SDC_BAD)/spare.log) -eq 2 -a \
	  $$(grep -c '^MISS .*: check_setup: Warning: There are [0-9]* unclocked register/latch pins\.$$' $(HANDOFF_SDC_BAD)/spare.log) -eq 1 || \
	  { echo "$@: FAIL the clocked spare case should miss its clock pin and the count of unclocked pins alone"; exit 1; }
	@echo "$@: the netlist with a spare flop clocked from a port fails as it should"
