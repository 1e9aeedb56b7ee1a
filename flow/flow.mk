# ============================================================================
# flow.mk : khadi_qm stages from synthesis to GDS
# ============================================================================
include flow/config.mk

SHELL        := /bin/bash

# make signoff and make views-all run a sub-make for each revision, and the
# first revision's exported FLOW_OUT and SDC_FILES reach the second in its
# environment: a revision's own are set here or on the command line only
ifeq ($(origin FLOW_OUT),environment)
undefine FLOW_OUT
endif
ifeq ($(origin SDC_FILES),environment)
undefine SDC_FILES
endif

NUM_CORES    ?= 8
PYTHON       ?= python3
FLOW_VARIANT ?= base
FLOW_OUT     ?= build/flow/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_OUT)/reports
FLOW_LOGS    := $(FLOW_OUT)/logs
DESIGN_JSON  ?= design.json

json_list = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))$(1)))')
ifndef RTL_FILES
RTL_FILES    := $(call json_list,["files"])
endif
# The late I/O change (FLOW_VARIANT eco) has constraints of its own, and
# starts from the base revision's routed database with its pin edits
# Its edit round moves the pins and is routed and extracted before any
# repair, and its repair round holds the frozen clock tree again. Repair in
# the session that had moved the pins crashed twice in run F12, in the
# resizer's calls into the global router (signal 11 in
# grt::GlobalRouter::getPinGridPositions and in addDirtyNet).
ifeq ($(FLOW_VARIANT),eco)
SDC_FILES    ?= constraints/khadi_qm_eco_func.sdc
BASE_OUT     ?= build/flow/base
ECO_INPUT    := base_route.odb
ECO_EDITS    := eco/frozen_clock.tcl eco/io_south.tcl
ECO_REPAIR   := 0
ECO_HOLD_EDITS := eco/frozen_clock.tcl
ECO_FROZEN_CLOCK := 1
# Its trial on run F12's base repaired setup to +9.5 ps on estimates, and
# the route of the 150 nets of the 45 cells that it changed left +0.7 ps
ECO_SETUP_MARGIN_PS := 15
ECO_REREAD_SDC := 1
# Its last rounds lay a net that stays at markers with the partners of both
# rounds (flow/eco.tcl): run F13e's five rounds moved one M2 corner spacing
# between two places and back
ECO_MARKER_CARRY := 1
endif
ECO_MARKER_CARRY ?= 0
# Edit files sourced again in the second round
ECO_HOLD_EDITS ?=
ifndef SDC_FILES
SDC_FILES    := $(call json_list,["flow"]["sdc"])
endif

YOSYS        := yosys -q -c
OPENROAD     := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

export DESIGN_NAME PLATFORM_DIR VT_FLAVORS SLVT_MAX_PCT MACRO_MASTERS DONT_USE_CELLS LAYOUT_DONT_USE
export LIB_SS LIB_FF FLOP_LIB MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS
export CLOCK_PERIOD_PS ABC_DRIVER_CELL ABC_LOAD_FF
export CORE_UTILIZATION ASPECT_RATIO CORE_SIZE CORE_MARGIN MACRO_HALO BUF_CHANNEL TABLE_CHANNEL
export INGRESS_STRIP EGRESS_CORNER EGRESS_KEEPOUT PIN_LAYER_SIDE PIN_LAYER_EDGE TAP_DISTANCE
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER POWER_LAYERS
export SCAN_CHAINS SCAN_BAND SCAN_PORT_BUFFER
export PLACE_DENSITY SETUP_MARGIN_PS CELL_PAD_SITES REPAIR_DISPLACEMENT
export CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_GATE_GROUP CTS_GATE_SPAN_UM CTS_GATE_SIZES CTS_GATE_CLUSTER CTS_REGISTER_CLUSTER CTS_BUFFER_DISTANCE_UM CTS_BUFFER_SIZES CTS_SKEW_PS CTS_TRIM_BUFFER CTS_SCAN_WINDOW HOLD_MARGIN_PS
export SRAM_CLOCK_ADVANCE_PS SRAM_CLOCK_BUFFER_PS SRAM_CLOCK_WIRE_PS_UM SRAM_CLOCK_SPACING_UM
export ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_M2 ROUTE_ADJUSTMENT_M3 ROUTE_SETUP_MARGIN_PS ROUTE_ITERATIONS ECO_ROUTE_ITERATIONS ECO_ROUTE_ATTEMPTS ECO_CHECK_TILE_UM ECO_CLEAN_ROUNDS ECO_CLEAN_EDITS LOAD_SPLIT_UM LOAD_SPLIT_BUFFER HOLD_MEND_BUFFER HOLD_MEND_SETUP_PS ECO_FROZEN_CLOCK ECO_MARKER_CARRY ECO_REREAD_SDC ECO_REPAIR ECO_MARGIN_PS ECO_SETUP_MARGIN_PS ECO_INPUT ECO_EDITS ECO_BASE_EDITS SRAM_CLOCK_REPEAT_UM PORT_CLOCK_WINDOW_PS CLOCK_LEAF_SLEW_PS FILL_CELLS PHYSICAL_CELLS
export RTL_FILES SDC_FILES FLOW_OUT FLOW_REPORTS NUM_CORES

