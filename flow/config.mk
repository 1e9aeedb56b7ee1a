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
LIB_TT           := $(foreach vt,$(VT_FLAVORS),\
                      $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_TT_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_TT_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib)
LIB_FF           := $(foreach vt,$(VT_FLAVORS),\
                      $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_FF_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_FF_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib)
FLOP_LIB         := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_FLAVORS))VT_SS_nldm_220123.lib
MACRO_LIBS       := $(foreach m,$(MACRO_MASTERS),$(LIB_DIR)/$(m).lib)
TECH_LEF         := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS        := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS       := $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)

# Cells kept out of mapping and repair. DFFHQx4 and the negative-edge,
# asynchronous and latch cells have no scan twin.
DONT_USE_CELLS   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* \
                    DFFASRHQN* DHL* DLL*

# From the floorplan on, scan flops and clock gates are in the netlist and
# may be sized
LAYOUT_DONT_USE  := $(filter-out SDF* ICG*,$(DONT_USE_CELLS))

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
# Core width and height in um, derived by floorplan.tcl from the two figures
# above and the synthesized netlist with scan of the RTL at freeze (run F7),
# and held from then on (Specification, Section 12.1)
CORE_SIZE        := 269.406 224.64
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
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 6 hold the core_clk flops and chain 7 the ring_clk flops. The
# band height (16 rows) is about sqrt(3 x core area / flops), which gives the
# shortest serpentine.
SCAN_CHAINS      := 8
SCAN_BAND        := 4.32
SCAN_PORT_BUFFER := BUFx4_ASAP7_75t_L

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
# Standard cells with their padding, the clock tree and hold buffers need
# about 47% of the core outside the macros and halos, so a target density of
# 0.50 spreads them over the whole free area. At 0.60 the placer packed the
# central band and left the region east of the cell buffer empty (run F5).
PLACE_DENSITY    := 0.50

# Every legalization keeps one free site on each side of a cell, so that the
# router reaches M1 pins without end-of-line and short conflicts on M2, which
# were most of the first detailed route's violations (run F1)
CELL_PAD_SITES   := 1

# Legalization after repair may move a cell this far (sites, rows), twice the
# placer's default, because a hold buffer beside the SRAM pins found no site
# within the default once the padding was in place (run F6)
REPAIR_DISPLACEMENT := 1000 200

# Setup is repaired 20 ps past zero, since legalization after repair took
# back about 13 ps
SETUP_MARGIN_PS  := 20

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The builder times its wires as M5, where the trees run
CTS_WIRE_LAYER   := M5
CTS_ROOT_BUFFER  := BUFx12_ASAP7_75t_L
CTS_BUFFERS      := BUFx12_ASAP7_75t_L

# Registers behind one clock gate, at most, and their greatest extent. Each
# gate drives its registers with no buffer between, so larger gates are
# copied before the tree.
CTS_GATE_GROUP   := 17
CTS_GATE_SPAN_UM := 20
# Gate size by register count: up to 8 registers, then up to CTS_GATE_GROUP
CTS_GATE_SIZES   := 8 ICGx3_ASAP7_75t_L 1000 ICGx5_ASAP7_75t_L
# The builder clusters the gates as macro sinks: at most this many a leaf
# buffer, within this diameter (um). Its own choice, 4 gates within 168 um,
# gave leaf wires of up to 130 um.
CTS_GATE_CLUSTER := 8 40
# Ungated registers a leaf buffer, at most, and their diameter (um)
CTS_REGISTER_CLUSTER := 20 50
# Longest tree wire between buffers (um). The builder's own choice put a
# repeater every 20 to 50 um and made the register tree seven levels deep.
CTS_BUFFER_DISTANCE_UM := 80
# Output slew (ps) above which a tree buffer takes the size that follows,
# the larger limit first
CTS_BUFFER_SIZES := 40 BUFx24_ASAP7_75t_L 28 BUFx16f_ASAP7_75t_L
# Leaves clocked more than this before the latest register (ps, SS) are
# delayed by a trim buffer, below the skew target of 100 ps with room for
# the step from estimates to extraction
CTS_SKEW_PS      := 75
CTS_TRIM_BUFFER  := BUFx2_ASAP7_75t_L

# SRAMs are clocked this far ahead of the registers' mean latency, which
# covers their 50 ps input hold
SRAM_CLOCK_ADVANCE_PS := 60

# First guess of an SRAM clock buffer's delay and of its wire to the pin.
# Global routing trims each SRAM to within half the buffer's delay.
SRAM_CLOCK_BUFFER_PS  := 25
SRAM_CLOCK_WIRE_PS_UM := 0.6
# Spacing of the buffers on an SRAM's clock branch (um)
SRAM_CLOCK_SPACING_UM := 60

# Leaf nets of a scan chain reordered by clock arrival as one run
CTS_SCAN_WINDOW  := 6

