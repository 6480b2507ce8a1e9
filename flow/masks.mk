# Mask list of the metal-only change

# Release 2.1's GDS against release 2.3's, through the kit's layer map. The design draws every metal
# from M1 to M9 and every via from V0 to V8. V9 lies above the top metal and stays empty.
GDS_MASKS_BEFORE = $(BUILD)/final/$(DESIGN).gds
GDS_MASKS_AFTER = build/eco3/final/$(DESIGN).gds
GDS_MASKS_MAP = $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
GDS_MASKS_USED = M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8
GDS_MASKS_LOG = build/eco3/gds_masks.log
GDS_MASKS_BAD = build/eco3/gds_masks_bad
GDS_MASKS_THREADS = 4
GDS_MASKS_RUN = $(PYTHON_EXE) flow/gds_masks.py --top $(DESIGN) --used $(GDS_MASKS_USED) --threads $(GDS_MASKS_THREADS)

# Release 2.3 may change V1 to M4 only. M1 stays out of the list, because a new VIA12's M1 part
# lies inside the cell pin's M1 shape and leaves the mask as it was. Set GDS_MASKS_ALLOWED empty to
# list the masks of a change without judging them, as for release 2.2.
GDS_MASKS_ALLOWED = V1 M2 V2 M3 V3 M4

# A change that adds cells also changes base layers. Its list is made with GDS_MASKS_OPTIONS set to
# --base-may-change, which reports those layers without failing.
GDS_MASKS_OPTIONS =

.PHONY: gds-masks gds-masks-bad

# Neither GDS is a prerequisite, so that the list never starts a rebuild of either layout. A file
# that is not there fails the list.
gds-masks:
	@mkdir -p $(dir $(GDS_MASKS_LOG))
	$(GDS_MASKS_RUN) $(if $(strip $(GDS_MASKS_ALLOWED)),--allowed $(GDS_MASKS_ALLOWED)) $(GDS_MASKS_OPTIONS) --before $(GDS_MASKS_BEFORE) --after $(GDS_MASKS_AFTER) --layer-map $(GDS_MASKS_MAP) 2>&1 | \
	  tee $(GDS_MASKS_LOG)

# The list must fail on a GDS that is not there, on a layer map without M3, and on a copy of the
# 2.1 GDS with one shape added on the active layer. The copy also has three M3 wires removed, two
# added and two V2 cuts added, which must come out as the masks V2 and M3 beside the failure. With
# the allowed list it must fail on a copy of the 2.1 GDS with one M5 box moved, naming M5 alone.
gds-masks-bad:
	@rm -rf $(GDS_MASKS_BAD) && mkdir -p $(GDS_MASKS_BAD)
	! $(GDS_MASKS_RUN) --before $(GDS_MASKS_BEFORE) --after $(GDS_MASKS_BAD)/missing.gds --layer-map $(GDS_MASKS_MAP) \
	  > $(GDS_MASKS_BAD)/missing.log 2>&1
	grep '^FAIL cannot read $(GDS_MASKS_BAD)/missing.gds' $(GDS_MASKS_BAD)/missing.log
	grep -v '^M3[[:space:]]' $(GDS_MASKS_MAP) > $(GDS_MASKS_BAD)/no_m3.layermap
	! $(GDS_MASKS_RUN) --before $(GDS_MASKS_BEFORE) --after $(GDS_MASKS_BEFORE) --layer-map $(GDS_MASKS_BAD)/no_m3.layermap \
	  > $(GDS_MASKS_BAD)/no_m3.log 2>&1
	grep '^FAIL the layer map has no M3' $(GDS_MASKS_BAD)/no_m3.log
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.cell(sys.argv[2]); \
	  box = lambda *um: db.DBox(*um).to_itype(layout.dbu); \
	  top.shapes(layout.layer(11, 0)).insert(box(140.0, 88.0, 140.5, 88.1)); \
	  wires = top.shapes(layout.layer(30, 0)); [wires.erase(wire) for wire in list(wires.each())[:3]]; \
	  [wires.insert(box(x, 20.0, x + 0.018, 30.0)) for x in (100.0, 101.0)]; \
	  [top.shapes(layout.layer(25, 0)).insert(box(x, 25.0, x + 0.018, 25.018)) for x in (100.0, 101.0)]; \
	  layout.write(sys.argv[3]); print("gds-masks-bad: wrote " + sys.argv[3])' \
	  $(GDS_MASKS_BEFORE) $(DESIGN) $(GDS_MASKS_BAD)/changed.gds
	! $(GDS_MASKS_RUN) --before $(GDS_MASKS_BEFORE) --after $(GDS_MASKS_BAD)/changed.gds --layer-map $(GDS_MASKS_MAP) \
	  > $(GDS_MASKS_BAD)/changed.log 2>&1
	grep -E '^(Active|M3|V2) +drawing' $(GDS_MASKS_BAD)/changed.log
	grep '^FAIL base layer Active drawing (11/0) differs' $(GDS_MASKS_BAD)/changed.log
	grep '^gds masks: masks that differ: V2 M3$$' $(GDS_MASKS_BAD)/changed.log
	@test $$(grep -c '^FAIL' $(GDS_MASKS_BAD)/changed.log) -eq 1 || { echo "$@: FAIL the changed copy should fail on its active shape alone"; exit 1; }
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.cell(sys.argv[2]); \
	  wires = top.shapes(layout.layer(50, 0)); wire = next(shape for shape in wires.each() if shape.is_box()); \
	  print("gds-masks-bad: moved the M5 box " + str(wire.dbox) + " by 0.2 um east"); \
	  wires.transform(wire, db.DTrans(0.2, 0.0)); \
	  layout.write(sys.argv[3]); print("gds-masks-bad: wrote " + sys.argv[3])' \
	  $(GDS_MASKS_BEFORE) $(DESIGN) $(GDS_MASKS_BAD)/moved_m5.gds
	! $(GDS_MASKS_RUN) --allowed $(GDS_MASKS_ALLOWED) --before $(GDS_MASKS_BEFORE) --after $(GDS_MASKS_BAD)/moved_m5.gds \
	  --layer-map $(GDS_MASKS_MAP) > $(GDS_MASKS_BAD)/moved_m5.log 2>&1
	grep '^FAIL M5 drawing (50/0) differs and is not an allowed mask' $(GDS_MASKS_BAD)/moved_m5.log
	grep '^gds masks: masks outside the allowed list that differ: M5$$' $(GDS_MASKS_BAD)/moved_m5.log
	@test $$(grep -c '^FAIL' $(GDS_MASKS_BAD)/moved_m5.log) -eq 1 || { echo "$@: FAIL the moved M5 copy should fail on M5 alone"; exit 1; }
	@echo "$@: the missing file, the map without M3, the copy with an active shape and the copy with a moved M5 shape fail as they should"