# ----------------------------------------------------------------------------
# Stage inputs by content
# ----------------------------------------------------------------------------
# A stage's hash file covers its inputs, scripts, settings and tools, and is
# rewritten only when that hash changes, so make reruns a stage on a change of
# content and never on a date alone.
# $(1): files, $(2): settings
define stage_hash
	@mkdir -p $(@D)
	@set -o pipefail; { sha256sum $(1); \
	  $(foreach v,$(2),echo '$(v)=$($(v))';) \
	  yosys -V; openroad -version; } | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# $(1): log name, $(2): command. Each stage's wall time and the peak
# resident memory of its process go to $(1).time beside the log.
define run_stage
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	set -o pipefail; /usr/bin/time -o $(FLOW_LOGS)/$(1).time -f '$(1) %e s %M kB' env $(2) 2>&1 | tee $(FLOW_LOGS)/$(1).log
endef

FLOW_FORCE:
.PHONY: FLOW_FORCE synth cell-breakdown tree-report floorplan scan pdn power-sources place cts route final gds floorplan-check signoff signoff-revision signoff-base-revision eco-gds flow-clean

OPEN_TCL       := flow/open.tcl
KIT_VIEWS      := $(LIB_SS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
CORNER_VIEWS   := $(KIT_VIEWS) $(LIB_FF)
SYNTH_SETTINGS := DESIGN_NAME VT_FLAVORS DONT_USE_CELLS CLOCK_PERIOD_PS ABC_DRIVER_CELL \
                  ABC_LOAD_FF FLOP_LIB LIB_SS MACRO_LIBS RTL_FILES
KIT_SETTINGS   := DESIGN_NAME LAYOUT_DONT_USE LIB_SS MACRO_LIBS TECH_LEF CELL_LEFS \
                  MACRO_LEFS MACRO_MASTERS SDC_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                  MIN_CLK_ROUTING_LAYER CELL_PAD_SITES

# ----------------------------------------------------------------------------
# 1 Synthesis
# ----------------------------------------------------------------------------
synth: $(FLOW_OUT)/1_synth.v

ifneq ($(FLOW_VARIANT),eco)
$(FLOW_OUT)/1_synth.hash: FLOW_FORCE
	$(call stage_hash,$(RTL_FILES) flow/synth.tcl $(LIB_SS) $(MACRO_LIBS),$(SYNTH_SETTINGS))

$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/1_synth.hash
	$(call run_stage,1_synth,$(YOSYS) flow/synth.tcl -l $(FLOW_LOGS)/1_synth.yosys.log)
endif

# Synthesized cells by unit, from a synthesis of its own that leaves the
# flow's outputs untouched (report cell_breakdown.rpt)
CELLS_OUT ?= build/cells

cell-breakdown:
	@mkdir -p $(CELLS_OUT)
	FLOW_OUT=$(CELLS_OUT) FLOW_REPORTS=$(CELLS_OUT) \
	  $(YOSYS) flow/cell_breakdown.tcl -l $(CELLS_OUT)/cell_breakdown.log

# ----------------------------------------------------------------------------
# 2 Floorplan
# ----------------------------------------------------------------------------
floorplan: $(FLOW_OUT)/2_floorplan.odb

$(FLOW_OUT)/2_floorplan.hash: $(FLOW_OUT)/1_synth.v FLOW_FORCE
	$(call stage_hash,$< flow/floorplan.tcl $(OPEN_TCL) $(SDC_FILES) $(KIT_VIEWS),\
	  $(KIT_SETTINGS) CORE_UTILIZATION ASPECT_RATIO CORE_SIZE CORE_MARGIN MACRO_HALO BUF_CHANNEL \
	  TABLE_CHANNEL INGRESS_STRIP EGRESS_CORNER EGRESS_KEEPOUT PIN_LAYER_SIDE PIN_LAYER_EDGE TAP_DISTANCE)

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/2_floorplan.hash
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# Every flop becomes its scan twin before the grid and placement
scan: $(FLOW_OUT)/2_scan.odb

$(FLOW_OUT)/2_scan.hash: $(FLOW_OUT)/2_floorplan.odb FLOW_FORCE
	$(call stage_hash,$< flow/scan_replace.tcl $(OPEN_TCL) $(SDC_FILES) $(KIT_VIEWS),\
	  $(KIT_SETTINGS))

$(FLOW_OUT)/2_scan.odb: $(FLOW_OUT)/2_scan.hash
	$(call run_stage,2_scan,$(OPENROAD) flow/scan_replace.tcl)

# ----------------------------------------------------------------------------
# 3 Power grid
# ----------------------------------------------------------------------------
pdn: $(FLOW_OUT)/3_pdn.odb

$(FLOW_OUT)/3_pdn.hash: $(FLOW_OUT)/2_scan.odb FLOW_FORCE
	$(call stage_hash,$< flow/pdn.tcl $(OPEN_TCL) $(SDC_FILES) $(KIT_VIEWS),\
	  $(KIT_SETTINGS) POWER_LAYERS)

$(FLOW_OUT)/3_pdn.odb: $(FLOW_OUT)/3_pdn.hash
	$(call run_stage,3_pdn,$(OPENROAD) flow/pdn.tcl)

# Bump feed points on the top straps, the power sources of sign-off. The
# copy in signoff/ must equal this one.
power-sources: $(FLOW_OUT)/power_sources.toml

ifneq ($(FLOW_VARIANT),eco)
$(FLOW_OUT)/power_sources.toml: $(FLOW_OUT)/3_pdn.odb flow/power_sources.tcl
	$(call run_stage,3_power_sources,$(OPENROAD) flow/power_sources.tcl)
endif

# ----------------------------------------------------------------------------
# 4 Placement
# ----------------------------------------------------------------------------
place: $(FLOW_OUT)/4_place.odb $(FLOW_REPORTS)/4_place_timing.rpt

$(FLOW_OUT)/4_1_global.hash: $(FLOW_OUT)/3_pdn.odb FLOW_FORCE
	$(call stage_hash,$< flow/global_place.tcl $(OPEN_TCL) $(SDC_FILES) $(KIT_VIEWS),\
	  $(KIT_SETTINGS) PLACE_DENSITY)

$(FLOW_OUT)/4_1_global.odb: $(FLOW_OUT)/4_1_global.hash
	$(call run_stage,4_1_global,$(OPENROAD) flow/global_place.tcl)

# Chains are stitched by location once the flops are placed
$(FLOW_OUT)/4_2_scan.hash: $(FLOW_OUT)/4_1_global.odb FLOW_FORCE
	$(call stage_hash,$< flow/scan_stitch.tcl $(OPEN_TCL) $(SDC_FILES) $(KIT_VIEWS),\
	  $(KIT_SETTINGS) SCAN_CHAINS SCAN_BAND SCAN_PORT_BUFFER)

$(FLOW_OUT)/4_2_scan.odb: $(FLOW_OUT)/4_2_scan.hash
	$(call run_stage,4_2_scan,$(OPENROAD) flow/scan_stitch.tcl)

$(FLOW_OUT)/4_3_repair.hash: $(FLOW_OUT)/4_2_scan.odb FLOW_FORCE
	$(call stage_hash,$< flow/repair_place.tcl $(OPEN_TCL) $(SDC_FILES) $(KIT_VIEWS),\
	  $(KIT_SETTINGS) SETUP_MARGIN_PS)

$(FLOW_OUT)/4_3_repair.odb: $(FLOW_OUT)/4_3_repair.hash
	$(call run_stage,4_3_repair,$(OPENROAD) flow/repair_place.tcl)

$(FLOW_OUT)/4_place.hash: $(FLOW_OUT)/4_3_repair.odb FLOW_FORCE
	$(call stage_hash,$< flow/detail_place.tcl $(OPEN_TCL) $(SDC_FILES) $(KIT_VIEWS),\
	  $(KIT_SETTINGS))

$(FLOW_OUT)/4_place.odb: $(FLOW_OUT)/4_place.hash
	$(call run_stage,4_4_detail,$(OPENROAD) flow/detail_place.tcl)

$(FLOW_OUT)/4_report.hash: $(FLOW_OUT)/4_place.odb FLOW_FORCE
	$(call stage_hash,$< flow/report_place.tcl $(OPEN_TCL) $(SDC_FILES) $(KIT_VIEWS),\
	  $(KIT_SETTINGS) SLVT_MAX_PCT)

$(FLOW_REPORTS)/4_place_timing.rpt: $(FLOW_OUT)/4_report.hash
	$(call run_stage,4_report,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report_place.tcl)

# ----------------------------------------------------------------------------
# 5 Clock trees
# ----------------------------------------------------------------------------
cts: $(FLOW_OUT)/5_cts.odb

$(FLOW_OUT)/5_cts.hash: $(FLOW_OUT)/4_place.odb FLOW_FORCE | $(FLOW_REPORTS)/4_place_timing.rpt
	$(call stage_hash,$< flow/cts.tcl flow/clock_trunk_sinks.tcl $(OPEN_TCL) $(SDC_FILES) $(CORNER_VIEWS),\
	  $(KIT_SETTINGS) LIB_FF CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_GATE_GROUP CTS_GATE_SPAN_UM CTS_GATE_SIZES CTS_GATE_CLUSTER CTS_REGISTER_CLUSTER CTS_BUFFER_DISTANCE_UM CTS_BUFFER_SIZES CTS_SKEW_PS CTS_TRIM_BUFFER CTS_SCAN_WINDOW SRAM_CLOCK_ADVANCE_PS \
	  SRAM_CLOCK_BUFFER_PS SRAM_CLOCK_WIRE_PS_UM SRAM_CLOCK_SPACING_UM \
	  SETUP_MARGIN_PS HOLD_MARGIN_PS REPAIR_DISPLACEMENT)

$(FLOW_OUT)/5_cts.odb: $(FLOW_OUT)/5_cts.hash
	$(call run_stage,5_cts,$(OPENROAD) flow/cts.tcl)

# ----------------------------------------------------------------------------
# 6 Routing
# ----------------------------------------------------------------------------
route: $(FLOW_OUT)/6_route.odb

$(FLOW_OUT)/6_1_groute.hash: $(FLOW_OUT)/5_cts.odb FLOW_FORCE
	$(call stage_hash,$< flow/global_route.tcl $(OPEN_TCL) $(SDC_FILES) $(CORNER_VIEWS),\
	  $(KIT_SETTINGS) LIB_FF ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_M2 ROUTE_ADJUSTMENT_M3 ROUTE_SETUP_MARGIN_PS HOLD_MARGIN_PS \
	  REPAIR_DISPLACEMENT CTS_BUFFERS SRAM_CLOCK_ADVANCE_PS SRAM_CLOCK_BUFFER_PS)

$(FLOW_OUT)/6_1_groute.odb: $(FLOW_OUT)/6_1_groute.hash
	$(call run_stage,6_1_groute,$(OPENROAD) flow/global_route.tcl)

$(FLOW_OUT)/6_2_droute.hash: $(FLOW_OUT)/6_1_groute.odb FLOW_FORCE
	$(call stage_hash,$< flow/detail_route.tcl $(OPEN_TCL) $(SDC_FILES) $(KIT_VIEWS),\
	  $(KIT_SETTINGS) ROUTE_ITERATIONS)

$(FLOW_OUT)/6_2_droute.odb: $(FLOW_OUT)/6_2_droute.hash
	$(call run_stage,6_2_droute,$(OPENROAD) flow/detail_route.tcl)

# The base revision's edits (ECO_BASE_EDITS) go in first, on the detailed
# route, without repair, since the placement estimates of the clock nets that
# they change do not hold for their routes; their nets are routed and
# extracted before any repair
# Each ECO route is followed by the rule check around the nets it laid
# (flow/eco_route.sh)
ECO_ROUTE_SCRIPTS  := flow/eco_route.sh flow/eco_route.tcl flow/route_check.tcl flow/markers.tcl flow/extract.tcl
ECO_ROUTE_SETTINGS := $(KIT_SETTINGS) LIB_FF ECO_REREAD_SDC ECO_ROUTE_ITERATIONS ECO_ROUTE_ATTEMPTS ECO_CHECK_TILE_UM
ECO_STAGE_SETTINGS := $(KIT_SETTINGS) LIB_FF ECO_FROZEN_CLOCK ECO_MARKER_CARRY ECO_REREAD_SDC ECO_MARGIN_PS ECO_SETUP_MARGIN_PS SRAM_CLOCK_REPEAT_UM PORT_CLOCK_WINDOW_PS CLOCK_LEAF_SLEW_PS CTS_BUFFERS CTS_ROOT_BUFFER \
  SRAM_CLOCK_BUFFER_PS REPAIR_DISPLACEMENT ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_M2 ROUTE_ADJUSTMENT_M3
ifneq ($(FLOW_VARIANT),eco)
$(FLOW_OUT)/6_3_edit_placed.hash: $(FLOW_OUT)/6_2_droute.odb FLOW_FORCE
	$(call stage_hash,$< $(wildcard $(FLOW_REPORTS)/6_2_droute_drc.rpt) flow/eco.tcl flow/markers.tcl flow/extract.tcl $(OPEN_TCL) \
	  $(SDC_FILES) $(CORNER_VIEWS) $(ECO_BASE_EDITS),\
	  $(ECO_STAGE_SETTINGS) ECO_BASE_EDITS)

$(FLOW_OUT)/6_3_edit_placed.odb: $(FLOW_OUT)/6_3_edit_placed.hash
	$(call run_stage,6_3_edit,ECO_NAME=6_3_edit ECO_INPUT=6_2_droute.odb ECO_EDITS="$(ECO_BASE_EDITS)" ECO_REPAIR=0 \
	  $(OPENROAD) flow/eco.tcl)

$(FLOW_OUT)/6_4_edit_route.hash: $(FLOW_OUT)/6_3_edit_placed.odb FLOW_FORCE
	$(call stage_hash,$< $(ECO_ROUTE_SCRIPTS) $(OPEN_TCL) $(SDC_FILES) $(CORNER_VIEWS),$(ECO_ROUTE_SETTINGS))

$(FLOW_OUT)/6_4_edit_route.odb: $(FLOW_OUT)/6_4_edit_route.hash
	flow/eco_route.sh 6_4_edit_route 6_3_edit 6_4_edit_route 6_2_droute.odb
endif

# What routing leaves (timing at extraction, router markers) is repaired on
# the routed database, and the edits of ECO_EDITS applied there
$(FLOW_OUT)/6_3_eco_placed.hash: $(FLOW_OUT)/$(ECO_INPUT) FLOW_FORCE
	$(call stage_hash,$< $(wildcard $(FLOW_REPORTS)/$(basename $(ECO_INPUT))_drc.rpt) flow/eco.tcl flow/markers.tcl flow/extract.tcl $(OPEN_TCL) \
	  $(SDC_FILES) $(CORNER_VIEWS) $(ECO_EDITS),\
	  $(ECO_STAGE_SETTINGS) ECO_REPAIR ECO_INPUT ECO_EDITS)

$(FLOW_OUT)/6_3_eco_placed.odb: $(FLOW_OUT)/6_3_eco_placed.hash
	$(call run_stage,6_3_eco,ECO_NAME=6_3_eco $(OPENROAD) flow/eco.tcl)

$(FLOW_OUT)/6_4_eco_route.hash: $(FLOW_OUT)/6_3_eco_placed.odb FLOW_FORCE
	$(call stage_hash,$< $(ECO_ROUTE_SCRIPTS) $(OPEN_TCL) $(SDC_FILES) $(CORNER_VIEWS),$(ECO_ROUTE_SETTINGS))

$(FLOW_OUT)/6_4_eco_route.odb: $(FLOW_OUT)/6_4_eco_route.hash
	flow/eco_route.sh 6_4_eco_route 6_3_eco 6_4_eco_route $(ECO_INPUT)

# A second repair round on the extraction of the first one's route, which
# also lays again the nets at the markers that that route left. Run F12's
# first round repaired hold to +5.2 ps on estimates, and its route read
# -19.6 ps at FF after extraction with one M2 short left. The edits are not
# applied again, but for those of ECO_HOLD_EDITS, which hold cells.
$(FLOW_OUT)/6_5_eco2_placed.hash: $(FLOW_OUT)/6_4_eco_route.odb FLOW_FORCE
	$(call stage_hash,$< $(wildcard $(FLOW_REPORTS)/6_4_eco_route_drc.rpt) flow/eco.tcl flow/markers.tcl flow/extract.tcl \
	  $(OPEN_TCL) $(SDC_FILES) $(CORNER_VIEWS) $(ECO_HOLD_EDITS),\
	  $(ECO_STAGE_SETTINGS) ECO_REPAIR $(if $(ECO_HOLD_EDITS),ECO_HOLD_EDITS))

$(FLOW_OUT)/6_5_eco2_placed.odb: $(FLOW_OUT)/6_5_eco2_placed.hash
	$(call run_stage,6_5_eco2,ECO_NAME=6_5_eco2 ECO_INPUT=6_4_eco_route.odb ECO_EDITS="$(ECO_HOLD_EDITS)" ECO_REPAIR=1 \
	  $(OPENROAD) flow/eco.tcl)

$(FLOW_OUT)/6_6_eco2_route.hash: $(FLOW_OUT)/6_5_eco2_placed.odb FLOW_FORCE
	$(call stage_hash,$< $(ECO_ROUTE_SCRIPTS) $(OPEN_TCL) $(SDC_FILES) $(CORNER_VIEWS),$(ECO_ROUTE_SETTINGS))

$(FLOW_OUT)/6_6_eco2_route.odb: $(FLOW_OUT)/6_6_eco2_route.hash
	flow/eco_route.sh 6_6_eco2_route 6_5_eco2 6_6_eco2_route 6_4_eco_route.odb

# Last rounds: the nets at the markers that the last route left, or that
# the rule check found around the nets it laid, are laid again, both nets of
# a pair, and loads over the slew limit and endpoints under 0 ps of hold
# get a buffer (ECO_CLEAN_EDITS), while any is left (at most
# ECO_CLEAN_ROUNDS rounds). Run F12's last route left ten rule violations at
# four places for sign-off, and run F13's base 8 loads over the slew limit
# and one scan input at -2.3 ps of hold.
$(FLOW_OUT)/6_route.hash: $(FLOW_OUT)/6_6_eco2_route.odb FLOW_FORCE
	$(call stage_hash,$< $(FLOW_REPORTS)/6_6_eco2_route_drc.rpt $(FLOW_LOGS)/6_6_eco2_route.log flow/eco_clean.sh flow/eco.tcl \
	  $(ECO_CLEAN_EDITS) flow/setup_mend.tcl $(ECO_HOLD_EDITS) $(ECO_ROUTE_SCRIPTS) $(OPEN_TCL) $(SDC_FILES) $(CORNER_VIEWS),\
	  $(ECO_STAGE_SETTINGS) $(ECO_ROUTE_SETTINGS) ECO_CLEAN_ROUNDS ECO_CLEAN_EDITS LOAD_SPLIT_UM LOAD_SPLIT_BUFFER HOLD_MEND_BUFFER HOLD_MEND_SETUP_PS \
	  $(if $(ECO_HOLD_EDITS),ECO_HOLD_EDITS))

$(FLOW_OUT)/6_route.odb: $(FLOW_OUT)/6_route.hash
	ECO_HOLD_EDITS="$(ECO_HOLD_EDITS)" flow/eco_clean.sh 6_6_eco2_route $(ECO_CLEAN_ROUNDS)

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------
# The late I/O change starts from a copy of the base revision's routed
# database. Its netlist is the base's synthesized netlist, and the base's
# grid and bump feed points hold.
ifeq ($(FLOW_VARIANT),eco)
$(FLOW_OUT)/base_route.odb: $(BASE_OUT)/6_route.odb
	@mkdir -p $(@D)
	cp $< $@.partial && mv -f $@.partial $@

$(FLOW_OUT)/1_synth.v $(FLOW_OUT)/power_sources.toml: $(FLOW_OUT)/%: $(BASE_OUT)/%
	@mkdir -p $(@D)
	cp $< $@
endif

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------
final: $(FLOW_OUT)/6_final.odb

$(FLOW_OUT)/6_final.hash: $(FLOW_OUT)/6_route.odb FLOW_FORCE
	$(call stage_hash,$< flow/final.tcl $(OPEN_TCL) $(SDC_FILES) $(KIT_VIEWS),\
	  $(KIT_SETTINGS) FILL_CELLS PHYSICAL_CELLS)

$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/6_final.hash
	$(call run_stage,6_final,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final.tcl)

# The layout view reads its LEFs relative to the DEF's folder. Fakerams have
# no layout and stay empty cells.
gds: $(FLOW_OUT)/6_final.gds

$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(FLOW_OUT)/6_final.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(FLOW_OUT)
	$(call run_stage,6_gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(FLOW_OUT)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(FLOW_OUT)/6_final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py)
	mv -f $(@:.gds=.partial.gds) $@

# Clock tree, clock gates and hold buffers of a stage database, by level
# and endpoint class (TREE_DB, and TREE_SPEF for extracted parasitics)
TREE_DB   ?= 6_final.odb
TREE_SPEF ?=

tree-report:
	TREE_DB=$(TREE_DB) $(if $(TREE_SPEF),TREE_SPEF=$(TREE_SPEF)) $(OPENROAD) flow/report_tree.tcl

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The views are written from the revision's final outputs as they stand, and
# nothing is rebuilt here, so make gds must have run first. Each timing model
# is written in a session of its own with only its corner's libraries.
VIEWS_OUT     ?= build/views/$(FLOW_VARIANT)
VIEWS_CORNERS := ss tt ff
ifeq ($(FLOW_VARIANT),eco)
VIEWS_MODES   := func constraints/khadi_qm_eco_func.sdc scan constraints/khadi_qm_eco_scan.sdc
else
VIEWS_MODES   := func constraints/khadi_qm_func.sdc scan constraints/khadi_qm_scan.sdc
endif
VIEWS_INPUTS  := 6_final.odb 6_final.gds 6_final.v 6_final.spef
VIEWS         := khadi_qm.gds khadi_qm.lef khadi_qm.v pin_order.txt func.sdc scan.sdc timing_model.sdc \
                 $(foreach corner,$(VIEWS_CORNERS),$(corner).lib $(corner).spef)

export LIB_TT

.PHONY: views views-all

views:
	@for file in $(VIEWS_INPUTS); do \
	  test -s $(FLOW_OUT)/$$file || { echo "views: $(FLOW_OUT)/$$file is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_OUT)/logs
	rm -f $(addprefix $(VIEWS_OUT)/,$(VIEWS))
	cp $(FLOW_OUT)/6_final.gds $(VIEWS_OUT)/khadi_qm.gds
	cp $(FLOW_OUT)/6_final.v $(VIEWS_OUT)/khadi_qm.v
	for corner in $(VIEWS_CORNERS); do cp $(FLOW_OUT)/6_final.spef $(VIEWS_OUT)/$$corner.spef || exit 1; done
	set -o pipefail; FLOW_VARIANT=$(FLOW_VARIANT) VIEWS_STEP=layout VIEWS_OUT=$(VIEWS_OUT) \
	  VIEWS_MODES="$(VIEWS_MODES)" $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_OUT)/logs/layout.log
	set -o pipefail; for corner in $(VIEWS_CORNERS); do \
	  FLOW_VARIANT=$(FLOW_VARIANT) VIEWS_STEP=liberty VIEWS_CORNER=$$corner VIEWS_OUT=$(VIEWS_OUT) \
	    $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_OUT)/logs/$$corner.log || exit 1; \
	done
	@status=0; for view in $(VIEWS); do \
	  if test -s $(VIEWS_OUT)/$$view; then ls -l $(VIEWS_OUT)/$$view; \
	  else echo "views: $(VIEWS_OUT)/$$view is missing or empty"; status=1; fi; \
	done; exit $$status