# Hold is repaired 10 ps past zero at FF, for the step from estimated to
# extracted parasitics
HOLD_MARGIN_PS   := 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Capacity kept back from the global router: more on M2 and M3, where pin
# access and local wiring crowd the detailed router, less above. At 0.45 on
# both, M2 held 54% of the first router pass's violations, mostly end-of-line
# keep-out and spacing, and the passes took 53 to 88 minutes (run F5), so M2
# keeps back most and leaves its tracks to pin access
ROUTE_ADJUSTMENT_M2   := 0.65
ROUTE_ADJUSTMENT_M3   := 0.50
ROUTE_ADJUSTMENT      := 0.25
ROUTE_SETUP_MARGIN_PS := 10
# Last router pass, counted from 0. Passes 0 to 3 took 30, 38, 26 and 15
# minutes on 14 threads and left 42 markers (run F9). Later passes work only
# around the markers left, and the router stops early once none is left.
ROUTE_ITERATIONS      := 8

# ----------------------------------------------------------------------------
# ECO, fill and views
# ----------------------------------------------------------------------------
ECO_MARGIN_PS    := 5
# Setup margin of ECO repair. The ECO revision's has its own (flow.mk).
ECO_SETUP_MARGIN_PS := $(ECO_MARGIN_PS)
# The ECO stage repairs slew, capacitance, setup and hold on the extracted
# routed database, legalizes only new and changed cells, and routes only the
# nets that it touched and those at the router's markers
ECO_REPAIR       := 1
# The base revision's edits, on the detailed route and routed without
# repair: repeaters on the SRAMs' long clock nets, a leaf buffer at each
# register that the tree builder left on a trunk net, a buffer beside the
# registers of a clock net that read too much slew, and delay buffers at the
# clock pins of port registers clocked early. Repair follows on the
# extracted route of those edits.
ECO_BASE_EDITS   := flow/sram_clock_repeat.tcl flow/clock_trunk_sinks.tcl flow/clock_leaf_reach.tcl \
                    flow/port_clock_trim.tcl
# Register clock pins over this slew at SS get a buffer beside them. The
# specification allows 60 ps at TT, and wire-bound clock slew reads 5 to 9%
# more at SS.
CLOCK_LEAF_SLEW_PS   := 55
# A port register's clock may lead the registers' mean (or the port
# registers' mean) by at most this much after the edits at SS. Sign-off
# allows 5% of the period (55.55 ps); the rest is kept for the edit route.
PORT_CLOCK_WINDOW_PS := 40
ECO_INPUT        := 6_4_edit_route.odb
# Tcl files of edits, sourced in turn ahead of repair
ECO_EDITS        :=
# Spacing of those repeaters along the line from the SRAM's clock buffer to
# its load
SRAM_CLOCK_REPEAT_UM := 100
# Last router pass of the ECO stage. Passes 0 to 2 cover the whole die with
# only the released nets to lay; later passes work at the markers left.
ECO_ROUTE_ITERATIONS := 8
# Each DRT-1231 (a pin without access point) makes the held nets of that
# pin's cell regular nets again and starts the router again, at most this
# many times
ECO_ROUTE_ATTEMPTS   := 4
# The rule check after each ECO route covers the tiles of this size that the
# laid nets cross (flow/route_check.tcl), and marker rounds lay the nets at
# its markers again, at most this many times. The ECO revision's trial on
# run F12's base took three (7, 1, 3 and then 0 markers), since a net laid
# again can meet another held net. Run F18's base still had 2 markers after
# five (89, 35, 10, 12, 7, then 2), one of them a corner-spacing fault on M2
# that sign-off's routing check reports, so the rounds may go on to ten.
ECO_CHECK_TILE_UM    := 20
ECO_CLEAN_ROUNDS     := 10
# Edits of the last rounds: a buffer for the loads within LOAD_SPLIT_UM of a
# load over the slew limit, and one at each endpoint under 0 ps of hold
# whose setup slack is at least HOLD_MEND_SETUP_PS
ECO_CLEAN_EDITS      := flow/load_split.tcl flow/hold_mend.tcl
LOAD_SPLIT_UM        := 10
LOAD_SPLIT_BUFFER    := BUFx4_ASAP7_75t_L
HOLD_MEND_BUFFER     := BUFx2_ASAP7_75t_R
HOLD_MEND_SETUP_PS   := 40
# At 1 (the ECO revision), clock nets at markers keep their wires
ECO_FROZEN_CLOCK     := 0
# At 1 the ECO stages read the constraints again once the extraction is
# read, so that the port budgets' reference register is the one that
# sign-off finds. Release 1.0's base read them once, before the
# parasitics. With the rebuilt tree that reference moved: run F16's base,
# read so, met hold in its own figures, and sign-off found 9 input-port
# paths at FF up to 10.8 ps short against a reference register 26.7 ps
# earlier than the capturing one (in_data[136] to
# u_ingress.boundary_data[136]_reg).
ECO_REREAD_SDC       := 1
# Every flavour needs fillers of its own, as a gap takes its neighbours' implant
FILL_CELLS       := $(foreach vt,$(VT_FLAVORS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
PHYSICAL_CELLS   := TAPCELL* FILLER*
CELL_GDS         := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
