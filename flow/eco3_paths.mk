# Keep-TTL timing table of releases 2.1, 2.2 and 2.3

ECO3 ?= build/eco3
ECO3_PATHS = $(ECO3)/paths

# Each case is release:layout folder:sign-off run folder:constraints. The branch is what a release's
# wiring of rd_out[53]'s net holds beyond 2.1's.
ECO3_PATHS_REFERENCE = $(BUILD)/final/$(DESIGN).def
ECO3_PATHS_CASES = 2.1:$(BUILD)/final:build/signoff/fast:$(FUNC_SDC) \
  2.1:$(BUILD)/final:build/signoff/full:$(GRADE_SDC) \
  2.3:$(ECO3)/final:build/signoff/fast_eco3:$(FUNC_SDC) \
  2.3:$(ECO3)/final:build/signoff/full_eco3:$(GRADE_SDC)

# Release 2.2's layout and sign-off rebuild only from its own commit, so its part of the table is
# kept in eco/paths_2_2, written by eco3-paths-2-2 from a build that holds them
ECO3_PATHS_KEPT = $(sort $(wildcard eco/paths_2_2/*.tsv))
ECO3_PATHS_KEPT_COUNT = 6
ECO3_PATHS_2_2 = 2.2:$(ECO2)/final:build/signoff/fast_eco2:$(FUNC_SDC) \
  2.2:$(ECO2)/final:build/signoff/full_eco2:$(GRADE_SDC)

.PHONY: eco3-paths
eco3-paths:
	@mkdir -p $(ECO3_PATHS)
	@rm -f $(ECO3_PATHS)/*.tsv $(ECO3_PATHS)/table.txt
	@test $(words $(ECO3_PATHS_KEPT)) -eq $(ECO3_PATHS_KEPT_COUNT) || \
	  { echo "eco3-paths: FAIL $(words $(ECO3_PATHS_KEPT)) kept tables of release 2.2, not $(ECO3_PATHS_KEPT_COUNT)"; exit 1; }
	@for case in $(ECO3_PATHS_CASES); do \
	  IFS=: read release layout signoff sdc <<< "$$case"; \
	  for file in $$layout/$(DESIGN).odb $$layout/$(DESIGN).def $$signoff/parasitics/SS.spef $$signoff/parasitics/FF.spef \
	    $$signoff/layout/final.def $$sdc $(ECO3_PATHS_REFERENCE); do \
	    test -s $$file || { echo "eco3-paths: FAIL $$file of release $$release is missing"; exit 1; }; \
	  done; \
	done
	@tables="$(ECO3_PATHS_KEPT)"; \
	for case in $(ECO3_PATHS_CASES); do \
	  IFS=: read release layout signoff sdc <<< "$$case"; \
	  name=$$release.$$(basename $$sdc .sdc); \
	  echo "eco3-paths: $$name wiring and parasitics"; \
	  python3 flow/eco3_branch.py --release $$release --def $$layout/$(DESIGN).def --reference-def $(ECO3_PATHS_REFERENCE) \
	    --signoff $$signoff --sdc $$(basename $$sdc) --tech-lef $(TECH_LEF) --out $(ECO3_PATHS)/$$name.wiring.tsv \
	    > $(ECO3_PATHS)/$$name.wiring.log 2>&1 || { tail -n 5 $(ECO3_PATHS)/$$name.wiring.log; exit 1; }; \
	  tables="$$tables $(ECO3_PATHS)/$$name.wiring.tsv"; \
	  for corner in slow fast; do \
	    echo "eco3-paths: $$name $$corner timing"; \
	    spef=$$signoff/parasitics/$$([ $$corner = slow ] && echo SS || echo FF).spef; \
	    CORNER=$$corner PATHS_DB=$$layout/$(DESIGN).odb PATHS_SPEF=$$spef PATHS_SDC=$$sdc PATHS_RELEASE=$$release \
	      PATHS_SOURCE=$$signoff PATHS_OUT=$(ECO3_PATHS)/$$name.$$corner.tsv \
	      $(LAYOUT) flow/eco3_paths.tcl > $(ECO3_PATHS)/$$name.$$corner.log 2>&1 \
	      || { tail -n 20 $(ECO3_PATHS)/$$name.$$corner.log; exit 1; }; \
	    grep '^eco3 paths: .* done' $(ECO3_PATHS)/$$name.$$corner.log; \
	    tables="$$tables $(ECO3_PATHS)/$$name.$$corner.tsv"; \
	  done; \
	done; \
	python3 flow/eco3_table.py $$tables | tee $(ECO3_PATHS)/table.txt

# Write release 2.2's part of the table into eco/paths_2_2, from its layout and sign-off runs
.PHONY: eco3-paths-2-2
eco3-paths-2-2:
	$(MAKE) --no-print-directory eco3-paths ECO3_PATHS=$(ECO3)/paths_2_2 ECO3_PATHS_CASES="$(ECO3_PATHS_2_2)" ECO3_PATHS_KEPT= \
	  ECO3_PATHS_KEPT_COUNT=0
	mkdir -p eco/paths_2_2
	cp $(ECO3)/paths_2_2/2.2.*.tsv eco/paths_2_2/

# Bad cases: a SPEF without the net, a SPEF with a line that does not parse, and a negative slack in
# the tables of the last run
ECO3_PATHS_BAD = $(ECO3_PATHS)/bad
ECO3_PATHS_BAD_SIGNOFF = build/signoff/fast
.PHONY: eco3-paths-bad
eco3-paths-bad:
	@rm -rf $(ECO3_PATHS_BAD)
	@net=$$(grep -m1 -o -- '- [^ ]* ( u_editor\.u_prof\.u_macro rd_out\[53\] )' $(ECO3_PATHS_REFERENCE) | cut -d' ' -f2); \
	test -n "$$net" || { echo "eco3-paths-bad: FAIL no net on rd_out[53] in $(ECO3_PATHS_REFERENCE)"; exit 1; }; \
	for case in missing:'s/^\(\*[0-9]*\) '$$net'$$/\1 '$$net'_renamed/':'has no D_NET of net' \
	  unparsed:'s/^\(\*[0-9]*\) '$$net'$$/\1 '$$net' extra/':'unparsed name map line'; do \
	  IFS=: read -r name edit message <<< "$$case"; \
	  folder=$(ECO3_PATHS_BAD)/$$name; \
	  mkdir -p $$folder/layout $$folder/parasitics; \
	  ln -s $(abspath $(ECO3_PATHS_BAD_SIGNOFF))/layout/final.def $$folder/layout/final.def; \
	  sed "$$edit" $(ECO3_PATHS_BAD_SIGNOFF)/parasitics/SS.spef > $$folder/parasitics/SS.spef; \
	  cmp -s $$folder/parasitics/SS.spef $(ECO3_PATHS_BAD_SIGNOFF)/parasitics/SS.spef \
	    && { echo "eco3-paths-bad: FAIL the $$name case leaves the SPEF as it was"; exit 1; }; \
	  ln -s SS.spef $$folder/parasitics/FF.spef; \
	  python3 flow/eco3_branch.py --release 2.1 --def $(ECO3_PATHS_REFERENCE) --reference-def $(ECO3_PATHS_REFERENCE) \
	    --signoff $$folder --sdc $(notdir $(FUNC_SDC)) --tech-lef $(TECH_LEF) --out $$folder/wiring.tsv > $$folder/run.log 2>&1 \
	    && { echo "eco3-paths-bad: FAIL the $$name case passed"; exit 1; }; \
	  grep "FAIL.*$$message" $$folder/run.log || { tail -n 3 $$folder/run.log; echo "eco3-paths-bad: FAIL the $$name case failed otherwise"; exit 1; }; \
	done
	@mkdir -p $(ECO3_PATHS_BAD)/slack
	@tables=$$(ls $(ECO3_PATHS)/*.tsv) || { echo "eco3-paths-bad: FAIL no tables in $(ECO3_PATHS): run make eco3-paths"; exit 1; }; \
	for table in $$tables; do \
	  awk -F'\t' -v OFS='\t' '$$4 == "worst_slack_ps" && $$5 == "u_editor.cap_ttl_edit" && $$3 == "slow" {$$6 = -$$6} {print}' $$table \
	    > $(ECO3_PATHS_BAD)/slack/$$(basename $$table); \
	done; \
	python3 flow/eco3_table.py $(ECO3_PATHS_BAD)/slack/*.tsv > $(ECO3_PATHS_BAD)/slack/table.txt 2>&1 \
	  && { echo "eco3-paths-bad: FAIL the negative slack passed"; exit 1; }; \
	grep "FAIL negative slack" $(ECO3_PATHS_BAD)/slack/table.txt | head -n 2 || { tail -n 3 $(ECO3_PATHS_BAD)/slack/table.txt; \
	  echo "eco3-paths-bad: FAIL the negative slack failed otherwise"; exit 1; }
	@echo "eco3-paths-bad: every bad case failed as it should"
