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

.PHONY: all synth layout place cts route detail eco final gds route-check routed-targets equiv-routed handoff handoff-1.2 handoff-1.1 handoff-1.0 handoff-views views-check views-check-1.2 views-check-1.1 views-check-1.0 views-check-of picture picture-routed cases test-model bench function \
        channels2 reset-x early floorplan-check equiv timing-check skew-check \
        scan-sim ci signoff signoff-newest paths units insertion eco1-src eco1-synth eco1 eco2 eco3-src eco3-synth eco3 picture-release control-mix clean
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

# The views of the newest release (1.3, the ECO 3 layout) are built by
# 'make handoff' into build/handoff, and those of releases 1.2, 1.1 and
# 1.0 by 'make handoff-1.2', 'make handoff-1.1' and 'make handoff-1.0'.
# Each runs the rules below on the final database in VIEWS_FLOW.
HANDOFF_DIR   ?= build/handoff
VIEWS_FLOW    ?= $(FLOW_DIR)
RELEASE       ?= 1.0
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

handoff:
	$(MAKE) handoff-views VIEWS_FLOW=$(ECO3_FLOW) HANDOFF_DIR=build/handoff RELEASE=1.3

handoff-1.2:
	$(MAKE) handoff-views VIEWS_FLOW=$(ECO2_FLOW) HANDOFF_DIR=build/handoff-1.2 RELEASE=1.2

handoff-1.1:
	$(MAKE) handoff-views VIEWS_FLOW=$(ECO1_FLOW) HANDOFF_DIR=build/handoff-1.1 RELEASE=1.1

handoff-1.0:
	$(MAKE) handoff-views VIEWS_FLOW=$(FLOW_DIR) HANDOFF_DIR=build/handoff-1.0 RELEASE=1.0

# Each corner's block figures are written before its top reads them.
views-check:
	$(MAKE) views-check-of VIEWS_FLOW=$(ECO3_FLOW) HANDOFF_DIR=build/handoff

views-check-1.2:
	$(MAKE) views-check-of VIEWS_FLOW=$(ECO2_FLOW) HANDOFF_DIR=build/handoff-1.2

views-check-1.1:
	$(MAKE) views-check-of VIEWS_FLOW=$(ECO1_FLOW) HANDOFF_DIR=build/handoff-1.1

views-check-1.0:
	$(MAKE) views-check-of VIEWS_FLOW=$(FLOW_DIR) HANDOFF_DIR=build/handoff-1.0

views-check-of: $(addprefix $(HANDOFF_DIR)/golay_sync,.lef .v _ss.lib _ff.lib) $(VIEWS_FLOW)/final.odb
	@mkdir -p build/views
	$(call CHECK_VIEWS,slow,block)
	$(call CHECK_VIEWS,slow,top)
	$(call CHECK_VIEWS,fast,block)
	$(call CHECK_VIEWS,fast,top)

picture: $(FLOW_DIR)/6_place.odb
	$(DRAW_PICTURE)

picture-routed: $(FLOW_DIR)/final.odb
	PICTURE_DEF=final.def PICTURE_PNG=$(FLOW_DIR)/routed.png $(DRAW_PICTURE)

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

# Every check runs, and the last line counts them. Release 1.0 is built
# and checked first, then ECO 1 on its routed database, ECO 2 on the
# routed ECO 1 database and ECO 3 on the routed ECO 2 database. ECO 3
# changes the function, so its bench runs beside that of ECO 1. ECO 2 has the design, sources and bench of
# ECO 1, so its bench run would repeat that of ECO 1 exactly: CI runs
# the ECO 1 bench once and only lock and design for ECO 2. To keep near
# the 30-minute aim, these run in 'make signoff' alone: the placed
# netlist's equivalence, the shift simulations of releases 1.0 and 1.1,
# and the views of every release with their check. The routed netlists
# of all three are still proved here, and the ECO 2 shift simulation
# runs through every chain, spare flops included.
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
	    equiv_routed   "$(MAKE) equiv-routed" \
	    eco1_model     "$(MAKE) eco1-model" \
	    eco1_bench     "$(MAKE) eco1-bench" \
	    eco1_channels2 "$(MAKE) eco1-channels2" \
	    eco1_layout    "$(MAKE) eco1" \
	    eco1_routed    "$(MAKE) eco1-routed" \
	    eco1_targets   "$(MAKE) eco1-targets" \
	    eco1_floorplan "$(MAKE) eco1-floorplan" \
	    eco1_equiv     "$(MAKE) eco1-equiv" \
	    eco2_design    "$(MAKE) eco2-design" \
	    eco2_layout    "$(MAKE) eco2" \
	    eco2_routed    "$(MAKE) eco2-routed" \
	    eco2_targets   "$(MAKE) eco2-targets" \
	    eco2_floorplan "$(MAKE) eco2-floorplan" \
	    eco2_endpoints "$(MAKE) eco2-endpoints" \
	    eco2_reach     "$(MAKE) eco2-reach" \
	    eco2_equiv     "$(MAKE) eco2-equiv" \
	    eco2_scan      "$(MAKE) eco2-scan-sim" \
	    eco3_model     "$(MAKE) eco3-model" \
	    eco3_bench     "$(MAKE) eco3-bench" \
	    eco3_channels2 "$(MAKE) eco3-channels2" \
	    eco3_layout    "$(MAKE) eco3" \
	    eco3_cones     "$(MAKE) eco3-cones" \
	    eco3_routed    "$(MAKE) eco3-routed" \
	    eco3_endpoints "$(MAKE) eco3-endpoints" \
	    eco3_masks     "$(MAKE) eco3-masks" \
	    eco3_masks_fail "$(MAKE) eco3-masks-fail" \
	    eco3_reach     "$(MAKE) eco3-reach" \
	    eco3_equiv     "$(MAKE) eco3-equiv" \
	    eco3_reset_x_netlist "$(MAKE) eco3-reset-x-netlist" \
	    eco3_scan      "$(MAKE) eco3-scan-sim"

