# Spodumene-MRE flow settings

# Design
DESIGN          = mre
RTL_FILES      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
COPY_FIFO_DEPTH ?= 32
FUNC_SDC        = constraints/mre_fast_func.sdc
SHIFT_SDC       = constraints/mre_shift.sdc
BUILD          ?= build/flow

# Kit
PLATFORM_DIR    = $(FLOW_HOME)/platforms/asap7
LIB_DIR         = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF        = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACROS          = fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_64x64
MACRO_LEF       = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIB       = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
RC_TCL          = $(PLATFORM_DIR)/setRC.tcl

# LVT logic. SLVT is read for the clock tree, the clock gates that ports enable and the repairs
# after placement, and the RVT sequential view for the clock gate that the wrappers instantiate.
SLOW_LIB        = $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
FAST_LIB        = $(subst _SS_,_FF_,$(SLOW_LIB))
TYPICAL_LIB     = $(subst _SS_,_TT_,$(SLOW_LIB))

# Synthesis: LVT, and flops with QN only, so that each has an SDFH twin
SYNTH_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* DFF*_R *_ASAP7_75t_SL

# Floorplan: the core outline is fixed at RTL freeze, sized from the synthesized area at the
# starting utilization and aspect ratio; the die adds CORE_MARGIN on each side
CORE_UTILIZATION = 48
CORE_ASPECT      = 1.6
CORE_WIDTH       = 276.048
CORE_HEIGHT      = 172.800
CORE_MARGIN      = 2.16
MACRO_KEEPOUT    = 2.16
SITE             = asap7sc7p5t

# Channel widths in um, held at release 1.1's with the outline, because the macro columns and the
# north pins follow them and the chip's floorplan fixes the pins
CHANNEL_WIDTHS   = ingress=24.624 walker=13.392 prune=19.440 editor=46.756

TAP_CELL         = TAPCELL_ASAP7_75t_L
TAP_DISTANCE     = 25
M7_RESERVED_STEP = 3

# Routing layers
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# Placement: LVT. Setup repair after the tree may take SLVT cells too.
PLACE_DENSITY   = 0.62
PLACE_SEED      = 1
PLACE_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* DFF* DHL* DLL* ICG* *_ASAP7_75t_SL
SETUP_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* DFF* DHL* DLL* ICG*

# Spare cells: 50 clusters of 17 cells, about 2% of the placed cells, planned on the global
# placement. Each channel gets one cluster per 40 um of height at least and as many as bring every
# register within 26 um of a cluster point, and the rest by its cells. The 4 um left to the 30 um
# reach covers the cluster's own width and the registers' moves after global placement.
SPARE_CLUSTERS  = 50
SPARE_PLAN_ARGS = --clusters $(SPARE_CLUSTERS) --channel-step 40 --reach 26 --footprint 5 3

# Clock tree: wires estimated on M5, the layer of the trunks. The clock report holds skew to 5% and
# insertion to 40% of the clk period of each grade. The tree is built to 30 ps of skew, because
# routing adds about 10 ps at SS to the 40 ps of the fast grade.
CTS_ROOT_BUF    = BUFx16f_ASAP7_75t_SL
CTS_BUF_LIST    = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_GATE_CELL   = ICGx1_ASAP7_75t_SL
CTS_WIRE_LAYER  = M5
CTS_MAX_SKEW    = 30
CTS_CLUSTER_SIZE = 24
CTS_CLUSTER_DIAMETER = 30
CLOCK_SKEW_SHARE = 5
CLOCK_INSERTION_SHARE = 40

# Margin in ps under the skew share, beyond which the routed design's late clock leaves are sized up
CLOCK_LEAF_MARGIN = 8

# Timing repair after the tree, at both corners, in ps
SETUP_MARGIN    = 10
HOLD_MARGIN     = 5

# Hold repair on the routed design. This extraction reads hold at FF about 3 ps better than
# sign-off's, and a flat read of the chip can lose 4 to 6 ps inside the block.
ECO_HOLD_MARGIN = 10

# Routing and fill
FILL_CELLS      = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
PYTHON_EXE      ?= python3
