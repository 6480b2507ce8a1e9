# ECO 3 on release 2.1: keep TTL (profile bit 53) on V1 to M4

# The change, its patched copy and its equivalence reference are 2.2's, so 2.3 shares ECO 2's copy
# and synthesis. Only the wiring is its own.
ECO3          = build/eco3
ECO3_START    = $(ECO2_START)
ECO3_LAYERS   = M2-M4

.PHONY: eco3-layout eco3-gds

ifneq ($(BUILD),$(ECO2))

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