# Both revisions, each written even if the other fails
views-all:
	status=0; \
	$(MAKE) views FLOW_VARIANT=base || status=1; \
	$(MAKE) views FLOW_VARIANT=eco || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
# The check reads the databases as they are and rebuilds nothing. A case
# file (FLOORPLAN_CASE) may perturb them in memory to show a failure.
FLOORPLAN_CASE ?=

floorplan-check:
	FLOORPLAN_CASE=$(FLOORPLAN_CASE) $(OPENROAD) flow/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every stage of the revision to GDS, then the whole sign-off run, whose
# file names follow FLOW_OUT, and the own checks on the same output. Both
# run even if the first fails, and the target fails if either does. It takes
# hours and runs outside CI.
SIGNOFF_OUT ?= build/signoff/$(FLOW_VARIANT)
# For example --record, which writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
ifeq ($(FLOW_VARIANT),eco)
SIGNOFF_TOML := signoff/khadi_qm_eco.toml
CHECK_MODES  := SKEW_MODES="func constraints/khadi_qm_eco_func.sdc scan constraints/khadi_qm_eco_scan.sdc" \
                CHECKS="scan scan-reset reset vt utilization skew frozen" FROZEN_BASE_DEF=$(BASE_OUT)/6_final.def
else
SIGNOFF_TOML := signoff/khadi_qm.toml
CHECK_MODES  :=
endif

