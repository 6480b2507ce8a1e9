# Floorplan picture of the released layout

# The picture in the README is drawn from the released layout's final DEF, which is only read. The
# DEF is not a prerequisite, so that the picture never starts a rebuild of that layout, and a DEF
# that is not there fails the script. For a new release, set both names to it.
FLOORPLAN_PICTURE_DEF ?= $(BUILD)/final/$(DESIGN).def
FLOORPLAN_PICTURE ?= runs/floorplan_2_4.png
FLOORPLAN_PICTURE_BAD = build/picture_floorplan_bad
FLOORPLAN_PICTURE_RUN = $(PYTHON_EXE) flow/picture_floorplan.py --lef $(CELL_LEF) $(MACRO_LEF)

.PHONY: picture-floorplan picture-floorplan-bad

picture-floorplan:
	$(FLOORPLAN_PICTURE_RUN) --def $(FLOORPLAN_PICTURE_DEF) --out $(FLOORPLAN_PICTURE)

# The picture must fail on a DEF that is not there and on one without its header macros
picture-floorplan-bad:
	@mkdir -p $(FLOORPLAN_PICTURE_BAD)
	! $(FLOORPLAN_PICTURE_RUN) --def $(FLOORPLAN_PICTURE_BAD)/missing.def --out $(FLOORPLAN_PICTURE_BAD)/missing.png \
	  > $(FLOORPLAN_PICTURE_BAD)/missing.log 2>&1
	grep 'FAIL cannot read' $(FLOORPLAN_PICTURE_BAD)/missing.log
	sed -n '1,/^END COMPONENTS/p' $(FLOORPLAN_PICTURE_DEF) | grep -v 'u_editor\.u_hdr[0-9]*\.u_macro ' > $(FLOORPLAN_PICTURE_BAD)/no_header.def
	! $(FLOORPLAN_PICTURE_RUN) --def $(FLOORPLAN_PICTURE_BAD)/no_header.def --out $(FLOORPLAN_PICTURE_BAD)/no_header.png \
	  > $(FLOORPLAN_PICTURE_BAD)/no_header.log 2>&1
	grep 'FAIL 18 SRAM macros' $(FLOORPLAN_PICTURE_BAD)/no_header.log
	@echo "picture-floorplan-bad: both bad cases fail as they should"