# --------------------------------------------------------------------
# Whole sign-off, outside CI
# --------------------------------------------------------------------

# A whole run needs about 25 GB at six jobs, so it runs alone.
SIGNOFF_JOBS ?= 6
SIGNOFF_OUT  := build/signoff/golay_sync

# From a clean checkout this rebuilds release 1.0 through GDS, runs the
# sign-off command and the project's own scripts on it, then makes
# ECO 1 on the routed 1.0 database, ECO 2 on the routed ECO 1 database
# and ECO 3 on the routed ECO 2 database, and does the same for each
# ECO's own configuration. It checks that 1.0 to 1.3 come out with the
# checksums of their release runs, and builds and checks the views of
# all four releases. Only SIGNOFF PASS counts: an open verdict fails
# the target. Give SIGNOFF_ECO1_ARGS, SIGNOFF_ECO2_ARGS and
# SIGNOFF_ECO3_ARGS as --release for the release bars.
SIGNOFF_ECO1_ARGS ?=
SIGNOFF_ECO2_ARGS ?=
SIGNOFF_ECO3_ARGS ?=
SIGNOFF_PASSED = grep '^SIGNOFF ' $(1) | tail -1 | grep -q '^SIGNOFF PASS'

signoff:
	scripts/run_checks.sh \
	    layout         "$(MAKE) gds" \
	    signoff        "set -o pipefail; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) | tee build/checks/signoff.out && $(call SIGNOFF_PASSED,build/checks/signoff.out)" \
	    routed         "$(MAKE) route-check" \
	    targets        "$(MAKE) routed-targets" \
	    floorplan      "$(MAKE) floorplan-check" \
	    reset_x        "tests/reset_x/run.sh" \
	    scan_shift     "$(MAKE) scan-sim" \
	    equiv_routed   "$(MAKE) equiv-routed" \
	    equivalence    "$(MAKE) equiv" \
	    handoff_1.0    "$(MAKE) handoff-1.0" \
	    views_1.0      "$(MAKE) views-check-1.0" \
	    paths          "$(MAKE) paths" \
	    units          "$(MAKE) units" \
	    eco1_channels2 "$(MAKE) eco1-channels2" \
	    eco1_layout    "$(MAKE) eco1" \
	    eco1_signoff   "set -o pipefail; signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ECO1_ARGS) | tee build/checks/eco1_signoff.out && $(call SIGNOFF_PASSED,build/checks/eco1_signoff.out)" \
	    eco1_routed    "$(MAKE) eco1-routed" \
	    eco1_targets   "$(MAKE) eco1-targets" \
	    eco1_floorplan "$(MAKE) eco1-floorplan" \
	    eco1_reset_x   "$(MAKE) eco1-reset-x" \
	    eco1_scan      "$(MAKE) eco1-scan-sim" \
	    eco1_equiv     "$(MAKE) eco1-equiv" \
	    handoff_1.1    "$(MAKE) handoff-1.1" \
	    views_1.1      "$(MAKE) views-check-1.1" \
	    eco1_paths     "$(MAKE) eco1-paths" \
	    eco1_units     "$(MAKE) eco1-units" \
	    eco2_layout    "$(MAKE) eco2" \
	    eco2_signoff   "set -o pipefail; signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ECO2_ARGS) | tee build/checks/eco2_signoff.out && $(call SIGNOFF_PASSED,build/checks/eco2_signoff.out)" \
	    eco2_routed    "$(MAKE) eco2-routed" \
	    eco2_targets   "$(MAKE) eco2-targets" \
	    eco2_floorplan "$(MAKE) eco2-floorplan" \
	    eco2_endpoints "$(MAKE) eco2-endpoints" \
	    eco2_reach     "$(MAKE) eco2-reach" \
	    eco2_reset_x   "$(MAKE) eco2-reset-x" \
	    eco2_scan      "$(MAKE) eco2-scan-sim" \
	    eco2_equiv     "$(MAKE) eco2-equiv" \
	    handoff_1.2    "$(MAKE) handoff-1.2" \
	    views_1.2      "$(MAKE) views-check-1.2" \
	    eco2_paths     "$(MAKE) eco2-paths" \
	    eco2_units     "$(MAKE) eco2-units" \
	    eco3_channels2 "$(MAKE) eco3-channels2" \
	    eco3_layout    "$(MAKE) eco3" \
	    released       "md5sum -c signoff/released.md5" \
	    eco3_signoff   "set -o pipefail; signoff run $(ECO3_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ECO3_ARGS) | tee build/checks/eco3_signoff.out && $(call SIGNOFF_PASSED,build/checks/eco3_signoff.out)" \
	    eco3_fix       "$(MAKE) eco3-fix-signoff" \
	    eco3_routed    "$(MAKE) eco3-routed" \
	    eco3_targets   "$(MAKE) eco3-targets" \
	    eco3_floorplan "$(MAKE) eco3-floorplan" \
	    eco3_endpoints "$(MAKE) eco3-endpoints" \
	    eco3_reach     "$(MAKE) eco3-reach" \
	    eco3_masks     "$(MAKE) eco3-masks" \
	    eco3_reset_x   "$(MAKE) eco3-reset-x" \
	    eco3_reset_x_netlist "$(MAKE) eco3-reset-x-netlist" \
	    eco3_scan      "$(MAKE) eco3-scan-sim" \
	    eco3_equiv     "$(MAKE) eco3-equiv" \
	    handoff        "$(MAKE) handoff" \
	    views          "$(MAKE) views-check" \
	    eco3_paths     "$(MAKE) eco3-paths" \
	    eco3_units     "$(MAKE) eco3-units"

