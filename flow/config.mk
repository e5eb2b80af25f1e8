# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
MACRO_LEFS = $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeregfile_128x64.lef

# Liberty at SS (0.63 V, 100 C), RVT first, then LVT and SLVT
VTS = RVT LVT SLVT
vt_tag = $(patsubst RVT,R,$(patsubst LVT,L,$(patsubst SLVT,SL,$(1))))
SC_LEFS = $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
CELL_GDS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS = $(call corner_libs,SS)
FAST_LIBS = $(call corner_libs,FF)
MACRO_LIBS = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib

# Cells without a scan twin stay out, so that every flop can become an SDFH after the floorplan.
# The smallest (xp) sizes stay out as in the platform, to ease pin access.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF*

# Layout repairs may resize scan flops but add no flop, latch or clock gate.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* ICG*

SITE = asap7sc7p5t
TAP_CELL = TAPCELL_ASAP7_75t_R

# SYNTHESIS
# At high effort the synthesis tool also builds at medium effort and keeps whichever its
# estimate rates better. With the SRAM clock gates that was the medium build, by 0.1%, with 4%
# more cells, and its denser rows gave the clock tree 19 ps more insertion and a worse static
# drop. Max effort builds at all three and kept its own build, 70,347 cells.
SYNTH_EFFORT = max
SYNTH_SDC = constraints/func.sdc

# FLOORPLAN, MACROS, PINS AND GRID: see flow/floorplan.toml

# PLACEMENT
PLACE_DENSITY = 0.60
# Slack in ps that timing repair keeps in hand before the clock tree
PLACE_SETUP_MARGIN = 20
# Hold repair at every stage: padded (ends that meet the margin may take buffers too) or missed
# (only ends under the margin)
HOLD_REPAIR = padded
# Hold margin in ps of the hold ECO on the extracted wires
HOLD_ECO_MARGIN = 11
# Setup slack in ps that the hold ECO keeps, if any
HOLD_ECO_SETUP_MARGIN =
# Port budgets from the extracted clock arrival in the stages on extracted wires (1), or from the
# arrival before extraction (0)
EXTRACTED_BUDGETS = 0
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# SCAN
SCAN_CHAINS = 16
