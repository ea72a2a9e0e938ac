# ============================================================================
# Makefile  Build targets of the kannur_csb block
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

OUTLINE     ?= full
# The router's result depends on its thread count, so runs keep this one
NUM_CORES   ?= 12
DESIGN_JSON ?= design.json
BUILD       ?= build
FLOW_HOME   ?= /opt/orfs/flow

export TMPDIR = /tmp

# ============================================================================
# Design and flow locations
# ============================================================================

RTL      := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
RTL_INC  := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON) 2>/dev/null)

WORK     := $(abspath $(BUILD))/flow
RESULTS   = $(WORK)/results/asap7/kannur_csb/$(OUTLINE)
REPORTS   = $(WORK)/reports/asap7/kannur_csb/$(OUTLINE)
LOGS      = $(WORK)/logs/asap7/kannur_csb/$(OUTLINE)
FULL      = $(WORK)/results/asap7/kannur_csb/full

# The platform assigns DONT_USE_CELLS with '=', so only the command line can
# add to it. DFFHQx4 has no scan twin, which leaves the mapper DFFHQN cells.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK) FLOW_VARIANT=$(OUTLINE) OUTLINE=$(OUTLINE) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
       VERILOG_FILES='$(abspath $(RTL))' VERILOG_INCLUDE_DIRS='$(abspath $(RTL_INC))'

# ============================================================================
# Content stamps
# ============================================================================

# A stage is redone when the digest of its inputs differs from the one kept
# beside its results. File dates are not used, because every checkout gets
# new ones. Each digest includes the one of the stage before.

# Each stage reads config.mk only up to the end of its own section, so that a
# setting of a later stage leaves it standing.
FLOW_FILES       = flow/layer_rc.tcl flow/kannur_csb.sdc flow/kannur_csb.func.sdc flow/kannur_csb.shift.sdc flow/kannur_csb.flow.sdc
SYNTH_INPUTS     = $(RTL) flow/kannur_csb.sdc $(WORK)/settings-synth.mk
FLOORPLAN_INPUTS = $(FLOW_FILES) $(WORK)/settings-floorplan.mk flow/outline.tcl flow/footprint.tcl flow/macros.tcl flow/scan_swap.tcl flow/pdn.tcl
GPLACE_INPUTS    = $(FLOW_FILES) $(WORK)/settings-place.mk flow/outline.tcl flow/layer_reserve.tcl flow/pre_global_place.tcl flow/post_global_place.tcl flow/scan_stitch.tcl
PLACE_INPUTS     = $(FLOW_FILES) $(WORK)/settings-place.mk
CTS_INPUTS       = $(FLOW_FILES) $(WORK)/settings-cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/scan_reorder.tcl flow/scan_chains.tcl
ROUTE_INPUTS     = $(FLOW_FILES) $(WORK)/settings-route.mk flow/layer_reserve.tcl flow/pre_global_route.tcl
DROUTE_INPUTS    = $(WORK)/settings-route.mk
FINAL_INPUTS     = $(FLOW_FILES) $(WORK)/settings-final.mk

section_end_synth     = Floorplan
section_end_floorplan = Placement
section_end_place     = Clock tree
section_end_cts       = Routing
section_end_route     = Finishing
section_end_final     = Checks

TOOL_VERSIONS   := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)

# $(call digest,inputs,earlier stamp,extra words), of contents only
digest = { cat $(1) && cat $(2) && echo '$(3) $(TOOL_VERSIONS) $(DONT_USE_CELLS)'; } | sha256sum | cut -c1-64

# $(call stage,name,inputs,earlier stamp,result,ORFS targets,extra words)
define stage
	@mkdir -p $(RESULTS)
	@new=$$($(call digest,$(2),$(3),$(6))) || exit 1; \
	if [ -f $(RESULTS)/$(1).stamp ] && [ -f $(RESULTS)/$(4) ] && [ "$$(cat $(RESULTS)/$(1).stamp)" = "$$new" ]; then \
	    echo "$(1) ($(OUTLINE)): inputs unchanged, $(4) kept"; \
	else \
	    rm -f $(RESULTS)/$(1).stamp && \
	    $(ORFS) $(5) && \
	    echo "$$new" > $(RESULTS)/$(1).stamp; \
	fi
endef

$(WORK)/settings-%.mk: FORCE
	@mkdir -p $(WORK)
	@sed -n '1,/^# $(section_end_$*)$$/p' flow/config.mk > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ============================================================================
# Stages
# ============================================================================

.PHONY: synth floorplan gplace place cts grt route final gds FORCE

ifeq ($(OUTLINE),full)
synth: $(WORK)/settings-synth.mk
	$(if $(RTL),,$(error $(DESIGN_JSON) lists no RTL files))
	$(call stage,synth,$(SYNTH_INPUTS),/dev/null,1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth,$(RTL))
else
# The reduced outline takes the netlist of the full one unchanged.
synth:
	$(MAKE) --no-print-directory synth OUTLINE=full
	@mkdir -p $(RESULTS)
	@if ! cmp -s $(FULL)/synth.stamp $(RESULTS)/synth.stamp; then \
	    cp $(FULL)/1_* $(FULL)/clock_period.txt $(RESULTS)/ && cp $(FULL)/synth.stamp $(RESULTS)/synth.stamp; \
	    echo "synth ($(OUTLINE)): netlist taken from the full outline"; \
	fi