# Between releases: the newest level alone through its whole sign-off
# and own scripts, and the released levels checked by checksum.
# This is not a release run, since it gives no verdict for 1.0 to 1.2
# and a checksum does not cover their merged GDS.
signoff-newest:
	scripts/run_checks.sh \
	    layout         "$(MAKE) eco2" \
	    eco3_layout    "$(MAKE) eco3" \
	    released       "md5sum -c signoff/released.md5" \
	    eco3_signoff   "set -o pipefail; signoff run $(ECO3_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ECO3_ARGS) | tee build/checks/eco3_signoff.out && $(call SIGNOFF_PASSED,build/checks/eco3_signoff.out)" \
	    eco3_fix       "$(MAKE) eco3-fix-signoff" \
	    eco3_routed    "$(MAKE) eco3-routed" \
	    eco3_targets   "$(MAKE) eco3-targets" \
	    eco3_floorplan "$(MAKE) eco3-floorplan" \
	    eco3_endpoints "$(MAKE) eco3-endpoints" \
	    eco3_reach     "$(MAKE) eco3-reach" \
	    eco3_masks     "$(MAKE) eco3-masks" \
	    eco3_reset_x   "$(MAKE) eco3-reset-x" \
	    eco3_reset_x_netlist "$(MAKE) eco3-reset-x-netlist" \
	    eco3_scan      "$(MAKE) eco3-scan-sim" \
	    eco3_equiv     "$(MAKE) eco3-equiv" \
	    handoff        "$(MAKE) handoff" \
	    views          "$(MAKE) views-check" \
	    eco3_paths     "$(MAKE) eco3-paths" \
	    eco3_units     "$(MAKE) eco3-units"

# Clock insertion delay at each corner for the integration notes. It
# reads the final database as it stands: give FLOW_DIR=build/eco1/flow
# for release 1.1.
insertion:
	$(call REPORT_INSERTION,SS)
	$(call REPORT_INSERTION,TT)
	$(call REPORT_INSERTION,FF)

# Cells by unit at synthesis, placement and routing
units: $(FLOW_DIR)/final.odb
	python3 scripts/count_units.py $(FLOW_HOME)/platforms/asap7/lef \
	    $(FLOW_DIR)/1_floorplan.def $(FLOW_DIR)/6_place.def $(FLOW_DIR)/final.def | tee $(FLOW_DIR)/units.txt

# Twenty worst setup paths at SS and hold paths at FF, on the sign-off
# command's own extraction
paths: $(FLOW_DIR)/final.odb
	$(call REPORT_PATHS,slow,$(SIGNOFF_OUT)/parasitics/SS.spef) | tee $(FLOW_DIR)/paths_slow.txt
	$(call REPORT_PATHS,fast,$(SIGNOFF_OUT)/parasitics/FF.spef) | tee $(FLOW_DIR)/paths_fast.txt

# ====================================================================
# ECO 1 (release 1.1)
# ====================================================================

# Release 1.0 is built by the rules above and stays as it is. The ECO's
# RTL, bench and model changes are patches in eco/, applied to a copy
# of the sources in $(ECO1_SRC). The ECO stage then works on the routed
# 1.0 database.
ECO1_DIR      := build/eco1
ECO1_SRC      := $(ECO1_DIR)/src
ECO1_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO1_COPIED   := rtl tb model tests models constraints tools/synthesize.tcl

$(STAMP_DIR)/eco1_src.sum: FORCE
	$(call content_stamp,$(ECO1_PATCHES) $(shell find $(ECO1_COPIED) -type f | sort))

$(ECO1_SRC)/patched: $(STAMP_DIR)/eco1_src.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tools
	cp -r rtl tb model tests models constraints $(ECO1_SRC)/
	cp tools/synthesize.tcl $(ECO1_SRC)/tools/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@

eco1-src: $(ECO1_SRC)/patched

# --------------------------------------------------------------------
# ECO 1 synthesis and patch
# --------------------------------------------------------------------

ECO1_FLOW := $(ECO1_DIR)/flow

