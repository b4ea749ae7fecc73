# ====================================================================
# Makefile
# Build, test and sign-off targets of golay_sync
# ====================================================================

# A recipe that pipes a check into tee fails with the check.
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

# The ASAP7 platform of OpenROAD-flow-scripts, read in place
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SIGNOFF_CONFIG := signoff/golay_sync.toml
RTL            := $(sort $(wildcard rtl/*.v))
STAGES         := floorplan macros scan pins power place
STAMP_DIR      := build/stamps

.PHONY: all synth layout place cts route detail eco final gds route-check routed-targets equiv-routed handoff handoff-views views-check views-check-of picture picture-routed cases test-model bench function \
        channels2 reset-x reset-x-netlist early floorplan-check equiv timing-check skew-check \
        scan-sim ci signoff paths units insertion clean
.DELETE_ON_ERROR:

all: gds

# --------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------

# A stamp is rewritten only when the checksum of its inputs changes, so
# a fresh checkout or a touched file does not redo a stage whose inputs
# are the same.
define content_stamp
	@mkdir -p $(STAMP_DIR)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMP_DIR)/synth.sum: FORCE
	$(call content_stamp,$(RTL) tools/synthesize.tcl constraints/func.sdc)

$(STAMP_DIR)/flow.sum: FORCE
	$(call content_stamp,$(foreach stage,setup $(STAGES) stitch,flow/$(stage).tcl) constraints/func.sdc)

FORCE:

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

synth: $(SYNTH_DIR)/golay_sync.v

$(SYNTH_DIR)/golay_sync.v: $(STAMP_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR).log 2>&1

# --------------------------------------------------------------------
# Layout through placement
# --------------------------------------------------------------------

# Each stage reads the database of the one before it and saves its own.
$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_DIR)/golay_sync.v $(STAMP_DIR)/flow.sum
	@mkdir -p $(FLOW_DIR)
	$(call LAYOUT_STAGE,floorplan)

$(FLOW_DIR)/2_macros.odb: $(FLOW_DIR)/1_floorplan.odb
	$(call LAYOUT_STAGE,macros)

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/2_macros.odb
	$(call LAYOUT_STAGE,scan)

$(FLOW_DIR)/4_pins.odb: $(FLOW_DIR)/3_scan.odb
	$(call LAYOUT_STAGE,pins)

$(FLOW_DIR)/5_power.odb: $(FLOW_DIR)/4_pins.odb
	$(call LAYOUT_STAGE,power)

$(FLOW_DIR)/6_place.odb: $(FLOW_DIR)/5_power.odb
	$(call LAYOUT_STAGE,place)

layout place: $(FLOW_DIR)/6_place.odb

# --------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------

$(STAMP_DIR)/cts.sum: FORCE
	$(call content_stamp,flow/cts.tcl flow/scan_hold.tcl constraints/func.sdc)

$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/6_place.odb $(STAMP_DIR)/cts.sum
	$(call LAYOUT_STAGE,cts)

cts: $(FLOW_DIR)/7_cts.odb

# --------------------------------------------------------------------
# Routing, repair on the routed block and the final views
# --------------------------------------------------------------------

ROUTED_VIEWS := flow/views.tcl flow/scan_hold.tcl constraints/func.sdc

$(STAMP_DIR)/route.sum: FORCE
	$(call content_stamp,flow/route.tcl $(ROUTED_VIEWS))

$(STAMP_DIR)/detail.sum: FORCE
	$(call content_stamp,flow/detail.tcl $(ROUTED_VIEWS))

$(STAMP_DIR)/eco.sum: FORCE
	$(call content_stamp,flow/eco.tcl $(ROUTED_VIEWS))

$(STAMP_DIR)/final.sum: FORCE
	$(call content_stamp,flow/final.tcl scripts/merge_gds.sh $(ROUTED_VIEWS))

$(FLOW_DIR)/8_route.odb: $(FLOW_DIR)/7_cts.odb $(STAMP_DIR)/route.sum
	$(call LAYOUT_STAGE,route)

$(FLOW_DIR)/9_detail.odb: $(FLOW_DIR)/8_route.odb $(STAMP_DIR)/detail.sum
	$(call LAYOUT_STAGE,detail)

$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/9_detail.odb $(STAMP_DIR)/eco.sum
	$(call LAYOUT_STAGE,eco)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/10_eco.odb $(STAMP_DIR)/final.sum
	$(call LAYOUT_STAGE,final)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	env FLOW_RESULTS=$(FLOW_DIR) scripts/merge_gds.sh

route: $(FLOW_DIR)/8_route.odb
detail: $(FLOW_DIR)/9_detail.odb
eco: $(FLOW_DIR)/10_eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# --------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------

# 'make handoff' builds the views of the routed block into build/handoff
# and 'make views-check' times them at a two-instance top.
HANDOFF_DIR   ?= build/handoff
VIEWS_FLOW    ?= $(FLOW_DIR)
RELEASE       ?= 2.2
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/golay_sync,.gds .lef .v .spef _func.sdc _shift.sdc _ss.lib _ff.lib)

$(STAMP_DIR)/handoff.sum: FORCE
	$(call content_stamp,flow/handoff.tcl constraints/func.sdc)

# The slow session also writes the abstract and the constraints. Each
# corner has a session of its own, so the fast model never sees the
# slow libraries.
$(HANDOFF_DIR)/golay_sync_ss.lib $(HANDOFF_DIR)/golay_sync.lef $(HANDOFF_DIR)/golay_sync_func.sdc &: \
        $(VIEWS_FLOW)/final.odb $(STAMP_DIR)/handoff.sum
	@mkdir -p $(HANDOFF_DIR)
	$(call WRITE_HANDOFF,slow)

$(HANDOFF_DIR)/golay_sync_ff.lib: $(VIEWS_FLOW)/final.odb $(STAMP_DIR)/handoff.sum
	@mkdir -p $(HANDOFF_DIR)
	$(call WRITE_HANDOFF,fast)

$(HANDOFF_DIR)/golay_sync.gds: $(VIEWS_FLOW)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The netlist and the parasitics are written by the final stage
# together with its database.
$(HANDOFF_DIR)/golay_sync.v: $(VIEWS_FLOW)/final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(VIEWS_FLOW)/final.v $@

$(HANDOFF_DIR)/golay_sync.spef: $(VIEWS_FLOW)/final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(VIEWS_FLOW)/final.spef $@

$(HANDOFF_DIR)/golay_sync_shift.sdc: constraints/shift.sdc
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The manifest names the release and the commit that the views were
# made from.
handoff-views: $(HANDOFF_VIEWS)
	@{ echo "golay_sync hand-off views, release $(RELEASE)"; \
	   echo "commit $$(git rev-parse HEAD 2> /dev/null || echo unknown)$$(git diff --quiet HEAD 2> /dev/null || echo ', with uncommitted changes')"; \
	   date -u '+written %Y-%m-%d %H:%M UTC'; \
	   cd $(HANDOFF_DIR) && md5sum $(notdir $(HANDOFF_VIEWS)); } > $(HANDOFF_DIR)/MANIFEST

handoff: handoff-views

# Each corner's block figures are written before its top reads them.
# All four run, and the target fails at the end if one of them failed.
views-check:
	$(MAKE) views-check-of

views-check-of: $(addprefix $(HANDOFF_DIR)/golay_sync,.lef .v _ss.lib _ff.lib) $(VIEWS_FLOW)/final.odb
	@mkdir -p build/views
	status=0; \
	$(call CHECK_VIEWS,slow,block) || status=1; \
	$(call CHECK_VIEWS,slow,top) || status=1; \
	$(call CHECK_VIEWS,fast,block) || status=1; \
	$(call CHECK_VIEWS,fast,top) || status=1; \
	exit $$status

picture: $(FLOW_DIR)/6_place.odb
	$(DRAW_PICTURE)

# The README's picture is the small copy, runs/r07_routed.png for r07.
picture-routed: $(FLOW_DIR)/final.odb
	PICTURE_DEF=final.def PICTURE_PNG=$(FLOW_DIR)/routed.png $(DRAW_PICTURE)
	convert $(FLOW_DIR)/routed.png -resize 800x -colors 128 $(FLOW_DIR)/routed_small.png

# --------------------------------------------------------------------
# Model and cases
# --------------------------------------------------------------------

cases:
	python3 model/make_cases.py

test-model:
	python3 model/test_model.py

# --------------------------------------------------------------------
# Function
# --------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

channels2:
	tests/channels2/run.sh

reset-x:
	tests/reset_x/run.sh

# --------------------------------------------------------------------
# Checks on the placed block
# --------------------------------------------------------------------

early: $(FLOW_DIR)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/6_place.def --out build/signoff/early -j $(THREADS)

floorplan-check: $(FLOW_DIR)/6_place.odb
	$(CHECK_FLOORPLAN)

timing-check: $(FLOW_DIR)/6_place.odb
	$(CHECK_BROADCASTS)
	$(REPORT_CORNERS) | tee $(FLOW_DIR)/6_place_corners.txt
	python3 scripts/check_slack.py $(FLOW_DIR)/6_place_corners.txt signoff/pending placed

equiv: $(FLOW_DIR)/6_place.odb
	$(CHECK_EQUIVALENCE)

# --------------------------------------------------------------------
# Checks on the clock trees
# --------------------------------------------------------------------

skew-check: $(FLOW_DIR)/7_cts.odb
	$(CHECK_SKEW)
	env STAGE=7_cts $(REPORT_CORNERS) | tee $(FLOW_DIR)/7_cts_corners.txt
	python3 scripts/check_slack.py $(FLOW_DIR)/7_cts_corners.txt signoff/pending cts

# --------------------------------------------------------------------
# Checks on the routed block
# --------------------------------------------------------------------

route-check: $(FLOW_DIR)/final.odb
	python3 scripts/check_drc.py $(FLOW_DIR)/10_eco_drc.rpt signoff/pending
	env STAGE=final $(REPORT_CORNERS) | tee $(FLOW_DIR)/final_corners.txt
	python3 scripts/check_slack.py $(FLOW_DIR)/final_corners.txt signoff/pending routed

routed-targets: $(FLOW_DIR)/final.odb
	env STAGE=final $(CHECK_SKEW)
	env STAGE=final $(CHECK_BROADCASTS)
	$(call CHECK_UTILIZATION,start)
	$(call CHECK_UTILIZATION,final)
	$(CHECK_SLVT)

equiv-routed: $(FLOW_DIR)/final.odb
	env STAGE=final $(CHECK_EQUIVALENCE)

# The netlist of the routed block, hold buffers on the chains included
scan-sim: $(FLOW_DIR)/final.odb
	scripts/scan_shift_sim.sh $(FLOW_DIR)/final.v $(FLOW_DIR)/scan_chains.rpt

# --------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------

# Every check runs, and the last line counts them. To keep near the
# 30-minute aim, the placed netlist's equivalence, the shift simulation,
# the four-state run on the routed netlist and the views with their
# check run in 'make signoff' alone.
ci:
	scripts/run_checks.sh \
	    model          "python3 model/test_model.py" \
	    function       "$(MAKE) function" \
	    channels2      "tests/channels2/run.sh" \
	    reset_x        "tests/reset_x/run.sh" \
	    place          "$(MAKE) place" \
	    early          "$(MAKE) early" \
	    floorplan      "$(MAKE) floorplan-check" \
	    timing         "$(MAKE) timing-check" \
	    cts            "$(MAKE) cts" \
	    skew           "$(MAKE) skew-check" \
	    layout         "$(MAKE) gds" \
	    routed         "$(MAKE) route-check" \
	    targets        "$(MAKE) routed-targets" \
	    equiv_routed   "$(MAKE) equiv-routed"

# --------------------------------------------------------------------
# Whole sign-off, outside CI
# --------------------------------------------------------------------

# A whole run needs about 25 GB at six jobs, so it runs alone.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
SIGNOFF_OUT  := build/signoff/golay_sync
SIGNOFF_PASSED = grep '^SIGNOFF ' $(1) | tail -1 | grep -q '^SIGNOFF PASS'

# From a clean checkout this rebuilds the block through GDS, runs the
# sign-off command and the project's own scripts on it, and builds and
# checks the views. Only SIGNOFF PASS counts: an open verdict fails the
# target. Give SIGNOFF_ARGS as --release for the release bars.
signoff:
	scripts/run_checks.sh \
	    layout         "$(MAKE) gds" \
	    signoff        "set -o pipefail; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee build/checks/signoff.out && $(call SIGNOFF_PASSED,build/checks/signoff.out)" \
	    routed         "$(MAKE) route-check" \
	    targets        "$(MAKE) routed-targets" \
	    floorplan      "$(MAKE) floorplan-check" \
	    reset_x        "tests/reset_x/run.sh" \
	    reset_x_netlist "$(MAKE) reset-x-netlist" \
	    scan_shift     "$(MAKE) scan-sim" \
	    equiv_routed   "$(MAKE) equiv-routed" \
	    equivalence    "$(MAKE) equiv" \
	    handoff        "$(MAKE) handoff" \
	    views          "$(MAKE) views-check" \
	    paths          "$(MAKE) paths" \
	    units          "$(MAKE) units"

# Clock insertion delay at each corner for the integration notes. It
# reads the final database as it stands.
insertion:
	$(call REPORT_INSERTION,SS)
	$(call REPORT_INSERTION,TT)
	$(call REPORT_INSERTION,FF)

# Cells by unit at synthesis, placement and routing
units: $(FLOW_DIR)/final.odb
	python3 scripts/count_units.py $(FLOW_HOME)/platforms/asap7/lef \
	    $(FLOW_DIR)/1_floorplan.def $(FLOW_DIR)/6_place.def $(FLOW_DIR)/final.def | tee $(FLOW_DIR)/units.txt

# Twenty worst setup paths at SS and hold paths at FF, on the sign-off
# command's own extraction, and those from scan_en in the shift mode
paths: $(FLOW_DIR)/final.odb
	$(call REPORT_PATHS,slow,$(SIGNOFF_OUT)/parasitics/SS.spef) | tee $(FLOW_DIR)/paths_slow.txt
	$(call REPORT_PATHS,fast,$(SIGNOFF_OUT)/parasitics/FF.spef) | tee $(FLOW_DIR)/paths_fast.txt
	PATH_MODE=shift PATH_FROM=scan_en $(call REPORT_PATHS,slow,$(SIGNOFF_OUT)/parasitics/SS.spef) | tee $(FLOW_DIR)/paths_scan_en_slow.txt
	PATH_MODE=shift PATH_FROM=scan_en $(call REPORT_PATHS,fast,$(SIGNOFF_OUT)/parasitics/FF.spef) | tee $(FLOW_DIR)/paths_scan_en_fast.txt

# The four-state reset run on the routed netlist with the cell models
reset-x-netlist: $(FLOW_DIR)/final.odb
	tests/reset_x/run_netlist.sh $(FLOW_DIR)/final.v

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMP_DIR) $(HANDOFF_DIR) $(HANDOFF_DIR)_work
