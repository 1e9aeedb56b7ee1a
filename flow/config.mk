# ============================================================================
# config.mk : khadi_qm flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/asap7
DESIGN_NAME      := khadi_qm

# The first flavour gives the flops, ties and clock buffers
VT_FLAVORS       := L R SL
SLVT_MAX_PCT     := 35
MACRO_MASTERS    := fakeram_256x128 fakeram7_256x32

LIB_DIR          := $(PLATFORM_DIR)/lib/NLDM
LIB_SS           := $(foreach vt,$(VT_FLAVORS),\
                      $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
FLOP_LIB         := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_FLAVORS))VT_SS_nldm_220123.lib
MACRO_LIBS       := $(foreach m,$(MACRO_MASTERS),$(LIB_DIR)/$(m).lib)
TECH_LEF         := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS        := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS       := $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)

# Cells kept out of mapping and repair. DFFHQx4 and the negative-edge,
# asynchronous and latch cells have no scan twin.
DONT_USE_CELLS   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* \
                    DFFASRHQN* DHL* DLL*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
CLOCK_PERIOD_PS  := 1111
ABC_DRIVER_CELL  := BUFx2_ASAP7_75t_L
ABC_LOAD_FF      := 3.898

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
CORE_UTILIZATION := 0.56
ASPECT_RATIO     := 1.2
CORE_MARGIN      := 2.16
MACRO_HALO       := 2.16
BUF_CHANNEL      := 8.64
TABLE_CHANNEL    := 8.64
INGRESS_STRIP    := 6.48
EGRESS_CORNER    := 32.4
EGRESS_KEEPOUT   := 6.48
PIN_LAYER_SIDE   := M4
PIN_LAYER_EDGE   := M5
TAP_DISTANCE     := 25

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
MIN_ROUTING_LAYER     := M2
MAX_ROUTING_LAYER     := M7
MIN_CLK_ROUTING_LAYER := M4
POWER_LAYERS          := M8 M9

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
PLACE_DENSITY    := 0.60

# Setup is repaired 20 ps past zero, since legalization after repair took
# back about 13 ps
SETUP_MARGIN_PS  := 20