# Both revisions, base then ECO, each run to the end even if the other fails.
# The ECO revision's stages start from the base's routed database, so they
# run beside the base's sign-off run and own checks, on ECO_CORES threads
# with the base's on the rest, and the target ends sooner by about the
# base's sign-off time. The ECO stages' results are those of ECO_CORES
# threads.
ECO_CORES ?= 8
signoff:
	status=0; \
	$(MAKE) gds FLOW_VARIANT=base || status=1; \
	$(MAKE) -j 2 -k signoff-base-revision eco-gds || status=1; \
	$(MAKE) signoff-revision FLOW_VARIANT=eco || status=1; \
	exit $$status

signoff-base-revision:
	$(MAKE) -j 1 signoff-revision FLOW_VARIANT=base NUM_CORES=$$(( $(NUM_CORES) > $(ECO_CORES) ? $(NUM_CORES) - $(ECO_CORES) : 1 ))

eco-gds:
	$(MAKE) -j 1 gds FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES)

signoff-revision: $(FLOW_OUT)/6_final.gds $(FLOW_OUT)/power_sources.toml $(FLOW_OUT)/1_synth.v
	status=0; \
	signoff run $(SIGNOFF_TOML) -D flow=$(patsubst %/,%,$(dir $(FLOW_OUT))) \
	  -D variant=$(notdir $(FLOW_OUT)) --out $(SIGNOFF_OUT) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -f checks/checks.mk checks FLOW_OUT=$(FLOW_OUT) $(CHECK_MODES) || status=1; \
	exit $$status

flow-clean:
	rm -rf $(FLOW_OUT)