endif

floorplan: synth $(WORK)/settings-floorplan.mk
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/synth.stamp,2_floorplan.odb,do-floorplan,$(OUTLINE))

gplace: floorplan $(WORK)/settings-place.mk
	$(call stage,gplace,$(GPLACE_INPUTS),$(RESULTS)/floorplan.stamp,3_3_place_gp.odb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: gplace $(WORK)/settings-place.mk
	$(call stage,place,$(PLACE_INPUTS),$(RESULTS)/gplace.stamp,3_place.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts: place $(WORK)/settings-cts.mk
	$(call stage,cts,$(CTS_INPUTS),$(RESULTS)/place.stamp,4_cts.odb,do-cts)

grt: cts $(WORK)/settings-route.mk
	$(call stage,grt,$(ROUTE_INPUTS),$(RESULTS)/cts.stamp,5_1_grt.odb,do-5_1_grt)

# A pass limit given on the command line (DETAILED_ROUTE_END_ITERATION=1 for a
# first look) enters the digest, so a later run without it routes again.
# The reduced outline's detailed routing stops after 10 passes, and its
# ECO's cleanup stage routes the nets of the markers left (flow/eco_clean.tcl).
# Why: in run r22-reduced passes 5 to 9 took 14 to 19 min each and went
# from 319 to 97 markers at two dense spots, where the cleanup stage took the
# full outline's 21 ECO markers to none in 20 min (records of runs
# r22-reduced, section 2, and r22, section 4). The full outline routes to
# the stock 64 passes.
ROUTE_PASSES = $(or $(DETAILED_ROUTE_END_ITERATION),$(if $(filter reduced,$(OUTLINE)),10))
route: grt $(WORK)/settings-route.mk
	$(call stage,route,$(DROUTE_INPUTS),$(RESULTS)/grt.stamp,5_route.odb,$(if $(ROUTE_PASSES),DETAILED_ROUTE_END_ITERATION=$(ROUTE_PASSES)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,passes=$(ROUTE_PASSES))

final: route $(WORK)/settings-final.mk
	$(call stage,final,$(FINAL_INPUTS),$(RESULTS)/route.stamp,6_final.odb,do-finish)

gds: final $(WORK)/settings-final.mk
	$(call stage,gds,$(FINAL_INPUTS),$(RESULTS)/final.stamp,6_final.gds,do-gds)

# ============================================================================
# Reduced outline
# ============================================================================

# The reduced floorplan copies its pins from the full outline's floorplan
# (eco/reduced_footprint.tcl), so the full one is built first and its stamp
# enters the reduced one's digest. Its placement stitches the scan chains in
# the order of the full outline's tree, written to scan_order.txt, before
# global placement. That file's content and the placement hooks enter the
# digest of its placement. Its global routing runs its own hook
# (eco/reduced_global_route.tcl). The hooks are selected at the end of
# flow/config.mk.
ifeq ($(OUTLINE),reduced)
FLOORPLAN_INPUTS += eco/reduced_footprint.tcl $(FULL)/floorplan.stamp
GPLACE_INPUTS    += eco/reduced_pre_global_place.tcl eco/reduced_post_global_place.tcl $(RESULTS)/scan_order.txt
ROUTE_INPUTS     += eco/reduced_global_route.tcl
DROUTE_INPUTS    += eco/reduced_detail_route.tcl eco/reduced_detail_route_post.tcl flow/ndr.tcl

.PHONY: full-floorplan scan-order
floorplan: full-floorplan
gplace: scan-order

full-floorplan: synth
	$(MAKE) --no-print-directory floorplan OUTLINE=full

# Written again whenever the full outline's tree stage is redone
scan-order: floorplan
	$(MAKE) --no-print-directory cts OUTLINE=full
	@if ! cmp -s $(FULL)/cts.stamp $(RESULTS)/scan_order.stamp || [ ! -s $(RESULTS)/scan_order.txt ]; then \
	    rm -f $(RESULTS)/scan_order.stamp && \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/scan_order.tcl RUN_LOG_NAME_STEM=scan_order \
	        CHECK_DB=$(FULL)/4_cts.odb SCAN_ORDER_OUT=$(RESULTS)/scan_order.txt && \
	    cp $(FULL)/cts.stamp $(RESULTS)/scan_order.stamp; \
	else \
	    echo "scan-order ($(OUTLINE)): the full outline's tree unchanged, scan_order.txt kept"; \
	fi
endif

# ============================================================================
# Checks
# ============================================================================

.PHONY: ci-flow check-flow check-floorplan check-floorplan-bad place-report place-image final-image synth-units

BAD_CASE = tests/cases/floorplan_bad

# Unmatched SDC names, unconstrained endpoints and supply connections, on the
# globally placed layout, in each mode
check-flow:
	for mode in func flow shift; do \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_$$mode \
	        CHECK_MODE=$$mode CHECK_DB=$(RESULTS)/3_3_place_gp.odb || exit 1; \
	done

# Floorplan and scan rules, with utilization counted at the floorplan
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    CHECK_DB=$(RESULTS)/3_3_place_gp.odb CHECK_FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb

# Outlines from the area of the floorplan, with scan flops in
.PHONY: derive-outline
derive-outline:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/derive_outline.tcl RUN_LOG_NAME_STEM=derive_outline \
	    CHECK_DB=$(RESULTS)/2_floorplan.odb

# The bad case must be rejected, and for each reason it was made for.
check-floorplan-bad:
	@mkdir -p $(WORK)/floorplan_bad
	@if $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(BAD_CASE)/config.mk FLOW_VARIANT=floorplan_bad run \
	        RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	        CHECK_DEF=$(CURDIR)/$(BAD_CASE)/kannur_csb.def > $(WORK)/floorplan_bad/check.log 2>&1; then \
	    echo "check_floorplan accepted the bad case"; exit 1; \
	fi
	@for rule in $$(cat $(BAD_CASE)/expected_failures); do \
	    grep -q "^FAIL $$rule:" $(WORK)/floorplan_bad/check.log || { echo "bad case: $$rule did not fail"; exit 1; }; \
	done
	@grep -q '^FAIL keepout_empty:.*out_valid route' $(WORK)/floorplan_bad/check.log || { echo "bad case: the route in the keep-out was not seen"; exit 1; }
	@grep '^FAIL' $(WORK)/floorplan_bad/check.log
	@echo "check_floorplan rejected the bad case as expected"

ci-flow: gplace check-floorplan-bad
	$(MAKE) --no-print-directory check-flow
	$(MAKE) --no-print-directory check-floorplan

# Slack at the slow corner and a picture of the placed layout
place-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=place_report_slow \
	    REPORT_CORNER=slow CHECK_DB=$(RESULTS)/3_place.odb

place-image: export QT_QPA_PLATFORM = offscreen
place-image:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=place_image \
	    CHECK_DB=$(RESULTS)/3_place.odb IMAGE=$(REPORTS)/3_place_full.png
	magick $(REPORTS)/3_place_full.png -resize 800x -colors 8 $(REPORTS)/3_place.png

# Picture of the routed layout: cells, macros and the signal layers M2 to M7,
# of the signed-off variant by default
final-image: export QT_QPA_PLATFORM = offscreen
final-image:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=final_image \
	    CHECK_DB=$(abspath $(SIGNOFF_RESULTS))/6_final.odb IMAGE=$(REPORTS)/6_final_full.png IMAGE_LAYERS="M2 M3 M4 M5 M6 M7"
	magick $(REPORTS)/6_final_full.png -resize 800x -colors 32 $(REPORTS)/6_final.png

# Cell counts by unit, from a hierarchical synthesis in a scratch variant.
synth-units:
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 do-yosys-canonicalize do-yosys
	@cat $(WORK)/reports/asap7/kannur_csb/units/synth_stat.txt | sed -n '/design hierarchy/,$$p'

FORCE:

# ============================================================================
# Pin comparison
# ============================================================================

.PHONY: pin-compare pin-compare-bad

# West, north and east pins of the reduced outline equal the full outline's,
# and south pins are raised by the strip in the same order. Either layout may
# be an earlier stage or a DEF (PINS_FULL=.../2_floorplan.odb).
PINS_FULL    ?= $(WORK)/results/asap7/kannur_csb/full_eco/6_final.odb
PINS_REDUCED ?= $(WORK)/results/asap7/kannur_csb/reduced_eco/6_final.odb
PINS_BAD      = tests/cases/pins_bad
PINS_RUN      = $(ORFS) FLOW_VARIANT=pins_bad run RUN_SCRIPT=$(CURDIR)/scripts/compare_pins.tcl

pin-compare:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/compare_pins.tcl RUN_LOG_NAME_STEM=compare_pins \
	    PINS_FULL=$(abspath $(PINS_FULL)) PINS_REDUCED=$(abspath $(PINS_REDUCED))

# The unchanged copy must pass, so that each bad case is known to fail for
# the reason listed beside it in expected_failures, whose first words a FAIL
# line must begin with. The case absent has no file, as a layout that cannot
# be read must fail as well.
pin-compare-bad:
	@mkdir -p $(WORK)/pins_bad
	@$(PINS_RUN) RUN_LOG_NAME_STEM=reduced PINS_FULL=$(CURDIR)/$(PINS_BAD)/full.def \
	        PINS_REDUCED=$(CURDIR)/$(PINS_BAD)/reduced.def > $(WORK)/pins_bad/reduced.log 2>&1 \
	    || { grep '^FAIL' $(WORK)/pins_bad/reduced.log; echo "compare_pins rejected the unchanged copy"; exit 1; }
	@echo "reduced:"; grep '^PINS PASS' $(WORK)/pins_bad/reduced.log | sed 's/^/    /'
	@for case in $$(awk '{ print $$1 }' $(PINS_BAD)/expected_failures); do \
	    reason=$$(awk -v name=$$case '$$1 == name { sub(/^[^ ]+ +/, ""); print }' $(PINS_BAD)/expected_failures); \
	    log=$(WORK)/pins_bad/$$case.log; \
	    if $(PINS_RUN) RUN_LOG_NAME_STEM=$$case PINS_FULL=$(CURDIR)/$(PINS_BAD)/full.def \
	            PINS_REDUCED=$(CURDIR)/$(PINS_BAD)/$$case.def > $$log 2>&1; then \
	        echo "compare_pins accepted the bad case $$case"; exit 1; \
	    fi; \
	    grep -q '^PINS FAIL' $$log || { echo "bad case $$case: no PINS FAIL line"; exit 1; }; \
	    awk -v reason="$$reason" 'index($$0, reason) == 1 { found = 1 } END { exit !found }' $$log \
	        || { echo "bad case $$case: no line '$$reason'"; exit 1; }; \
	    echo "$$case:"; grep '^FAIL' $$log | sed 's/^/    /'; \
	done
	@echo "compare_pins rejected every bad case as expected"

# ============================================================================
# Continuous integration
# ============================================================================

# The three parts are independent, so 'make -j 3 ci' runs them side by side.
.PHONY: ci ci-signoff ci-fourstate ci-early ci-latency-bad check-latency

SIGNOFF_CONFIG = signoff/kannur_csb.toml
CI_CHECKS      = lock,design,bench,coverage,mutants

ci: ci-signoff ci-fourstate ci-early ci-latency-bad pin-compare-bad check-views-bad

# CI holds the placed layout to its constraints and floorplan rules, not to
# slack or congestion, so its global placement skips the timing-driven and
# routability-driven passes. It works in a folder of its own, so that its
# stamps never stand for the real flow.
CI_BUILD = $(BUILD)/ci

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff-ci -j 4

# The negative case leaves the core reset high and must fail.
ci-fourstate:
	scripts/fourstate.sh
	@if scripts/fourstate.sh --no-core-reset > $(BUILD)/fourstate-no-core-reset.log 2>&1; then \
	    echo "fourstate accepted a run without core reset"; exit 1; \
	fi
	@echo "fourstate rejected the run without core reset as expected"

ci-early:
	$(MAKE) --no-print-directory ci-flow BUILD=$(CI_BUILD) GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
	signoff run $(SIGNOFF_CONFIG) --early $(CI_BUILD)/flow/results/asap7/kannur_csb/full/3_3_place_gp.odb

# Timing and slew ECO on the routed database, in a variant of its own: the
# repaired and rerouted database, then the flow's fill, final report and GDS.
# It is the last stage of the flow, and sign-off reads its results. Like the
# other stages it is redone when its inputs' contents change. 'make
# eco-repair' runs only the repair on the routed database as it stands, to
# judge it before routing, and keeps nothing. The repair reads the routing's
# parasitics from a SPEF that flow/eco_extract.tcl writes in a session of its
# own, or with ECO_SPEF_DIR set, from a sign-off run's SS.spef and FF.spef.
ECO_VARIANT = $(OUTLINE)_eco
ECO_RESULTS = $(WORK)/results/asap7/kannur_csb/$(ECO_VARIANT)
ECO_INPUTS  = flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_router.tcl flow/ndr.tcl flow/eco_clean.tcl \
              eco/vt_eco.tcl eco/vt_twins.tcl $(FINAL_INPUTS)
ECO_SPEF    = $(ECO_RESULTS)/5_route.spef
ECO_EXTRACT = $(if $(ECO_SPEF_DIR),true,$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
              RUN_LOG_NAME_STEM=eco_extract ECO_DB=$(RESULTS)/5_route.odb ECO_SPEF=$(ECO_SPEF))
ECO_RUN     = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
              ECO_DB=$(RESULTS)/5_route.odb ECO_REPAIRED=$(ECO_RESULTS)/5_1_eco_repaired.odb ECO_SPEF=$(ECO_SPEF) \
              ECO_ROUTE_DRC=$(REPORTS)/5_route_drc.rpt
ECO_ROUTE   = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
              ECO_REPAIRED=$(ECO_RESULTS)/5_1_eco_repaired.odb ECO_OUT=$(ECO_RESULTS)/5_route.odb
ECO_CLEAN   = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=eco_clean \
              ECO_OUT=$(ECO_RESULTS)/5_route.odb ECO_DRC=$(WORK)/reports/asap7/kannur_csb/$(ECO_VARIANT)/eco_drc.rpt
# Last, threshold-voltage swaps on the routed result (eco/vt_eco.tcl, the
# reduced outline's whole ECO), with the parasitics of its final routing:
# they bring the port registers' clocks toward their mean, which the
# repair above does not see (record of run r22, section 4), and touch no
# wire.
ECO_VT      = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/vt_eco.tcl RUN_LOG_NAME_STEM=eco_vt \
              ECO_DB=$(ECO_RESULTS)/5_route.odb ECO_OUT=$(ECO_RESULTS)/5_route.odb ECO_SPEF=$(ECO_RESULTS)/eco.spef
ECO_FINISH  = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
ECO_STEPS   = mkdir -p $(ECO_RESULTS) && \
              cp $(RESULTS)/1_2_yosys.v $(RESULTS)/2_floorplan.odb $(ECO_RESULTS)/ && \
              $(ECO_EXTRACT) && $(ECO_RUN) && $(ECO_ROUTE) && $(ECO_CLEAN) && $(ECO_VT) && $(ECO_FINISH)

# The reduced outline's ECO swaps cells to their twins of another threshold
# voltage on its routed database, moving no cell, so its wires, fill and
# supply connections stand as routed (eco/vt_eco.tcl gives the reason).
# Ahead of the swaps, the cleanup stage (flow/eco_clean.tcl) reads the
# detailed router's own last report: where it holds markers, the nets that
# they name are routed again; with none it changes nothing. The parasitics
# are then extracted from the result. Its inputs are its own, which leaves
# the full outline's stamps standing.
ifeq ($(OUTLINE),reduced)
ECO_INPUTS  = flow/eco_extract.tcl flow/eco_clean.tcl flow/eco_router.tcl flow/ndr.tcl eco/vt_eco.tcl eco/vt_twins.tcl \
              $(FINAL_INPUTS)
ECO_CLEAN   = cp $(RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.odb && \
              $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=eco_clean \
              ECO_OUT=$(ECO_RESULTS)/5_route.odb ECO_DRC=$(REPORTS)/5_route_drc.rpt
ECO_EXTRACT = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
              RUN_LOG_NAME_STEM=eco_extract ECO_DB=$(ECO_RESULTS)/5_route.odb ECO_SPEF=$(ECO_SPEF)
ECO_RUN     = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/vt_eco.tcl RUN_LOG_NAME_STEM=eco \
              ECO_DB=$(ECO_RESULTS)/5_route.odb ECO_OUT=$(ECO_RESULTS)/5_route.odb ECO_SPEF=$(ECO_SPEF)
ECO_VT      = $(ECO_EXTRACT) && $(ECO_RUN)
ECO_STEPS   = mkdir -p $(ECO_RESULTS) && \
              cp $(RESULTS)/1_2_yosys.v $(RESULTS)/2_floorplan.odb $(ECO_RESULTS)/ && \
              $(ECO_CLEAN) && $(ECO_VT) && $(ECO_FINISH)
endif

.PHONY: eco eco-now eco-clean-now eco-vt-now eco-repair
eco: route $(WORK)/settings-final.mk
	@new=$$($(call digest,$(ECO_INPUTS),$(RESULTS)/route.stamp,)) || exit 1; \
	if [ -f $(RESULTS)/eco.stamp ] && [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(RESULTS)/eco.stamp)" = "$$new" ]; then \
	    echo "eco ($(OUTLINE)): inputs unchanged, $(ECO_VARIANT)/6_final.gds kept"; \
	else \
	    rm -f $(RESULTS)/eco.stamp && $(ECO_STEPS) && echo "$$new" > $(RESULTS)/eco.stamp; \
	fi

# The same on the routed database as it stands, without stamps, to continue
# a run by hand
eco-now:
	$(ECO_STEPS)

# The ECO's last steps, from the cleanup of the router's markers on, on the
# ECO's routed database as it stands, without stamps
eco-clean-now:
	$(ECO_CLEAN) && $(ECO_VT) && $(ECO_FINISH)

# The threshold-voltage step and the finish alone, in the same way
eco-vt-now:
	$(ECO_VT) && $(ECO_FINISH)

eco-repair:
	@mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/2_floorplan.odb $(ECO_RESULTS)/
	$(ECO_EXTRACT) && $(ECO_RUN) ECO_REPAIR_ONLY=1

# Failing endpoints by unit and the worst paths of a stage's database
ENDPOINTS_DB    ?= $(RESULTS)/3_3_place_gp.odb
ENDPOINTS_PATHS ?= 20

.PHONY: endpoints
endpoints:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_endpoints.tcl RUN_LOG_NAME_STEM=endpoints_$(basename $(notdir $(ENDPOINTS_DB))) \
	    CHECK_DB=$(ENDPOINTS_DB) REPORT_CORNER=slow REPORT_PATHS=$(ENDPOINTS_PATHS)

# Latency of the last sign-off run, and the check's bad case
check-latency:
	scripts/check_latency.tcl $(SIGNOFF_OUT)/report.json

ci-latency-bad:
	@if scripts/check_latency.tcl tests/cases/latency_bad/report.json; then \
	    echo "check_latency accepted the bad case"; exit 1; \
	fi
	@echo "check_latency rejected the bad case as expected"

# One ORFS step on the current results, without stamps, to continue a run by
# hand (make step-do-cts)
step-%:
	$(ORFS) $*

# ============================================================================
# Scan shift
# ============================================================================

.PHONY: scan-shift

SCAN_DB        ?= $(FULL)/6_final.odb
SCAN_CUT_LINK  ?= 7
SCAN_CUT_LOG    = $(BUILD)/scan-cut.log
SCAN_BAD        = tests/cases/scan_bad
SCAN_STALE_LOG  = $(BUILD)/scan-stale.log

# Every chain of the layout must shift its pattern, and the register port
# must come out of the resets idle. Two bad cases must then fail, each for
# its own reason. A copy of the netlist with one link cut fails on exactly
# that chain. A shift that leaves a write pending in the register port,
# released with no reset cycles, fails on the stale write alone, with the
# lines of $(SCAN_BAD)/expected_failures. The three runs go one after
# another with two Verilator jobs each, since a build of the netlist takes
# 3 GB.
scan-shift:
	@mkdir -p $(BUILD)
	@SCAN_JOBS=2 scripts/scan_shift.sh $(SCAN_DB) || exit 1; \
	failed=0; \
	SCAN_JOBS=2 scripts/scan_shift.sh --cut-link $(SCAN_CUT_LINK) $(SCAN_DB) > $(SCAN_CUT_LOG) 2>&1; cut_status=$$?; \
	echo "Negative case, link cut in chain $(SCAN_CUT_LINK):"; \
	grep -Ev '^chain +[0-9]+: [0-9]+ flops' $(SCAN_CUT_LOG); \
	if [ $$cut_status -eq 0 ]; then \
	    echo "scan_shift accepted a netlist with a cut link"; failed=1; \
	elif grep -Eq '^chain +$(SCAN_CUT_LINK)  .* FAIL ' $(SCAN_CUT_LOG) && grep -q '^SCAN FAIL  1 of 16 chains failed' $(SCAN_CUT_LOG); then \
	    echo "scan_shift rejected the netlist with a cut link as expected"; \
	else \
	    echo "scan_shift failed the cut netlist for another reason"; failed=1; \
	fi; \
	SCAN_JOBS=2 scripts/scan_shift.sh --reset-cycles 0 --shift-state $(SCAN_BAD)/stale_request.state $(SCAN_DB) \
	    > $(SCAN_STALE_LOG) 2>&1; stale_status=$$?; \
	echo "Negative case, write left pending by the shift, no reset cycles:"; \
	grep -Ev '^chain +[0-9]+: [0-9]+ flops' $(SCAN_STALE_LOG); \
	if [ $$stale_status -eq 0 ]; then \
	    echo "scan_shift accepted a stale write after the shift"; failed=1; \
	elif grep -E '^(after shift|SCAN)' $(SCAN_STALE_LOG) | cmp -s - $(SCAN_BAD)/expected_failures; then \
	    echo "scan_shift rejected the stale write as expected"; \
	else \
	    echo "scan_shift failed the stale write for another reason"; failed=1; \
	fi; \
	exit $$failed

# ============================================================================
# Sign-off
# ============================================================================

# The whole block from a clean checkout to GDS, the sign-off command, and the
# project's own checks of what the command does not measure. Every part runs
# even when an earlier one fails, and the target fails if any did.
.PHONY: signoff signoff-now check-final

# The checks read the results of SIGNOFF_VARIANT: by default the outline's
# ECO variant, the flow's last stage (SIGNOFF_VARIANT=full reads the routed
# block before it). SIGNOFF_ARGS passes options such as --record to the
# sign-off command.
SIGNOFF_VARIANT ?= $(OUTLINE)_eco
SIGNOFF_RESULTS  = $(BUILD)/flow/results/asap7/kannur_csb/$(SIGNOFF_VARIANT)
SIGNOFF_OUT      = $(BUILD)/signoff/kannur_csb
SIGNOFF_ARGS    ?=
# SIGNOFF_REDUCED=no stops the full outline's make before the reduced one
SIGNOFF_REDUCED ?= yes

# The command exits with 0 on an open verdict too (every failure pending),
# which is not signed off: the make counts only SIGNOFF PASS as passed.
SIGNOFF_VERDICT = python3 -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; \
	print("sign-off verdict:", verdict); sys.exit(verdict != "PASS")'

check-final:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final \
	    CHECK_DB=$(abspath $(SIGNOFF_RESULTS))/6_final.odb CHECK_FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb

signoff: eco
	@$(MAKE) --no-print-directory signoff-now

# The same parts on the results as they stand, without the flow's stamps, to
# continue a run by hand (as eco-now and eco-clean-now)
signoff-now:
	@failed=""; \
	{ signoff run $(SIGNOFF_CONFIG) -D results=$(SIGNOFF_RESULTS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) && \
	  $(SIGNOFF_VERDICT) $(SIGNOFF_OUT)/report.json; } || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory check-latency || failed="$$failed latency"; \
	$(MAKE) --no-print-directory check-final || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(abspath $(SIGNOFF_RESULTS))/6_final.odb || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory ci-fourstate || failed="$$failed fourstate"; \
	if [ "$(OUTLINE)" = full ] && [ "$(SIGNOFF_REDUCED)" = yes ]; then \
	    $(MAKE) --no-print-directory signoff-reduced || failed="$$failed reduced"; \
	    $(MAKE) --no-print-directory pin-compare || failed="$$failed pins"; \
	fi; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	if [ "$(OUTLINE)" = full ] && [ "$(SIGNOFF_REDUCED)" != yes ]; then \
	    echo "make signoff: every part passed; the reduced outline and the pin comparison were left out"; \
	else \
	    echo "make signoff: every part passed"; \
	fi

# ============================================================================
# Sign-off of the reduced outline
# ============================================================================

# The reduced outline is built from the frozen netlist and goes through the
# same parts with its own configuration and out folder, its frozen start
# being the full outline's routed layout in the same build folder
# (SIGNOFF_REDUCED_START and SIGNOFF_REDUCED_LAYOUT name another folder and
# stage). Its variant is named here, since a SIGNOFF_VARIANT given for the
# full outline reaches this make.
.PHONY: signoff-reduced

SIGNOFF_REDUCED_CONFIG = signoff/kannur_csb_reduced.toml
SIGNOFF_REDUCED_OUT    = $(BUILD)/signoff/kannur_csb_reduced
SIGNOFF_REDUCED_START  ?= $(BUILD)/flow/results/asap7/kannur_csb/full_eco
SIGNOFF_REDUCED_LAYOUT ?= 6_final

signoff-reduced:
	$(MAKE) --no-print-directory signoff OUTLINE=reduced SIGNOFF_VARIANT=reduced_eco \
	    SIGNOFF_CONFIG=$(SIGNOFF_REDUCED_CONFIG) SIGNOFF_OUT=$(SIGNOFF_REDUCED_OUT) \
	    SIGNOFF_ARGS='$(SIGNOFF_ARGS) -D full=$(SIGNOFF_REDUCED_START) -D full_layout=$(SIGNOFF_REDUCED_LAYOUT)'

# ============================================================================
# Power grid alone
# ============================================================================

# The floorplan's grid, macros and taps, streamed to GDS and given to the
# sign-off DRC, so that a grid change is judged before a whole run.
GRID_VARIANT = $(OUTLINE)_grid
GRID_RESULTS = $(WORK)/results/asap7/kannur_csb/$(GRID_VARIANT)

.PHONY: grid-drc
grid-drc: floorplan
	@mkdir -p $(GRID_RESULTS)
	$(ORFS) FLOW_VARIANT=$(GRID_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/grid_only.tcl RUN_LOG_NAME_STEM=grid_only \
	    CHECK_DB=$(RESULTS)/2_floorplan.odb GRID_RESULTS=$(GRID_RESULTS)
	$(ORFS) FLOW_VARIANT=$(GRID_VARIANT) do-gds
	signoff run $(SIGNOFF_CONFIG) --only drc -D results=$(GRID_RESULTS) --out $(BUILD)/signoff/grid

# The flow's own drop estimate, to compare grids on one placement: IR_DB
# (the routed block by default) with its own grid, or with IR_GRID, a variant
# of flow/pdn.tcl, built anew on it. Not a sign-off result.
IR_DB  ?= $(RESULTS)/6_final.odb
IR_SDC ?= $(RESULTS)/6_final.sdc
IR_OUT ?= $(WORK)/reports/asap7/kannur_csb/$(OUTLINE)/ir_estimate$(if $(IR_GRID),_$(notdir $(basename $(IR_GRID))))
.PHONY: ir-estimate
ir-estimate:
	@mkdir -p $(dir $(IR_OUT))
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate \
	    IR_DB=$(IR_DB) IR_SDC=$(IR_SDC) IR_GRID=$(if $(IR_GRID),$(abspath $(IR_GRID))) IR_OUT=$(IR_OUT)

# ============================================================================
# Routing violations
# ============================================================================

# Violations of the detailed router's last pass by type, layer and place, and
# a map of them; an unreadable report stops it, as the bad case shows.
.PHONY: drc-map
drc-map:
	@if scripts/drc_map.py tests/cases/drc_map/unknown_line.rpt > /dev/null 2>&1; then \
	    echo "drc_map read a report with an unknown line"; exit 1; \
	fi
	scripts/drc_map.py $(REPORTS)/5_route_drc.rpt --image $(REPORTS)/5_route_drc.pgm
	magick $(REPORTS)/5_route_drc.pgm -scale 800x $(REPORTS)/5_route_drc.png

# ============================================================================
# Hand-off views
# ============================================================================

# The top's views of the outline's routed block, in $(VIEWS), from the
# results of its last stage, the ECO (VIEWS_RESULTS). They are written from
# the results as they stand and never start the flow, so a results folder
# copied from another build serves as well.
.PHONY: views check-views check-views-bad

VIEWS         = $(abspath $(BUILD))/views/$(OUTLINE)
VIEWS_BAD     = $(abspath $(BUILD))/views-bad/$(OUTLINE)
VIEWS_RESULTS ?= $(ECO_RESULTS)
VIEWS_SESSION = $(ORFS) run VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS)
VIEWS_CASES   = tests/cases/views_bad
VIEWS_RUNS    = $(WORK)/views_bad

views:
	@for file in 6_final.odb 6_final.gds; do \
	    [ -s $(VIEWS_RESULTS)/$$file ] || { echo "views: $(VIEWS_RESULTS)/$$file is missing; route the $(OUTLINE) outline first"; exit 1; }; \
	done
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/kannur_csb.gds
	$(VIEWS_SESSION) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views
	for corner in slow fast; do \
	    $(VIEWS_SESSION) RUN_SCRIPT=$(CURDIR)/flow/views_liberty.tcl RUN_LOG_NAME_STEM=views_liberty_$$corner \
	        VIEWS_CORNER=$$corner || exit 1; \
	done
	for mode in func shift; do \
	    $(VIEWS_SESSION) RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
	        VIEWS_MODE=$$mode || exit 1; \
	done
	$(MAKE) --no-print-directory check-views

# The keep-out in the frame's microns, as flow/outline.tcl derives it from the
# numbers of flow/config.mk. The abstract must leave it open on every layer.
VIEWS_KEEPOUT = $(shell env $$(sed -n 's/^export \([A-Z_]*\) *= *\([0-9.]*\)$$/\1=\2/p' flow/config.mk) OUTLINE=$(OUTLINE) \
                tclsh <<< 'source flow/outline.tcl; puts [lmap value $$outline::keepout { format %.3f $$value }]')

# The views must agree with the netlist's ports, and a copy whose abstract
# lacks scan_en must fail on that pin alone.
check-views:
	scripts/check_views.py $(VIEWS) --outline $(OUTLINE) --keepout $(VIEWS_KEEPOUT)
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@ln -s $(VIEWS)/* $(VIEWS_BAD)/ && rm $(VIEWS_BAD)/kannur_csb.lef
	@sed '/^  PIN scan_en$$/,/^  END scan_en$$/d' $(VIEWS)/kannur_csb.lef > $(VIEWS_BAD)/kannur_csb.lef
	@if scripts/check_views.py $(VIEWS_BAD) --outline $(OUTLINE) --keepout $(VIEWS_KEEPOUT) > $(VIEWS_BAD).log 2>&1; then \
	    echo "check_views accepted an abstract without scan_en"; exit 1; \
	fi
	@[ "$$(grep -c '^FAIL' $(VIEWS_BAD).log)" -eq 1 ] && grep -q '^FAIL lef_pins: .*missing scan_en' $(VIEWS_BAD).log \
	    || { grep '^FAIL' $(VIEWS_BAD).log; echo "check_views failed the bad case for another reason"; exit 1; }
	@grep '^FAIL' $(VIEWS_BAD).log
	@echo "check_views rejected the abstract without scan_en as expected"

# Abstracts trimmed to a few pins, checked with a netlist of those pins and
# no other view, so that no routed block is needed. good.lef must pass. Each
# bad case must fail with exactly the FAIL lines listed for it in
# expected_failures, each line beginning with its listed words. The case
# absent has no abstract.
check-views-bad:
	@rm -rf $(VIEWS_RUNS) && mkdir -p $(VIEWS_RUNS)
	@for case in good $$(awk '{ print $$1 }' $(VIEWS_CASES)/expected_failures | uniq); do \
	    mkdir $(VIEWS_RUNS)/$$case && ln -s $(CURDIR)/$(VIEWS_CASES)/kannur_csb.v $(VIEWS_RUNS)/$$case/ || exit 1; \
	    [ ! -f $(VIEWS_CASES)/$$case.lef ] || ln -s $(CURDIR)/$(VIEWS_CASES)/$$case.lef $(VIEWS_RUNS)/$$case/kannur_csb.lef; \
	done
	@scripts/check_views.py $(VIEWS_RUNS)/good --outline full --only lef --keepout $(VIEWS_KEEPOUT) > $(VIEWS_RUNS)/good.log 2>&1 \
	    || { cat $(VIEWS_RUNS)/good.log; echo "check_views rejected the unchanged abstract"; exit 1; }
	@echo "good:"; grep '^VIEWS PASS' $(VIEWS_RUNS)/good.log | sed 's/^/    /'
	@for case in $$(awk '{ print $$1 }' $(VIEWS_CASES)/expected_failures | uniq); do \
	    log=$(VIEWS_RUNS)/$$case.log; \
	    if scripts/check_views.py $(VIEWS_RUNS)/$$case --outline full --only lef --keepout $(VIEWS_KEEPOUT) > $$log 2>&1; then \
	        echo "check_views accepted the bad case $$case"; exit 1; \
	    fi; \
	    count=$$(awk -v name=$$case '$$1 == name' $(VIEWS_CASES)/expected_failures | wc -l); \
	    [ "$$(grep -c '^FAIL' $$log)" -eq "$$count" ] \
	        || { grep '^FAIL' $$log; echo "bad case $$case: $$count FAIL lines expected"; exit 1; }; \
	    awk -v name=$$case 'NR == FNR { if ($$1 == name) { sub(/^[^ ]+ +/, ""); wanted[$$0] = 1 } next } \
	        { for (reason in wanted) if (index($$0, reason) == 1) delete wanted[reason] } \
	        END { for (reason in wanted) { print "bad case " name ": no line \"" reason "\""; missed = 1 } exit missed }' \
	        $(VIEWS_CASES)/expected_failures $$log || exit 1; \
	    echo "$$case:"; grep '^FAIL' $$log | sed 's/^/    /'; \
	done
	@echo "check_views rejected every bad abstract as expected"
