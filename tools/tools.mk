# ====================================================================
# tools.mk
# Command lines of synthesis and layout tools
# ====================================================================

THREADS    ?= 8
SYNTH_DIR  ?= build/synth
FLOW_DIR   ?= build/flow

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

# Netlist, reports, register record and stage dumps in $(SYNTH_DIR)
SYNTHESIZE = gatesyn tools/synthesize.tcl $(SYNTH_DIR) $(THREADS)

# --------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------

# One stage: $(call LAYOUT_STAGE,floorplan) runs flow/floorplan.tcl,
# which reads the database of the stage before it from $(FLOW_DIR) and
# writes its own .odb and .def there. The stages in order are
# floorplan, macros, scan, pins, power, place, cts, route, detail, eco
# and final.
LAYOUT_STAGE = env FLOW_RESULTS=$(FLOW_DIR) SYNTH_NETLIST=$(SYNTH_DIR)/golay_sync.v \
    laypnr -threads $(THREADS) -no_splash -log $(FLOW_DIR)/$(1).log -exit flow/$(1).tcl

# Layout picture of a stage's DEF (flow/picture.tcl). OpenROAD draws it,
# since it cannot read the layout tool's database.
DRAW_PICTURE = env QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(FLOW_DIR) \
    openroad -no_splash -exit flow/picture.tcl

# --------------------------------------------------------------------
# Checks on the placed block
# --------------------------------------------------------------------

CHECK_FLOORPLAN   = env DESIGN=$(FLOW_DIR)/6_place.odb laypnr -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl
CHECK_BROADCASTS  = env FLOW_RESULTS=$(FLOW_DIR) laypnr -threads $(THREADS) -no_splash -exit scripts/check_broadcasts.tcl
REPORT_CORNERS    = env FLOW_RESULTS=$(FLOW_DIR) laypnr -threads $(THREADS) -no_splash -exit flow/corners.tcl
CHECK_SKEW        = env FLOW_RESULTS=$(FLOW_DIR) laypnr -threads $(THREADS) -no_splash -exit scripts/check_skew.tcl
WRITE_NETLIST     = env FLOW_RESULTS=$(FLOW_DIR) laypnr -threads $(THREADS) -no_splash -exit flow/netlist.tcl
CHECK_EQUIVALENCE = env SYNTH_DIR=$(SYNTH_DIR) FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) EQUIV_DIR=build/equiv tools/equivalence.sh

# --------------------------------------------------------------------
# Checks on the routed block
# --------------------------------------------------------------------

# $(call CHECK_UTILIZATION,start) or $(call CHECK_UTILIZATION,final)
CHECK_UTILIZATION = env FLOW_RESULTS=$(FLOW_DIR) KIND=$(1) laypnr -threads $(THREADS) -no_splash -exit scripts/check_utilization.tcl
CHECK_SLVT        = env FLOW_RESULTS=$(FLOW_DIR) laypnr -threads $(THREADS) -no_splash -exit scripts/check_slvt.tcl

# Clock insertion delay of one corner: $(call REPORT_INSERTION,SS)
REPORT_INSERTION  = env FLOW_RESULTS=$(FLOW_DIR) CORNER=$(1) laypnr -threads $(THREADS) -no_splash -exit scripts/report_insertion.tcl

# Clock arrival and slacks of every register of a routed database at one
# corner: $(call REPORT_ENDPOINTS,RESULTS,slow,OUT)
REPORT_ENDPOINTS  = env FLOW_RESULTS=$(1) CORNER=$(2) ENDPOINTS_OUT=$(3) laypnr -threads $(THREADS) -no_splash -exit scripts/report_endpoints.tcl

# Routed one-term fixes on the arbiter's control registers with the
# spares of a copy of the ECO 2 database in memory
SPARE_ARBITER_CASE = env FLOW_RESULTS=$(ECO2_DIR)/flow CASE_DIR=$(ECO2_DIR)/case \
    laypnr -threads $(THREADS) -no_splash -log $(ECO2_DIR)/case.log -exit scripts/spare_arbiter_case.tcl

# Worst paths of one corner: $(call REPORT_PATHS,slow,SPEF)
REPORT_PATHS      = env FLOW_RESULTS=$(FLOW_DIR) CORNER=$(1) PATH_SPEF=$(2) laypnr -threads $(THREADS) -no_splash -exit scripts/report_paths.tcl

# --------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------

# Views of one corner: $(call WRITE_HANDOFF,slow) runs flow/handoff.tcl
# on the final database in VIEWS_FLOW with that corner's libraries alone.
WRITE_HANDOFF = env FLOW_RESULTS=$(VIEWS_FLOW) HANDOFF_DIR=$(HANDOFF_DIR) CORNER=$(1) \
    laypnr -threads $(THREADS) -no_splash -log $(VIEWS_FLOW)/handoff_$(1).log -exit flow/handoff.tcl

# Views at a two-instance top: $(call CHECK_VIEWS,slow,block) or $(call CHECK_VIEWS,slow,top)
CHECK_VIEWS = env FLOW_RESULTS=$(VIEWS_FLOW) HANDOFF_DIR=$(HANDOFF_DIR) VIEWS_DIR=build/views CORNER=$(1) VIEWS_LEVEL=$(2) \
    laypnr -threads $(THREADS) -no_splash -log build/views/$(2)_$(1).log -exit scripts/check_views.tcl

# --------------------------------------------------------------------
# ECOs
# --------------------------------------------------------------------

# Synthesis of a patched copy of the sources, run in that copy with the
# same script: $(call SYNTHESIZE_IN,COPY,OUT) with OUT relative to COPY
SYNTHESIZE_IN = cd $(1) && gatesyn tools/synthesize.tcl $(2) $(THREADS)

# One ECO stage on the ECO's own results: $(call ECO_STAGE,eco1_patch)
ECO_STAGE = env FLOW_RESULTS=$(ECO1_DIR)/flow ECO_PATCH=$(ECO1_DIR)/patch.tcl \
    laypnr -threads $(THREADS) -no_splash -log $(ECO1_DIR)/flow/$(1).log -exit flow/$(1).tcl

# One stage of ECO 2 on its own results: $(call ECO2_STAGE,eco2_spares)
ECO2_STAGE = env FLOW_RESULTS=$(ECO2_DIR)/flow \
    laypnr -threads $(THREADS) -no_splash -log $(ECO2_DIR)/flow/$(1).log -exit flow/$(1).tcl

# Floorplan and scan rules on another database: $(call CHECK_FLOORPLAN_OF,DB)
CHECK_FLOORPLAN_OF = env DESIGN=$(1) laypnr -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl

# One stage of ECO 3 on its own results: $(call ECO3_STAGE,eco3_map)
ECO3_STAGE = env FLOW_RESULTS=$(ECO3_DIR)/flow \
    laypnr -threads $(THREADS) -no_splash -log $(ECO3_DIR)/flow/$(1).log -exit flow/$(1).tcl