# Synthesis is redone only when the patched RTL or its script changes,
# not when a bench or model patch does.
$(STAMP_DIR)/eco1_rtl.sum: $(ECO1_SRC)/patched FORCE
	$(call content_stamp,$(sort $(wildcard $(ECO1_SRC)/rtl/*.v)) $(ECO1_SRC)/tools/synthesize.tcl $(ECO1_SRC)/constraints/func.sdc)

$(ECO1_DIR)/synth/golay_sync.v: $(STAMP_DIR)/eco1_rtl.sum
	($(call SYNTHESIZE_IN,$(ECO1_SRC),../synth)) > $(ECO1_DIR)/synth.log 2>&1

eco1-synth: $(ECO1_DIR)/synth/golay_sync.v

# Changed and added registers with their fan-in cones, from the two
# synthesized netlists
$(ECO1_DIR)/patch.tcl: $(SYNTH_DIR)/golay_sync.v $(ECO1_DIR)/synth/golay_sync.v scripts/eco_cones.py
	python3 scripts/eco_cones.py $(FLOW_HOME)/platforms/asap7/lef \
	    $(SYNTH_DIR)/golay_sync.v $(ECO1_DIR)/synth/golay_sync.v $@ | tee $(ECO1_DIR)/patch.txt

# --------------------------------------------------------------------
# ECO 1 start
# --------------------------------------------------------------------

# The release 1.0 layout is copied aside before the ECO stage, with its
# checksum, so that no later build can overwrite the frozen start.
$(ECO1_DIR)/start/golay_sync.def: $(FLOW_DIR)/final.def
	@mkdir -p $(ECO1_DIR)/start
	cp $< $@
	cd $(ECO1_DIR)/start && md5sum golay_sync.def > golay_sync.def.md5

$(ECO1_FLOW)/0_start.odb: $(FLOW_DIR)/final.odb $(ECO1_DIR)/start/golay_sync.def
	@mkdir -p $(ECO1_FLOW)
	cp $< $@

# --------------------------------------------------------------------
# ECO 1 stages
# --------------------------------------------------------------------

$(STAMP_DIR)/eco1_patch.sum: FORCE
	$(call content_stamp,flow/eco1_patch.tcl flow/eco1_routing.tcl $(ROUTED_VIEWS))

$(STAMP_DIR)/eco1_repair.sum: FORCE
	$(call content_stamp,flow/eco1_repair.tcl flow/eco1_routing.tcl $(ROUTED_VIEWS))

$(STAMP_DIR)/eco1_final.sum: FORCE
	$(call content_stamp,flow/eco1_final.tcl $(ROUTED_VIEWS))

$(ECO1_FLOW)/2_route.odb: $(ECO1_FLOW)/0_start.odb $(ECO1_DIR)/patch.tcl $(STAMP_DIR)/eco1_patch.sum
	$(call ECO_STAGE,eco1_patch)

$(ECO1_FLOW)/3_repair.odb: $(ECO1_FLOW)/2_route.odb $(STAMP_DIR)/eco1_repair.sum
	$(call ECO_STAGE,eco1_repair)

$(ECO1_FLOW)/final.odb: $(ECO1_FLOW)/3_repair.odb $(STAMP_DIR)/eco1_final.sum
	$(call ECO_STAGE,eco1_final)

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/final.odb
	env FLOW_RESULTS=$(ECO1_FLOW) scripts/merge_gds.sh

eco1: $(ECO1_FLOW)/final.gds

# --------------------------------------------------------------------
# ECO 1 checks
# --------------------------------------------------------------------

# These read the ECO's results as they stand and build nothing, so run
# 'make eco1' first. A missing file fails the check.
ECO1_CHECKS := eco1-bench eco1-model eco1-channels2 eco1-routed eco1-targets eco1-floorplan eco1-reset-x eco1-scan-sim eco1-equiv eco1-paths eco1-units
ECO1_CONFIG := signoff/golay_sync_eco1.toml
ECO1_SIGNOFF_OUT := build/signoff/golay_sync_eco1

.PHONY: $(ECO1_CHECKS)
$(ECO1_CHECKS): FLOW_DIR := $(ECO1_FLOW)
$(ECO1_CHECKS): SYNTH_DIR := $(ECO1_DIR)/synth

eco1-bench: $(ECO1_SRC)/patched
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/eco1_bench -j $(THREADS)

# The patched model's self-test, and the two-channel test from the
# patched copy, which it takes as its root
eco1-model: $(ECO1_SRC)/patched
	python3 $(ECO1_SRC)/model/test_model.py

eco1-channels2: $(ECO1_SRC)/patched
	$(ECO1_SRC)/tests/channels2/run.sh

eco1-routed:
	python3 scripts/check_drc.py $(ECO1_FLOW)/2_route_drc.rpt signoff/pending
	python3 scripts/check_drc.py $(ECO1_FLOW)/3_repair_drc.rpt signoff/pending
	env STAGE=final $(REPORT_CORNERS) | tee $(ECO1_FLOW)/final_corners.txt
	python3 scripts/check_slack.py $(ECO1_FLOW)/final_corners.txt signoff/pending routed

# Utilization at the start is that of release 1.0, which the ECO keeps.
eco1-targets:
	env STAGE=final $(CHECK_SKEW)
	env STAGE=final $(CHECK_BROADCASTS)
	$(call CHECK_UTILIZATION,final)
	$(CHECK_SLVT)

# The placed utilization rule of the floorplan belongs to release 1.0,
# whose placement the ECO keeps, so the routed ECO block is held to the
# bound on final utilization instead.
eco1-floorplan:
	env UTILIZATION_MAX=75 $(call CHECK_FLOORPLAN_OF,$(ECO1_FLOW)/final.odb)

eco1-reset-x:
	env SOURCES="$(ECO1_SRC)/rtl/*.v" tests/reset_x/run.sh

eco1-scan-sim:
	env SCAN_SIM_DIR=$(ECO1_DIR)/scan_sim scripts/scan_shift_sim.sh $(ECO1_FLOW)/final.v $(ECO1_FLOW)/scan_chains.rpt

eco1-equiv:
	env STAGE=final RTL_DIR=$(ECO1_SRC)/rtl $(CHECK_EQUIVALENCE)

eco1-paths:
	$(call REPORT_PATHS,slow,$(ECO1_SIGNOFF_OUT)/parasitics/SS.spef) | tee $(ECO1_FLOW)/paths_slow.txt
	$(call REPORT_PATHS,fast,$(ECO1_SIGNOFF_OUT)/parasitics/FF.spef) | tee $(ECO1_FLOW)/paths_fast.txt

# Release 1.0 beside ECO 1, by unit
eco1-units:
	python3 scripts/count_units.py $(FLOW_HOME)/platforms/asap7/lef \
	    build/flow/final.def $(ECO1_FLOW)/final.def | tee $(ECO1_FLOW)/units.txt

# ====================================================================
# ECO 2 (release 1.2)
# ====================================================================

# Spare cell clusters on the routed release 1.1 database. The function
# is that of release 1.1, so there are no patches, and the sign-off
# compares the ECO 1 netlist with the new layout.
ECO2_DIR  := build/eco2
ECO2_FLOW := $(ECO2_DIR)/flow

# The release 1.1 layout is copied aside with its checksum before the
# ECO stage, as for ECO 1.
$(ECO2_DIR)/start/golay_sync.def: $(ECO1_FLOW)/final.def
	@mkdir -p $(ECO2_DIR)/start
	cp $< $@
	cd $(ECO2_DIR)/start && md5sum golay_sync.def > golay_sync.def.md5

# The 1.1 extraction comes along, since the stage chooses leaves and
# insertion points by the 1.1 slacks.
$(ECO2_FLOW)/0_start.odb: $(ECO1_FLOW)/final.odb $(ECO2_DIR)/start/golay_sync.def
	@mkdir -p $(ECO2_FLOW)
	cp $< $@
	cp $(ECO1_FLOW)/final.spef $(ECO2_FLOW)/0_start.spef

$(STAMP_DIR)/eco2_spares.sum: FORCE
	$(call content_stamp,flow/eco2_spares.tcl flow/eco1_routing.tcl $(ROUTED_VIEWS))

$(STAMP_DIR)/eco2_repair.sum: FORCE
	$(call content_stamp,flow/eco2_repair.tcl flow/eco1_routing.tcl $(ROUTED_VIEWS))

$(STAMP_DIR)/eco2_final.sum: FORCE
	$(call content_stamp,flow/eco2_final.tcl $(ROUTED_VIEWS))

$(ECO2_FLOW)/2_route.odb: $(ECO2_FLOW)/0_start.odb $(STAMP_DIR)/eco2_spares.sum
	$(call ECO2_STAGE,eco2_spares)

$(ECO2_FLOW)/3_repair.odb: $(ECO2_FLOW)/2_route.odb $(STAMP_DIR)/eco2_repair.sum
	$(call ECO2_STAGE,eco2_repair)

$(ECO2_FLOW)/final.odb: $(ECO2_FLOW)/3_repair.odb $(STAMP_DIR)/eco2_final.sum
	$(call ECO2_STAGE,eco2_final)

$(ECO2_FLOW)/final.gds: $(ECO2_FLOW)/final.odb
	env FLOW_RESULTS=$(ECO2_FLOW) scripts/merge_gds.sh

eco2: $(ECO2_FLOW)/final.gds


# The newest release drawn die only, with its spare cells marked: 256
# colours for the ECO 2 record and a small copy for the README
picture-release: FLOW_DIR := $(ECO2_FLOW)
picture-release: $(ECO2_FLOW)/final.odb
	env PICTURE_DEF=final.def PICTURE_PNG=$(ECO2_DIR)/die.png PICTURE_DIE=1 $(DRAW_PICTURE)
	python3 scripts/mark_spares.py $(ECO2_FLOW)/final.def $(ECO2_DIR)/die.png $(ECO2_DIR)/spares.png
	convert $(ECO2_DIR)/spares.png -colors 256 -strip runs/e03_spares.png
	convert $(ECO2_DIR)/spares.png -resize 640x -colors 128 -strip runs/release.png

# --------------------------------------------------------------------
# ECO 2 checks
# --------------------------------------------------------------------

# As for ECO 1, these read the ECO's results as they stand, so run
# 'make eco2' first. The RTL and bench are those of ECO 1.
ECO2_CHECKS := eco2-design eco2-routed eco2-targets eco2-floorplan eco2-endpoints eco2-reach eco2-reset-x eco2-reset-x-netlist eco2-scan-sim eco2-equiv eco2-paths eco2-units
ECO2_CONFIG := signoff/golay_sync_eco2.toml
ECO2_SIGNOFF_OUT := build/signoff/golay_sync_eco2

.PHONY: $(ECO2_CHECKS)
$(ECO2_CHECKS): FLOW_DIR := $(ECO2_FLOW)
$(ECO2_CHECKS): SYNTH_DIR := $(ECO1_DIR)/synth

# The design and its patched sources are those of ECO 1, whose bench
# run covers them.
eco2-design: $(ECO1_SRC)/patched
	signoff run $(ECO2_CONFIG) --only lock,design --out build/signoff/eco2_design -j $(THREADS)

eco2-routed:
	python3 scripts/check_drc.py $(ECO2_FLOW)/2_route_drc.rpt signoff/pending
	python3 scripts/check_drc.py $(ECO2_FLOW)/3_repair_drc.rpt signoff/pending
	env STAGE=final $(REPORT_CORNERS) | tee $(ECO2_FLOW)/final_corners.txt
	python3 scripts/check_slack.py $(ECO2_FLOW)/final_corners.txt signoff/pending routed

eco2-targets:
	env STAGE=final $(CHECK_SKEW)
	env STAGE=final $(CHECK_BROADCASTS)
	$(call CHECK_UTILIZATION,final)
	$(CHECK_SLVT)

eco2-floorplan:
	env UTILIZATION_MAX=75 $(call CHECK_FLOORPLAN_OF,$(ECO2_FLOW)/final.odb)

# The tight paths of release 1.1 keep their slack: every 1.1 register
# or port with under 30 ps of setup at SS, or under 10 ps of hold at FF,
# on the flow's extraction loses at most 2 ps, and the worst slack into
# data pins, into scan inputs and out of registers, spares included,
# falls at most 2 ps (specification, section 20.5)
eco2-endpoints:
	$(call REPORT_ENDPOINTS,$(ECO1_FLOW),slow,$(ECO2_DIR)/endpoints_1.1_slow.txt)
	$(call REPORT_ENDPOINTS,$(ECO1_FLOW),fast,$(ECO2_DIR)/endpoints_1.1_fast.txt)
	$(call REPORT_ENDPOINTS,$(ECO2_FLOW),slow,$(ECO2_DIR)/endpoints_1.2_slow.txt)
	$(call REPORT_ENDPOINTS,$(ECO2_FLOW),fast,$(ECO2_DIR)/endpoints_1.2_fast.txt)
	python3 scripts/compare_endpoints.py $(ECO2_DIR)/endpoints_1.1_slow.txt $(ECO2_DIR)/endpoints_1.2_slow.txt 30 2 \
	    | tee $(ECO2_FLOW)/endpoints_slow.txt
	python3 scripts/compare_endpoints.py $(ECO2_DIR)/endpoints_1.1_fast.txt $(ECO2_DIR)/endpoints_1.2_fast.txt 10 2 \
	    | tee $(ECO2_FLOW)/endpoints_fast.txt

# Routed one-term fixes on three control registers of the arbiter with
# the 1.2 spares (specification, section 20.7); a case study, not a check
spare-arbiter-case: $(ECO2_FLOW)/final.odb
	@mkdir -p $(ECO2_DIR)/case
	$(SPARE_ARBITER_CASE)
	grep '^case:' $(ECO2_DIR)/case.log

# Every register within reach of a complete spare cluster
eco2-reach:
	python3 scripts/check_spare_reach.py $(FLOW_HOME)/platforms/asap7/lef $(ECO2_FLOW)/final.def | tee $(ECO2_FLOW)/spare_reach.txt

eco2-reset-x:
	env SOURCES="$(ECO1_SRC)/rtl/*.v" tests/reset_x/run.sh

eco2-scan-sim:
	env SCAN_SIM_DIR=$(ECO2_DIR)/scan_sim scripts/scan_shift_sim.sh $(ECO2_FLOW)/final.v $(ECO2_FLOW)/scan_chains.rpt

eco2-equiv:
	env STAGE=final RTL_DIR=$(ECO1_SRC)/rtl $(CHECK_EQUIVALENCE)

eco2-paths:
	$(call REPORT_PATHS,slow,$(ECO2_SIGNOFF_OUT)/parasitics/SS.spef) | tee $(ECO2_FLOW)/paths_slow.txt
	$(call REPORT_PATHS,fast,$(ECO2_SIGNOFF_OUT)/parasitics/FF.spef) | tee $(ECO2_FLOW)/paths_fast.txt

# Cell mix of the control units of release 1.1, which sets the content
# of a spare cluster
control-mix:
	env MIX_UNITS="Mode arbiter,Core configuration,Ring node" python3 scripts/count_units.py \
	    $(FLOW_HOME)/platforms/asap7/lef $(ECO1_FLOW)/final.def | tee $(ECO1_FLOW)/control_mix.txt

# Release 1.1 beside ECO 2, by unit, with the spares as a unit
eco2-units:
	python3 scripts/count_units.py $(FLOW_HOME)/platforms/asap7/lef \
	    $(ECO1_FLOW)/final.def $(ECO2_FLOW)/final.def | tee $(ECO2_FLOW)/units.txt


clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMP_DIR) $(HANDOFF_DIR) $(HANDOFF_DIR)_work

# ====================================================================
# ECO 3 (release 1.3)
# ====================================================================

# A metal-only fix on the 1.2 spares: the loss timeout of the arbiter
# and the refusal flag of the ring node. The sources are those of ECO 1
# with the patches in eco/eco3 on top, and the bench cases are made
# again by the patched model, which changes the lost packet's timing.
ECO3_DIR      := build/eco3
ECO3_SRC      := $(ECO3_DIR)/src
ECO3_FLOW     := $(ECO3_DIR)/flow
ECO3_PATCHES  := $(sort $(wildcard eco/eco3/*.patch))

$(STAMP_DIR)/eco3_src.sum: FORCE
	$(call content_stamp,$(ECO1_PATCHES) $(ECO3_PATCHES) $(shell find $(ECO1_COPIED) -type f | sort))

$(ECO3_SRC)/patched: $(STAMP_DIR)/eco3_src.sum
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)/tools
	cp -r rtl tb model tests models constraints $(ECO3_SRC)/
	cp tools/synthesize.tcl $(ECO3_SRC)/tools/
	for patch in $(ECO1_PATCHES) $(ECO3_PATCHES); do patch -p1 -s -d $(ECO3_SRC) < $$patch || exit 1; done
	python3 $(ECO3_SRC)/model/make_cases.py > $(ECO3_DIR)/cases.log
	touch $@

eco3-src: $(ECO3_SRC)/patched

# The patched RTL with the synthesis settings of release 1.1. Its netlist
# is what the sign-off proves the spare-built logic against.
$(STAMP_DIR)/eco3_rtl.sum: $(ECO3_SRC)/patched FORCE
	$(call content_stamp,$(sort $(wildcard $(ECO3_SRC)/rtl/*.v)) $(ECO3_SRC)/tools/synthesize.tcl $(ECO3_SRC)/constraints/func.sdc)

$(ECO3_DIR)/synth/golay_sync.v: $(STAMP_DIR)/eco3_rtl.sum
	($(call SYNTHESIZE_IN,$(ECO3_SRC),../synth)) > $(ECO3_DIR)/synth.log 2>&1

eco3-synth: $(ECO3_DIR)/synth/golay_sync.v

# --------------------------------------------------------------------
# ECO 3 start and stages
# --------------------------------------------------------------------

# The release 1.2 layout is copied aside with its checksum first, as
# for the earlier ECOs.
$(ECO3_DIR)/start/golay_sync.def: $(ECO2_FLOW)/final.def
	@mkdir -p $(ECO3_DIR)/start
	cp $< $@
	cd $(ECO3_DIR)/start && md5sum golay_sync.def > golay_sync.def.md5

$(ECO3_FLOW)/0_start.odb: $(ECO2_FLOW)/final.odb $(ECO3_DIR)/start/golay_sync.def
	@mkdir -p $(ECO3_FLOW)
	cp $< $@

$(STAMP_DIR)/eco3_map.sum: FORCE
	$(call content_stamp,flow/eco3_map.tcl $(ROUTED_VIEWS))

$(STAMP_DIR)/eco3_route.sum: FORCE
	$(call content_stamp,flow/eco3_route.tcl flow/eco3_splice.tcl scripts/splice_def.py)

$(STAMP_DIR)/eco3_final.sum: FORCE
	$(call content_stamp,flow/eco3_final.tcl $(ROUTED_VIEWS))

$(ECO3_FLOW)/1_map.odb: $(ECO3_FLOW)/0_start.odb $(STAMP_DIR)/eco3_map.sum
	$(call ECO3_STAGE,eco3_map)

# Scratch route from the patched DEF, then the changed nets' wiring
# spliced into it, and the database read back from the result
$(ECO3_FLOW)/2_route.odb: $(ECO3_FLOW)/1_map.odb $(STAMP_DIR)/eco3_route.sum
	$(call ECO3_STAGE,eco3_route)
	python3 scripts/splice_def.py $(ECO3_FLOW)/1_map.def $(ECO3_FLOW)/2_scratch.def \
	    $(ECO3_FLOW)/1_map_nets.txt $(ECO3_FLOW)/2_route.def
	$(call ECO3_STAGE,eco3_splice)

$(ECO3_FLOW)/final.odb: $(ECO3_FLOW)/2_route.odb $(STAMP_DIR)/eco3_final.sum
	$(call ECO3_STAGE,eco3_final)

$(ECO3_FLOW)/final.gds: $(ECO3_FLOW)/final.odb
	env FLOW_RESULTS=$(ECO3_FLOW) scripts/merge_gds.sh

# The level is every file that its sign-off configuration names: the
# layout and the resynthesized netlist (files.synth), which the stage
# itself does not read.
eco3: $(ECO3_FLOW)/final.gds $(ECO3_DIR)/synth/golay_sync.v

# --------------------------------------------------------------------
# ECO 3 checks
# --------------------------------------------------------------------

# As for the earlier ECOs, these read the ECO's results as they stand,
# so run 'make eco3' first.
ECO3_CHECKS := eco3-fix-signoff eco3-cones eco3-channels2 eco3-bench eco3-model eco3-design eco3-routed eco3-targets eco3-floorplan eco3-endpoints eco3-reach eco3-masks eco3-masks-fail eco3-reset-x eco3-reset-x-netlist eco3-scan-sim eco3-equiv eco3-paths eco3-units eco3-wrong
ECO3_CONFIG := signoff/golay_sync_eco3.toml
ECO3_SIGNOFF_OUT := build/signoff/golay_sync_eco3

.PHONY: $(ECO3_CHECKS)
$(ECO3_CHECKS): FLOW_DIR := $(ECO3_FLOW)
$(ECO3_CHECKS): SYNTH_DIR := $(ECO3_DIR)/synth

eco3-bench: $(ECO3_SRC)/patched
	signoff run $(ECO3_CONFIG) --only lock,design,bench --out build/signoff/eco3_bench -j $(THREADS)

eco3-design: $(ECO3_SRC)/patched
	signoff run $(ECO3_CONFIG) --only lock,design --out build/signoff/eco3_design -j $(THREADS)

eco3-model: $(ECO3_SRC)/patched
	python3 $(ECO3_SRC)/model/test_model.py

# The router's violations on the routed nets, from the scratch session
eco3-routed:
	python3 scripts/check_drc.py $(ECO3_FLOW)/2_route_drc.rpt signoff/pending
	env STAGE=final $(REPORT_CORNERS) | tee $(ECO3_FLOW)/final_corners.txt
	python3 scripts/check_slack.py $(ECO3_FLOW)/final_corners.txt signoff/pending routed

eco3-targets:
	env STAGE=final $(CHECK_SKEW)
	env STAGE=final $(CHECK_BROADCASTS)
	$(call CHECK_UTILIZATION,final)
	$(CHECK_SLVT)

eco3-floorplan:
	env UTILIZATION_MAX=75 $(call CHECK_FLOORPLAN_OF,$(ECO3_FLOW)/final.odb)

eco3-reset-x:
	env SOURCES="$(ECO3_SRC)/rtl/*.v" REGISTERS=tests/reset_x/registers_eco3.sv tests/reset_x/run.sh

eco3-scan-sim:
	env SCAN_SIM_DIR=$(ECO3_DIR)/scan_sim scripts/scan_shift_sim.sh $(ECO3_FLOW)/final.v $(ECO3_FLOW)/scan_chains.rpt

# The taken spare flops keep their spare names in the layout, and the
# check pairs them with the registers that they hold by name.
ECO3_HELD_REGISTERS := spare_arbiter_flop_0=u_arbiter.loss_half_q$$_DFFE_PP_ spare_ring_flop_0=u_ring_node.refused_q$$_DFFE_PP_

eco3-equiv:
	env STAGE=final RTL_DIR=$(ECO3_SRC)/rtl EQUIV_RENAME='$(ECO3_HELD_REGISTERS)' $(CHECK_EQUIVALENCE)

eco3-paths:
	$(call REPORT_PATHS,slow,$(ECO3_SIGNOFF_OUT)/parasitics/SS.spef) | tee $(ECO3_FLOW)/paths_slow.txt
	$(call REPORT_PATHS,fast,$(ECO3_SIGNOFF_OUT)/parasitics/FF.spef) | tee $(ECO3_FLOW)/paths_fast.txt

eco3-units:
	python3 scripts/count_units.py $(FLOW_HOME)/platforms/asap7/lef \
	    $(ECO2_FLOW)/final.def $(ECO3_FLOW)/final.def | tee $(ECO3_FLOW)/units.txt

# Registers of 1.2 keep their slack under the fix as under ECO 2
# (specification, section 20.5), and the fix's own registers are listed:
# the two taken flops and the registers that their new terms reach
# first, with the worst slack through every net that the fix routed.
ECO3_FIX_REGISTERS := spare_arbiter_flop_0,spare_ring_flop_0,u_arbiter.state[0]$$_SDFFE_PP0P_,u_arbiter.state[1]$$_SDFFE_PP0P_,u_arbiter.run_q$$_SDFFE_PP0P_,u_ring_node.ring_out_data[9]$$_DFFE_PP_

eco3-endpoints:
	NETS_LIST=$(ECO3_FLOW)/1_map_nets.txt $(call REPORT_ENDPOINTS,$(ECO2_FLOW),slow,$(ECO3_DIR)/endpoints_1.2_slow.txt)
	NETS_LIST=$(ECO3_FLOW)/1_map_nets.txt $(call REPORT_ENDPOINTS,$(ECO2_FLOW),fast,$(ECO3_DIR)/endpoints_1.2_fast.txt)
	NETS_LIST=$(ECO3_FLOW)/1_map_nets.txt $(call REPORT_ENDPOINTS,$(ECO3_FLOW),slow,$(ECO3_DIR)/endpoints_1.3_slow.txt)
	NETS_LIST=$(ECO3_FLOW)/1_map_nets.txt $(call REPORT_ENDPOINTS,$(ECO3_FLOW),fast,$(ECO3_DIR)/endpoints_1.3_fast.txt)
	python3 scripts/compare_endpoints.py $(ECO3_DIR)/endpoints_1.2_slow.txt $(ECO3_DIR)/endpoints_1.3_slow.txt 30 2 \
	    '$(ECO3_FIX_REGISTERS)',"$$(sed 's/^/net:/' $(ECO3_FLOW)/1_map_nets.txt | paste -sd,)" | tee $(ECO3_FLOW)/endpoints_slow.txt
	python3 scripts/compare_endpoints.py $(ECO3_DIR)/endpoints_1.2_fast.txt $(ECO3_DIR)/endpoints_1.3_fast.txt 10 2 \
	    '$(ECO3_FIX_REGISTERS)',"$$(sed 's/^/net:/' $(ECO3_FLOW)/1_map_nets.txt | paste -sd,)" | tee $(ECO3_FLOW)/endpoints_fast.txt

# The clusters that the fix used and the reach after it, reported
# without a bar, since spares are there to be taken
eco3-reach:
	python3 scripts/check_spare_reach.py $(FLOW_HOME)/platforms/asap7/lef $(ECO3_FLOW)/final.def --no-bar \
	    | tee $(ECO3_FLOW)/spare_reach.txt

# Mask list of the metal-only fix against release 1.2. It fails when a
# cell, a layer below M1 or a supply layer changed.
eco3-masks: $(ECO2_FLOW)/final.gds $(ECO3_FLOW)/final.gds
	python3 scripts/compare_masks.py $(ECO2_FLOW)/final.gds $(ECO3_FLOW)/final.gds $(ECO3_FLOW)/masks.txt

# The same comparison of 1.1 with 1.2, where ECO 2 added cells, must
# fail on the cells.
eco3-masks-fail: $(ECO1_FLOW)/final.gds $(ECO2_FLOW)/final.gds
	@mkdir -p $(ECO3_DIR)
	python3 scripts/compare_masks.py $(ECO1_FLOW)/final.gds $(ECO2_FLOW)/final.gds > $(ECO3_DIR)/masks_1.1_1.2.txt; \
	    status=$$?; tail -3 $(ECO3_DIR)/masks_1.1_1.2.txt; \
	    if [ $$status -eq 1 ] && grep -q '^FAIL compare_masks: .* cell instances added' $(ECO3_DIR)/masks_1.1_1.2.txt; then \
	        echo "PASS eco3-masks-fail: the 1.1 and 1.2 pair fails on its added cells"; \
	    else \
	        echo "FAIL eco3-masks-fail: the 1.1 and 1.2 pair was not refused for its cells (exit $$status)"; exit 1; fi

eco3-channels2: $(ECO3_SRC)/patched
	$(ECO3_SRC)/tests/channels2/run.sh

# The four-state reset run on the routed netlist with the cell models,
# since the taken spare flops have no reset pin and exist only there
eco3-reset-x-netlist:
	env RESET_X_NETLIST_DIR=$(ECO3_DIR)/reset_x_netlist tests/reset_x/run_netlist.sh $(ECO3_FLOW)/final.v

eco2-reset-x-netlist:
	env RESET_X_NETLIST_DIR=$(ECO2_DIR)/reset_x_netlist tests/reset_x/run_netlist.sh $(ECO2_FLOW)/final.v

# The cone search of ECO 1 on the 1.1 and 1.3 netlists only confirms
# that each change adds exactly one register; the map itself is stated
# at the 1.2 nets (flow/eco3_map.tcl).
eco3-cones: $(ECO1_DIR)/synth/golay_sync.v $(ECO3_DIR)/synth/golay_sync.v
	python3 scripts/eco_cones.py $(FLOW_HOME)/platforms/asap7/lef $(ECO1_DIR)/synth/golay_sync.v \
	    $(ECO3_DIR)/synth/golay_sync.v $(ECO3_DIR)/cones.tcl > $(ECO3_DIR)/cones.txt
	head -4 $(ECO3_DIR)/cones.txt
	test "$$(grep '^  added ' $(ECO3_DIR)/cones.txt | awk '{print $$2}' | tr '\n' ' ')" = \
	    'u_arbiter.loss_half_q$$_DFFE_PP_ u_ring_node.refused_q$$_DFFE_PP_ '

# The fix's registers and every routed net on the sign-off's own
# extraction of 1.3, after its whole run
eco3-fix-signoff:
	NETS_LIST=$(ECO3_FLOW)/1_map_nets.txt ENDPOINTS_SPEF=$(ECO3_SIGNOFF_OUT)/parasitics/SS.spef \
	    $(call REPORT_ENDPOINTS,$(ECO3_FLOW),slow,$(ECO3_DIR)/endpoints_signoff_slow.txt)
	NETS_LIST=$(ECO3_FLOW)/1_map_nets.txt ENDPOINTS_SPEF=$(ECO3_SIGNOFF_OUT)/parasitics/FF.spef \
	    $(call REPORT_ENDPOINTS,$(ECO3_FLOW),fast,$(ECO3_DIR)/endpoints_signoff_fast.txt)
	for corner in slow fast; do \
	    grep -E '^(spare_arbiter_flop_0 |spare_ring_flop_0 |net:eco3_|net:spare_[a-z]+_flop_0_QN )' $(ECO3_DIR)/endpoints_signoff_$$corner.txt \
	        | sed "s/^/$$corner /"; done | tee $(ECO3_FLOW)/fix_signoff.txt

# Wrong copies of the 1.3 RTL, one for each new check, and the 1.1
# bench on the 1.3 RTL: each must fail. About four minutes a copy, so
# it runs outside CI and the release run, whenever the bench changes.
eco3-wrong: $(ECO3_SRC)/patched $(ECO1_SRC)/patched
	env SIGNOFF_JOBS=$(THREADS) tests/eco3_wrong/run.sh
