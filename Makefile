# Kelibia-SCE implementation flow

include tools/tools.mk

SHELL := /bin/bash

TOP := sce
BUILD ?= build/sce
# Release 1.1, an ECO on the routed database of BUILD
ECO := build/eco
LOGS := $(BUILD)/logs
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
RTL_PARAMETERS ?= LANES 8
SLVT_LIMIT_PCT := 32
# Constraints by mode: SDC_PREFIX followed by the mode's name
SDC_PREFIX := constraints/sce_
FUNC_SDC := $(SDC_PREFIX)func.sdc
SHIFT_SDC := $(SDC_PREFIX)shift.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/setup.tcl
SIGNOFF_CONFIG := signoff/sce.toml
# Stage scripts; the 1.25 GHz grade names some of its own
FLOORPLAN_TCL := flow/floorplan.tcl
GPLACE_TCL := flow/global_place.tcl
# Spare cells after detailed placement, in release 1.3 only
SPARE_TCL :=
PLACE_TCL := flow/place.tcl
CTS_TCL := flow/cts.tcl
GROUTE_TCL := flow/global_route.tcl
ROUTE_TCL := flow/route.tcl

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(BUILD)/2_floorplan.odb
PDN_DB := $(BUILD)/3_pdn.odb
GPLACE_DB := $(BUILD)/4_gplace.odb
SPARE_DB := $(BUILD)/5_spare.odb
CTS_INPUT = $(if $(SPARE_TCL),$(SPARE_DB),$(PLACE_DB))
PLACE_DB := $(BUILD)/5_place.odb
CTS_DB := $(BUILD)/6_1_cts.odb
GROUTE_DB := $(BUILD)/6_2_groute.odb
ROUTE_DB := $(BUILD)/6_3_route.odb
FINAL_DB := $(BUILD)/6_final.odb
FINAL_DEF := $(BUILD)/6_final.def
FINAL_GDS := $(BUILD)/6_final.gds
CHECK_DEF ?= $(BUILD)/5_place.def
MODES := func shift
SIGNOFF_OUT ?= build/signoff/sce

IMAGE_TOOL := openroad

.PHONY: all synth floorplan pdn global-place place cts global-route route final reports gds layout-picture \
	ci-flow ci-checks model-tests equivalence bumps views pin-map check-sources check-floorplan own-checks early ci picture signoff clean FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: gds

# Stage keys: hashes of each stage's inputs, rewritten only when they change. Stages
# go by content, not dates, because the checkout is laid anew while build/ stays.
# Each make writes its own temporary, since lanes that run side by side can compute
# the same key.
define key
	@mkdir -p $(@D) $(LOGS)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
		if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "$(@F) changed"; fi
endef

# Synthesis
synth: $(SYNTH_NETLIST)
$(BUILD)/synth.key: FORCE
	$(call key,$(RTL_FILES) $(SDC_FILES) $(SYNTH_FILES) flow/settings.tcl,$(RTL_FILES) $(RTL_PARAMETERS) $(SLVT_LIMIT_PCT) $(SYNTH_VERSION))
$(SYNTH_NETLIST): $(BUILD)/synth.key
	$(call synth_run,$(BUILD)/synth,$(LOGS)/synth.log)

# Floorplan, with the scan flops swapped in
floorplan: $(FLOORPLAN_DB)
$(BUILD)/floorplan.key: $(SYNTH_NETLIST) FORCE
	$(call key,$(SYNTH_NETLIST) $(SDC_FILES) $(FLOW_COMMON) $(FLOORPLAN_TCL) flow/scan_swap.tcl,$(PNR_VERSION))
$(FLOORPLAN_DB): $(BUILD)/floorplan.key
	env FLOW_TOP=$(TOP) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$@ \
		$(call pnr_run,$(FLOORPLAN_TCL),$(LOGS)/floorplan.log)
	@grep -h "^Outline\|^Keep-out\|^Lanes\|^Banks\|^Scan\|^Pins" $(LOGS)/floorplan.log

# Power grid
pdn: $(PDN_DB)
$(BUILD)/pdn.key: $(FLOORPLAN_DB) FORCE
	$(call key,$(FLOORPLAN_DB) $(FUNC_SDC) $(FLOW_COMMON) flow/pdn.tcl,$(PNR_VERSION))
$(PDN_DB): $(BUILD)/pdn.key
	env FLOW_DB=$(FLOORPLAN_DB) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$@ \
		$(call pnr_run,flow/pdn.tcl,$(LOGS)/pdn.log)

# Global placement and scan chains
global-place: $(GPLACE_DB)
$(BUILD)/gplace.key: $(PDN_DB) FORCE
	$(call key,$(PDN_DB) $(SDC_FILES) $(FLOW_COMMON) $(GPLACE_TCL) flow/scan_stitch.tcl,$(PNR_VERSION))
$(GPLACE_DB): $(BUILD)/gplace.key
	env FLOW_DB=$(PDN_DB) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$@ FLOW_SCAN_REPORT=$(BUILD)/scan_chains.txt \
		$(call pnr_run,$(GPLACE_TCL),$(LOGS)/global_place.log)
	@grep -h "^Scan" $(LOGS)/global_place.log

# Checks through global placement, in both modes. A constraint that names nothing
# shows as a warning of the timer, which fails here.
ci-checks: $(BUILD)/ci_func.txt $(BUILD)/ci_shift.txt
$(BUILD)/ci_%.key: $(GPLACE_DB) FORCE
	$(call key,$(GPLACE_DB) $(SDC_PREFIX)$*.sdc $(SDC_FILES) $(FLOW_COMMON) flow/ci_checks.tcl,$(PNR_VERSION))
$(BUILD)/ci_%.txt: $(BUILD)/ci_%.key
	env FLOW_DB=$(GPLACE_DB) FLOW_SDC=$(SDC_PREFIX)$*.sdc FLOW_OUT=$@ \
		$(call pnr_run,flow/ci_checks.tcl,$(LOGS)/ci_$*.log)
	@if grep -E "$(PNR_NOTHING_FOUND)" $(LOGS)/ci_$*.log; then \
		echo "$(SDC_PREFIX)$*.sdc names objects that do not exist"; rm -f $@; exit 1; fi
	@tail -1 $(LOGS)/ci_$*.log

ci-flow: ci-checks

# Equivalence of the last netlist of the ci flow with the RTL
equivalence: $(BUILD)/equivalence.txt
$(BUILD)/functional.key: $(GPLACE_DB) FORCE
	$(call key,$(GPLACE_DB) $(FLOW_COMMON) flow/functional_netlist.tcl,$(PNR_VERSION))
$(BUILD)/functional.v: $(BUILD)/functional.key
	env FLOW_DB=$(GPLACE_DB) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$@ \
		$(call pnr_run,flow/functional_netlist.tcl,$(LOGS)/functional_netlist.log)
$(BUILD)/equivalence.key: $(BUILD)/functional.v FORCE
	$(call key,$(BUILD)/functional.v $(RTL_FILES) $(EQ_FILES),$(RTL_PARAMETERS) $(EQ_VERSION))
$(BUILD)/equivalence.txt: $(BUILD)/equivalence.key
	$(call eq_run,$(BUILD)/equivalence,$(BUILD)/functional.v,$(BUILD)/synth/stages,$@)

# Detailed placement and the placed reports
place: $(PLACE_DB)
$(BUILD)/place.key: $(GPLACE_DB) FORCE
	$(call key,$(GPLACE_DB) $(SDC_FILES) $(FLOW_COMMON) $(PLACE_TCL) flow/report.tcl,$(PNR_VERSION))
$(PLACE_DB): $(BUILD)/place.key
	env FLOW_DB=$(GPLACE_DB) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$@ \
		$(call pnr_run,$(PLACE_TCL),$(LOGS)/place.log)
	@grep -hE "$(PNR_CONGESTION)" $(LOGS)/place.log >> $(BUILD)/5_place.summary.txt
	@cat $(BUILD)/5_place.summary.txt

# Spare cells in islands, fixed, on the placed design
.PHONY: spare
spare: $(SPARE_DB)
$(BUILD)/spare.key: $(PLACE_DB) FORCE
	$(call key,$(PLACE_DB) $(FUNC_SDC) $(FLOW_COMMON) $(SPARE_TCL) flow/settings_spare.tcl,$(PNR_VERSION))
$(SPARE_DB): $(BUILD)/spare.key
	env FLOW_DB=$(PLACE_DB) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$@ \
		$(call pnr_run,$(SPARE_TCL),$(LOGS)/spare.log)
	@grep -h "^Spares" $(LOGS)/spare.log

# Clock tree, with setup and hold repaired against it at both corners
cts: $(CTS_DB)
$(BUILD)/cts.key: $(CTS_INPUT) FORCE
	$(call key,$(CTS_INPUT) $(SDC_FILES) $(FLOW_COMMON) $(CTS_TCL) flow/report.tcl,$(PNR_VERSION))
$(CTS_DB): $(BUILD)/cts.key
	env FLOW_DB=$(CTS_INPUT) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$@ \
		$(call pnr_run,$(CTS_TCL),$(LOGS)/cts.log)
	@grep -h "^Clock tree: [0-9]" $(LOGS)/cts.log
	@cat $(BUILD)/6_1_cts.summary.txt

# Global route, repair on its estimates, and fill
global-route: $(GROUTE_DB)
$(BUILD)/groute.key: $(CTS_DB) FORCE
	$(call key,$(CTS_DB) $(SDC_FILES) $(FLOW_COMMON) $(GROUTE_TCL) flow/report.tcl,$(PNR_VERSION))
$(GROUTE_DB): $(BUILD)/groute.key
	env FLOW_CLOCK_TREE=1 FLOW_DB=$(CTS_DB) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$@ \
		$(call pnr_run,$(GROUTE_TCL),$(LOGS)/global_route.log)
	@grep -hE "$(PNR_CONGESTION)" $(LOGS)/global_route.log | tail -2
	@cat $(BUILD)/6_2_groute.summary.txt

# Detailed route on the signal layers; the router must leave no violation
route: $(ROUTE_DB)
$(BUILD)/route.key: $(GROUTE_DB) FORCE
	$(call key,$(GROUTE_DB) $(FUNC_SDC) $(FLOW_COMMON) $(ROUTE_TCL),$(PNR_VERSION))
$(ROUTE_DB): $(BUILD)/route.key
	env FLOW_CLOCK_TREE=1 FLOW_DB=$(GROUTE_DB) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$@ \
		$(call pnr_run,$(ROUTE_TCL),$(LOGS)/route.log)
	@grep -h "^Route:" $(LOGS)/route.log
	@if grep -q "^Route: [1-9]" $(LOGS)/route.log; then rm -f $@; exit 1; fi

# Final database, DEF and netlist
final: $(FINAL_DB)
$(BUILD)/final.key: $(ROUTE_DB) FORCE
	$(call key,$(ROUTE_DB) $(FUNC_SDC) $(FLOW_COMMON) flow/final.tcl,$(PNR_VERSION))
$(FINAL_DB): $(BUILD)/final.key
	env FLOW_CLOCK_TREE=1 FLOW_DB=$(ROUTE_DB) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$@ \
		$(call pnr_run,flow/final.tcl,$(LOGS)/final.log)

# Timing on extracted parasitics, each mode at both corners
reports: $(foreach mode,$(MODES),$(BUILD)/6_final.$(mode).txt)
$(BUILD)/final_%.key: $(FINAL_DB) FORCE
	$(call key,$(FINAL_DB) $(SDC_PREFIX)$*.sdc $(SDC_FILES) $(FLOW_COMMON) flow/final_report.tcl,$(PNR_VERSION))
$(BUILD)/6_final.%.txt: $(BUILD)/final_%.key
	env FLOW_CLOCK_TREE=1 FLOW_DB=$(FINAL_DB) FLOW_SDC=$(SDC_PREFIX)$*.sdc FLOW_OUT=$@ \
		$(call pnr_run,flow/final_report.tcl,$(LOGS)/final_$*.log)
	@sed 's/^/$*: /' $@

# GDS: the routed DEF with the kit's cell layouts; the SRAMs stay black boxes
PLATFORM_DIR = $(shell tclsh <<< 'source flow/settings.tcl; puts $$platform_dir')
GDS_LEFS = $(shell tclsh <<< 'source flow/settings.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]')
GDS_CELLS = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[LR]_*.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_*.gds)
GDS_BLACK_BOXES = $(shell tclsh <<< 'source flow/settings.tcl; puts $$macro_masters')
gds: $(FINAL_GDS)
$(FINAL_GDS): $(FINAL_DB) scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(GDS_LEFS) --gds $(GDS_CELLS) --black-box $(GDS_BLACK_BOXES) --out $@ > $(LOGS)/gds.log 2>&1 \
		|| { tail -5 $(LOGS)/gds.log; rm -f $@; exit 1; }
	@grep -h "^GDS:" $(LOGS)/gds.log

# The feed points in the sign-off configuration must be those of this grid
check-sources: $(BUILD)/power_sources.toml
	@if ! cmp -s <(grep "^sources\." $<) <(grep "^sources\." $(SIGNOFF_CONFIG)); then \
		echo "power.sources in $(SIGNOFF_CONFIG) differ from $<: copy them over"; exit 1; fi
	@echo "power.sources in $(SIGNOFF_CONFIG) match the grid"

# Hand-off views of the release: each corner's timing model in a session of its own,
# from the constraints without the board's driving cell. They come from the ECO
# database of release 1.1; VIEW_BUILD=build/sce gives those of release 1.0.
VIEW_BUILD ?= $(ECO)
VIEW_DB = $(VIEW_BUILD)/6_final.odb
VIEWS = $(VIEW_BUILD)/views
# make views also writes the views of the 1.25 GHz grade and of releases 1.3 and 1.4
# into build/fast/views, build/spare/views and build/metal/views.
.PHONY: view-files
views: view-files
ifeq ($(VIEW_BUILD),$(ECO))
	$(MAKE) fast-views
	$(MAKE) spare-views
	$(MAKE) metal-views
endif
view-files: $(VIEWS)/sce_ss.lib $(VIEWS)/sce_ff.lib $(VIEWS)/sce.gds $(VIEWS)/sce_shift.sdc $(VIEWS)/sce_pins.csv check-pin-map check-view-corners

# The fast timing model must carry fast clock-to-output: a model written with
# several corners loaded takes the slow one, which hides hold misses at the top.
# A fast model replaced by the slow one must fail.
.PHONY: check-view-corners check-view-corners-bad
check-view-corners: $(VIEWS)/sce_ss.lib $(VIEWS)/sce_ff.lib scripts/check_view_corners.py
	$(PYTHON) scripts/check_view_corners.py --slow $(VIEWS)/sce_ss.lib --fast $(VIEWS)/sce_ff.lib
check-view-corners-bad: $(VIEWS)/sce_ss.lib scripts/check_view_corners.py
	@if $(PYTHON) scripts/check_view_corners.py --slow $(VIEWS)/sce_ss.lib --fast $(VIEWS)/sce_ss.lib \
		> $(VIEWS)/check_view_corners_bad.log 2>&1; then \
		cat $(VIEWS)/check_view_corners_bad.log; echo "check_view_corners.py passed a slow model as the fast one"; exit 1; fi
	@grep -m 3 "^FAIL" $(VIEWS)/check_view_corners_bad.log
	@echo "check_view_corners.py fails on a slow model given as the fast one, as it must"
$(VIEWS)/sce_pins.csv: $(VIEW_DB) scripts/pin_map.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_map.py --def $(VIEW_BUILD)/6_final.def --out $@ --summary $(VIEWS)/sce_pins.txt

# Pin map for the integration notes, from the routed layout. An ECO keeps the pins,
# so the map of its views must equal the committed one.
pin-map: doc/pin_map.csv
doc/pin_map.csv: $(VIEWS)/sce_pins.csv
	cp $< $@
.PHONY: check-pin-map check-pin-map-bad
PINS_BUILT ?= $(VIEWS)/sce_pins.csv
check-pin-map: $(PINS_BUILT)
	@cmp <(grep -v '^#' $<) <(grep -v '^#' doc/pin_map.csv) \
		&& echo "pin map $< equals doc/pin_map.csv, $$(grep -vc '^#' $<) lines"

# The clock pin moved by 1 um in a copy, which must fail
check-pin-map-bad: $(VIEWS)/sce_pins.csv
	@mkdir -p build/checks/bad
	awk -F, -v OFS=, '$$1 == "clk" { $$6 += 1 } { print }' $< > build/checks/bad/pins_moved.csv
	@if $(MAKE) --no-print-directory check-pin-map PINS_BUILT=build/checks/bad/pins_moved.csv; then \
		echo "check-pin-map passed a moved pin"; exit 1; fi
	@echo "check-pin-map fails on a moved pin, as it must"
$(VIEWS)/sce_func_views.sdc: $(SDC_FILES) scripts/sdc_for_views.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/sdc_for_views.py $(FUNC_SDC) $@
$(VIEWS)/sce_%.lib: $(VIEW_DB) $(VIEWS)/sce_func_views.sdc flow/views.tcl flow/settings.tcl
	env FLOW_VIEW_CORNER=$* FLOW_DB=$(VIEW_DB) FLOW_SDC=$(VIEWS)/sce_func_views.sdc FLOW_OUT=$(VIEWS) \
		$(call pnr_run,flow/views.tcl,$(VIEW_BUILD)/logs/views_$*.log)
$(VIEWS)/sce_ff.lib: $(VIEWS)/sce_ss.lib
$(VIEWS)/sce.gds: $(VIEW_BUILD)/6_final.gds
	cp $< $@
$(VIEWS)/sce_shift_views.sdc: $(SDC_FILES) scripts/sdc_for_views.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/sdc_for_views.py $(SHIFT_SDC) $@
$(VIEWS)/sce_shift.sdc: $(VIEW_DB) $(VIEWS)/sce_shift_views.sdc flow/views.tcl flow/settings.tcl
	env FLOW_VIEW_CORNER=ss FLOW_VIEW_SDC=sce_shift.sdc FLOW_DB=$(VIEW_DB) FLOW_SDC=$(VIEWS)/sce_shift_views.sdc FLOW_OUT=$(VIEWS) \
		$(call pnr_run,flow/views.tcl,$(VIEW_BUILD)/logs/views_shift.log)

# Supply bumps for the IR-drop model, as sign-off feed points
bumps: $(BUILD)/power_sources.toml
$(BUILD)/power_sources.toml: $(PDN_DB) $(FLOW_COMMON) flow/bumps.tcl
	env FLOW_DB=$(PDN_DB) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$@ \
		$(call pnr_run,flow/bumps.tcl,$(LOGS)/bumps.log)
	@grep -h "^Bumps" $(LOGS)/bumps.log

# Layout pictures, placed and routed
PLACED_PICTURE := doc/layout_placed.png
picture: $(PLACED_PICTURE)
$(PLACED_PICTURE): $(PLACE_DB) flow/image.tcl
	env FLOW_DEF=$(BUILD)/5_place.def FLOW_IMAGE=$(BUILD)/5_place.png FLOW_IMAGE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
		$(IMAGE_TOOL) -exit -no_init -no_splash -threads $(THREADS) flow/image.tcl > $(LOGS)/image.log 2>&1
	cp $(BUILD)/5_place.png $@

LAYOUT_PICTURE := doc/layout.png
layout-picture: $(LAYOUT_PICTURE)
$(LAYOUT_PICTURE): $(FINAL_DB) flow/image.tcl
	env FLOW_DEF=$(FINAL_DEF) FLOW_IMAGE=$(BUILD)/6_final.png FLOW_IMAGE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
		$(IMAGE_TOOL) -exit -no_init -no_splash -threads $(THREADS) flow/image.tcl > $(LOGS)/image_final.log 2>&1
	cp $(BUILD)/6_final.png $@

# Floorplan and scan targets on the placed DEF; a copy with a macro moved into the
# keep-out must fail
check-floorplan: $(CTS_INPUT)
	$(PYTHON) scripts/check_floorplan.py --def $(CHECK_DEF) --settings flow/settings.tcl
	@awk '/^DIEAREA/ { w = $$7; h = $$8 } \
		/fakeram7_256x32/ && !moved { sub(/\( [0-9-]+ [0-9-]+ \)/, "( " int(w / 2) " " int(h / 3) " )"); moved = 1 } \
		{ print }' $(CHECK_DEF) > $(BUILD)/check_bad_keepout.def
	@if $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/check_bad_keepout.def --settings flow/settings.tcl \
		> $(LOGS)/check_bad_keepout.log 2>&1; then \
		echo "check_floorplan.py passed a macro in the keep-out"; exit 1; fi
	@grep -q "keep-out" $(LOGS)/check_bad_keepout.log && echo "check_floorplan.py fails on a macro in the keep-out, as it must"

# Early sign-off: constraints and taps on the placed DEF
early: $(CTS_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(CHECK_DEF) --out $(SIGNOFF_OUT)_early

# The project's own checks beside sign-off
ifneq ($(wildcard scripts/checks.mk),)
include scripts/checks.mk
else
own-checks: check-floorplan
endif

# Sign-off: every stage from a clean build folder to GDS, then the sign-off runs and
# the own checks. The layouts build in two lanes, 1.0 and its ECO in one and
# release 1.3, the metal change on 1.3 and the grade in the other, each layout at
# its pinned thread count, so that a lane's output comes out whole when it ends. A
# layout's sign-off run starts as soon as its lane has built it, at most
# SIGNOFF_PARALLEL of them at a time; the own checks follow the
# lanes and run in turn, since they share their work folders. The record is written
# under a file lock, so runs that write it can go side by side. The peak memory of
# each run is sampled from outside into build/signoff/memory.txt.
LEVELS := sce_metal sce_spare sce_fast sce_eco sce
# Jobs of each sign-off run, and runs side by side
SIGNOFF_JOBS ?= 3
SIGNOFF_PARALLEL ?= 3
.PHONY: signoff-lanes signoff-base signoff-grade signoff-spare-metal $(addprefix signoff-run-,$(LEVELS)) signoff-own-checks
signoff:
	rm -rf $(BUILD) $(ECO) $(FAST) $(SPARE) $(METAL) build/signoff/memory*
	$(MAKE) eco-sources metal-sources
	@mkdir -p build/signoff
	$(PYTHON) scripts/memory_watch.py --out build/signoff/memory.txt --log build/signoff/memory.log \
		--stop build/signoff/memory.stop & \
	status=0; \
	$(MAKE) -j 8 -O -k signoff-lanes || status=1; \
	touch build/signoff/memory.stop; wait; cat build/signoff/memory.txt; \
	for def in $(FINAL_DEF) $(ECO)/6_final.def $(FAST)/6_final.def $(SPARE)/6_final.def $(METAL)/6_final.def; do \
		echo "DEF $$def sha256 $$(sha256sum $$def | cut -c1-12)"; done; \
	exit $$status

# Each run waits for its layout's lane, and those of 1.0 and 1.1 for 1.3 and 1.4 as
# well, so that the runs of the largest layouts take the first slots
signoff-lanes: $(addprefix signoff-run-,$(LEVELS)) signoff-own-checks
signoff-run-sce signoff-run-sce_eco: | signoff-base signoff-spare-metal
signoff-run-sce_fast: | signoff-grade
signoff-run-sce_spare signoff-run-sce_metal: | signoff-spare-metal
signoff-own-checks: | signoff-base signoff-grade

# Each lane runs its goals in turn: the grades' goals are makes of their own, which
# would otherwise build the same stage side by side
signoff-base:
	$(MAKE) -j 1 gds bumps reports layout-picture
	$(MAKE) -j 1 check-sources
	$(MAKE) -j 1 eco-gds eco-reports eco-picture

signoff-spare-metal:
	$(MAKE) -j 1 spare-gds spare-bumps spare-reports spare-layout-picture
	$(MAKE) -j 1 spare-check-sources
	$(MAKE) -j 1 metal-gds metal-reports metal-layout-picture metal-check-sources

signoff-grade: | signoff-spare-metal
	$(MAKE) -j 1 fast-gds fast-bumps fast-reports fast-layout-picture
	$(MAKE) -j 1 fast-check-sources

# A run takes a free slot, a lock file held while it runs
define signoff_run
	@mkdir -p build/signoff
	@while true; do for slot in $$(seq 1 $(SIGNOFF_PARALLEL)); do \
		flock -n -E 75 build/signoff/slot.$$slot signoff run $(1) -j $(SIGNOFF_JOBS) --out $(2) $(SIGNOFF_FLAGS); \
		status=$$?; [ $$status -eq 75 ] || exit $$status; done; sleep 20; done
endef

signoff-run-sce:
	$(call signoff_run,$(SIGNOFF_CONFIG) -D build=$(BUILD),$(SIGNOFF_OUT))
signoff-run-sce_eco:
	$(call signoff_run,$(ECO_SIGNOFF_CONFIG),$(ECO_SIGNOFF_OUT))
signoff-run-sce_fast:
	$(call signoff_run,$(FAST_SIGNOFF_CONFIG),$(FAST_SIGNOFF_OUT))
signoff-run-sce_spare:
	$(call signoff_run,$(SPARE_SIGNOFF_CONFIG),$(SPARE_SIGNOFF_OUT))
signoff-run-sce_metal:
	$(call signoff_run,$(METAL_SIGNOFF_CONFIG),$(METAL_SIGNOFF_OUT))

signoff-own-checks:
	status=0; \
	for level in own-checks eco-own-checks fast-own-checks spare-own-checks metal-own-checks metal-equivalence; do \
		echo "== $$level"; $(MAKE) -j 1 $$level || status=1; done; \
	exit $$status

# Reference model unit tests
model-tests:
	$(PYTHON) -m unittest tests/test_model.py tests/test_model_clear.py

# Testbench built with LANES = 4, outside the sign-off runs
LANES4_BENCH := build/lanes4_bench
LANES4_RUNS := lanes_walk lanes_flow
.PHONY: bench-lanes4
bench-lanes4:
	@mkdir -p $(LANES4_BENCH)
	@status=0; for run in $(LANES4_RUNS); do \
		log=$(LANES4_BENCH)/$$run.log; SECONDS=0; \
		$(call bench_sim_run,+define+SCE_TB_LANES=4,+test=$$run +period_ns=0.868,$$log); \
		if grep -qx 'BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|Error|Assertion failed' $$log; then \
			verdict=pass; else verdict=FAIL; status=1; fi; \
		echo "$$run: $$verdict after $$SECONDS s, $$(grep -h -m1 -E 'done after|BENCH FAIL|Error' $$log)"; \
	done; exit $$status

# Release 1.1: the saturation count as an ECO on the routed 1.0 database. The patched
# RTL and bench live in a copy under the ECO's build folder, so that the 1.0 sources
# and stages stay as they were.
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
# The 1.0 sources, fixed here: the patched synthesis below gives RTL_FILES to its
# prerequisites too, and the sources key must hash the same files in every make
SOURCE_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(SOURCE_RTL_FILES))
ECO_SIGNOFF_CONFIG := signoff/sce_eco.toml
ECO_SIGNOFF_OUT ?= build/signoff/sce_eco

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SRC)/applied
$(ECO)/sources.key: FORCE
	$(call key,$(SOURCE_RTL_FILES) $(wildcard tb/*) $(SDC_FILES) $(ECO_PATCHES) eco/synth.sdc,eco sources)
$(ECO_SRC)/applied: $(ECO)/sources.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	cp eco/synth.sdc $(ECO_SRC)/constraints/sce_eco_synth.sdc
	touch $@

# Synthesis of the patched RTL with the settings of 1.0
eco-synth: $(ECO)/synth/$(TOP).v
$(ECO)/synth.key: $(ECO_SRC)/applied FORCE
	$(call key,$(ECO_RTL_FILES) $(wildcard $(ECO_SRC)/constraints/*.sdc) $(SYNTH_FILES) flow/settings.tcl,$(RTL_PARAMETERS) $(SLVT_LIMIT_PCT) $(SYNTH_VERSION))
$(ECO)/synth/$(TOP).v: RTL_FILES = $(ECO_RTL_FILES)
$(ECO)/synth/$(TOP).v: FUNC_SDC = $(ECO_SRC)/constraints/sce_eco_synth.sdc
$(ECO)/synth/$(TOP).v: $(ECO)/synth.key
	@mkdir -p $(ECO)/logs
	$(call synth_run,$(ECO)/synth,$(ECO)/logs/synth.log)

# Functional difference of the two netlists, as edits for the layout
ECO_LIBS = $(shell tclsh <<< 'source flow/settings.tcl; puts [corner_libs SS]')
ECO_START := $(BUILD)/6_final.odb
.PHONY: eco-edits eco eco-final eco-gds eco-reports
eco-edits: $(ECO)/eco_edits.tcl
$(ECO)/edits.key: $(ECO)/synth/$(TOP).v $(SYNTH_NETLIST) FORCE
	$(call key,$(SYNTH_NETLIST) $(ECO)/synth/$(TOP).v scripts/eco_diff.py scripts/netlist.py,$(ECO_LIBS))
$(ECO)/eco_edits.tcl: $(ECO)/edits.key
	$(PYTHON) scripts/eco_diff.py --base $(SYNTH_NETLIST) --patched $(ECO)/synth/$(TOP).v \
		--lib $(ECO_LIBS) --edits $@ --report $(ECO)/eco_diff.txt --netlist $(ECO)/synth/$(TOP)_eco.v

# The ECO on the routed 1.0 database, and its final database, GDS and reports
eco: $(ECO)/6_3_route.odb
$(ECO)/route.key: $(ECO)/eco_edits.tcl $(FINAL_DB) FORCE
	$(call key,$(FINAL_DB) $(ECO)/eco_edits.tcl $(BUILD)/scan_chains.txt $(FUNC_SDC) $(FLOW_COMMON) flow/eco.tcl,$(PNR_VERSION))
$(ECO)/6_3_route.odb: $(ECO)/route.key
	env FLOW_CLOCK_TREE=1 FLOW_DB=$(FINAL_DB) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$@ FLOW_ECO_EDITS=$(ECO)/eco_edits.tcl \
		FLOW_SCAN_CHAINS=$(BUILD)/scan_chains.txt FLOW_SCAN_REPORT=$(ECO)/scan_chains.txt \
		$(call pnr_run,flow/eco.tcl,$(ECO)/logs/eco.log)
	@grep -h "^ECO:\|^Scan:\|^Route:" $(ECO)/logs/eco.log
	@if grep -q "^Route: [1-9]" $(ECO)/logs/eco.log; then rm -f $@; exit 1; fi

eco-final: $(ECO)/6_final.odb
$(ECO)/final.key: $(ECO)/6_3_route.odb FORCE
	$(call key,$(ECO)/6_3_route.odb $(FUNC_SDC) $(FLOW_COMMON) flow/final.tcl,$(PNR_VERSION))
$(ECO)/6_final.odb: $(ECO)/final.key
	env FLOW_CLOCK_TREE=1 FLOW_DB=$(ECO)/6_3_route.odb FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$@ \
		$(call pnr_run,flow/final.tcl,$(ECO)/logs/final.log)

eco-gds: $(ECO)/6_final.gds
$(ECO)/6_final.gds: $(ECO)/6_final.odb scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(GDS_LEFS) --gds $(GDS_CELLS) --black-box $(GDS_BLACK_BOXES) --out $@ > $(ECO)/logs/gds.log 2>&1 \
		|| { tail -5 $(ECO)/logs/gds.log; rm -f $@; exit 1; }
	@grep -h "^GDS:" $(ECO)/logs/gds.log

eco-reports: $(foreach mode,$(MODES),$(ECO)/6_final.$(mode).txt)
$(ECO)/final_%.key: $(ECO)/6_final.odb FORCE
	$(call key,$(ECO)/6_final.odb constraints/sce_$*.sdc $(SDC_FILES) $(FLOW_COMMON) flow/final_report.tcl,$(PNR_VERSION))
$(ECO)/6_final.%.txt: $(ECO)/final_%.key
	env FLOW_CLOCK_TREE=1 FLOW_DB=$(ECO)/6_final.odb FLOW_SDC=constraints/sce_$*.sdc FLOW_OUT=$@ \
		$(call pnr_run,flow/final_report.tcl,$(ECO)/logs/final_$*.log)
	@sed 's/^/$*: /' $@

# The cells that the ECO swept, as the frozen comparison's exceptions list them
.PHONY: eco-except
eco-except: $(ECO)/6_3_route.odb
	@awk '$$1 == "removed" { printf "\"%s\", ", $$2 } END { print "" }' $(ECO)/6_3_route.cells.txt | fold -s -w 86

# Own checks on the ECO layout, with the patched RTL and bench
.PHONY: eco-own-checks eco-picture
eco-own-checks: $(ECO)/6_final.odb
	$(MAKE) own-checks CHECK_BUILD=$(ECO) CHECK_SOURCES=$(ECO_SRC) CHECK_BENCH_BUILD=build/bench_eco

eco-picture: doc/layout_eco.png
doc/layout_eco.png: $(ECO)/6_final.odb flow/image.tcl
	env FLOW_DEF=$(ECO)/6_final.def FLOW_IMAGE=$(ECO)/6_final.png FLOW_IMAGE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
		$(IMAGE_TOOL) -exit -no_init -no_splash -threads $(THREADS) flow/image.tcl > $(ECO)/logs/image_final.log 2>&1
	cp $(ECO)/6_final.png $@

# Release 1.2: the 1.25 GHz grade, a new implementation of the release 1.1 function
# (the patched copy under the ECO's folder) at an 800 ps core period, in the same
# outline and pins. It runs the stage rules above in a make of its own, with its own
# constraints, settings, stage scripts where they differ, and build folder:
# make fast-gds, fast-reports, fast-own-checks and so on.
FAST := build/fast
FAST_SIGNOFF_CONFIG := signoff/sce_fast.toml
FAST_SIGNOFF_OUT ?= build/signoff/sce_fast
FAST_SDC_FILES := constraints/sce_env.sdc $(wildcard constraints/fast/*.sdc)
FAST_VARIABLES := BUILD=$(FAST) RTL_FILES='$(ECO_RTL_FILES)' \
	SDC_PREFIX=constraints/fast/sce_fast_ SDC_FILES='$(FAST_SDC_FILES)' \
	FUNC_SDC=constraints/fast/sce_fast_func.sdc SHIFT_SDC=constraints/fast/sce_fast_shift.sdc \
	FLOW_COMMON='$(FLOW_COMMON) flow/settings_fast.tcl' \
	FLOORPLAN_TCL=flow/fast/floorplan.tcl CTS_TCL=flow/fast/cts.tcl GROUTE_TCL=flow/fast/global_route.tcl \
	SIGNOFF_CONFIG=signoff/sce_fast.toml SIGNOFF_OUT=build/signoff/sce_fast \
	LAYOUT_PICTURE=doc/layout_fast.png PLACED_PICTURE=doc/layout_fast_placed.png \
	VIEW_BUILD=$(FAST) CHECK_SOURCES=$(ECO_SRC) CHECK_BENCH_BUILD=build/bench_fast CHECK_PERIOD_NS=0.8
.PHONY: fast-%
fast-%: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory $(FAST_VARIABLES) $*

# Release 1.3: the 1.25 GHz grade with spare cells, from the same sources, constraints
# and stage scripts, and one more stage that puts in the spares after placement:
# make spare-gds, spare-reports, spare-own-checks and so on.
SPARE := build/spare
SPARE_SIGNOFF_CONFIG := signoff/sce_spare.toml
SPARE_SIGNOFF_OUT ?= build/signoff/sce_spare
SPARE_VARIABLES := $(subst $(FAST),$(SPARE),$(filter-out SIGNOFF_% LAYOUT_PICTURE=% PLACED_PICTURE=% CHECK_BENCH_BUILD=%,$(FAST_VARIABLES))) \
	SPARE_TCL=flow/spare.tcl CHECK_DEF=$(SPARE)/5_spare.def SIGNOFF_CONFIG=$(SPARE_SIGNOFF_CONFIG) SIGNOFF_OUT=$(SPARE_SIGNOFF_OUT) \
	LAYOUT_PICTURE=doc/layout_spare.png PLACED_PICTURE=doc/layout_spare_placed.png CHECK_BENCH_BUILD=build/bench_spare
.PHONY: spare-%
spare-%: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory $(SPARE_VARIABLES) $*

# Release 1.4: a change of function in metal only on the routed database of release
# 1.3. The RTL change is a patch on the 1.1 copy, synthesized with the grade's
# settings; scripts/metal_map.py maps its difference onto free spares as an edit list
# for flow/metal_eco.tcl. make metal-eco builds the routed database, and metal-gds,
# metal-reports, metal-own-checks and so on run the stage rules on it.
# METAL_EDITS=FILE runs another edit list instead.
METAL := build/metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := eco/metal_rtl.patch $(wildcard eco/metal_bench.patch)
METAL_RTL_FILES := $(addprefix $(METAL_SRC)/,$(SOURCE_RTL_FILES))
METAL_SIGNOFF_CONFIG := signoff/sce_metal.toml
METAL_SIGNOFF_OUT ?= build/signoff/sce_metal
METAL_EDITS ?= $(METAL)/metal_edits.tcl
METAL_VARIABLES = $(subst $(ECO_SRC),$(METAL_SRC),$(subst BUILD=$(SPARE),BUILD=$(METAL),$(SPARE_VARIABLES))) \
	SIGNOFF_CONFIG=$(METAL_SIGNOFF_CONFIG) SIGNOFF_OUT=$(METAL_SIGNOFF_OUT) \
	LAYOUT_PICTURE=doc/layout_metal.png CHECK_BENCH_BUILD=build/bench_metal METAL_USED=$(METAL)/metal_used.txt
.PHONY: metal-sources metal-synth metal-edits metal-eco metal-check-sources metal-%
metal-sources: $(METAL_SRC)/applied
$(METAL)/sources.key: $(ECO_SRC)/applied FORCE
	$(call key,$(ECO_RTL_FILES) $(wildcard $(ECO_SRC)/tb/*) $(METAL_PATCHES),metal sources)
$(METAL_SRC)/applied: $(METAL)/sources.key
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/constraints $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$patch || exit 1; done
	touch $@

ifneq ($(BUILD),$(METAL))
# Synthesis of the 1.4 RTL with the grade's settings, at 800 ps
metal-synth: $(METAL_SRC)/applied
	$(MAKE) --no-print-directory $(METAL_VARIABLES) synth

# The difference against the 1.3 layout, mapped onto free spares
metal-edits: $(METAL)/metal_edits.tcl
$(METAL)/edits.key: metal-synth FORCE
	$(call key,$(SPARE)/6_final.v $(SPARE)/6_final.def $(METAL)/synth/$(TOP).v scripts/metal_map.py \
		scripts/eco_diff.py scripts/netlist.py flow/settings.tcl flow/settings_spare.tcl,$(ECO_LIBS))
$(METAL)/metal_edits.tcl: $(METAL)/edits.key
	$(PYTHON) scripts/metal_map.py --base $(SPARE)/6_final.v --def $(SPARE)/6_final.def \
		--patched $(METAL)/synth/$(TOP).v --lib $(ECO_LIBS) --edits $@ --used $(METAL)/metal_used.txt \
		--nets $(METAL)/metal_nets.txt --report $(METAL)/metal_map.txt

metal-eco: $(METAL)/6_3_route.odb
$(METAL)/metal.key: $(SPARE)/6_final.odb $(METAL_EDITS) FORCE
	$(call key,$(SPARE)/6_final.odb $(METAL_EDITS) constraints/fast/sce_fast_func.sdc $(FLOW_COMMON) flow/settings_metal.tcl flow/metal_eco.tcl,$(PNR_VERSION))
$(METAL)/6_3_route.odb: $(METAL)/metal.key
	@mkdir -p $(METAL)/logs
	env FLOW_CLOCK_TREE=1 FLOW_DB=$(SPARE)/6_final.odb FLOW_SDC=constraints/fast/sce_fast_func.sdc \
		FLOW_ECO_EDITS=$(METAL_EDITS) FLOW_OUT=$@ $(call pnr_run,flow/metal_eco.tcl,$(METAL)/logs/metal_eco.log)
	@grep -h "^Metal ECO:\|^Route:" $(METAL)/logs/metal_eco.log
	@if grep -q "^Route: [1-9]" $(METAL)/logs/metal_eco.log; then rm -f $@; exit 1; fi
	cp $(SPARE)/scan_chains.txt $(METAL)/scan_chains.txt

# The change leaves the grid, so the feed points are those of release 1.3
metal-check-sources: $(SPARE)/power_sources.toml
	@if ! cmp -s <(grep "^sources\." $<) <(grep "^sources\." $(METAL_SIGNOFF_CONFIG)); then \
		echo "power.sources in $(METAL_SIGNOFF_CONFIG) differ from $<: copy them over"; exit 1; fi
	@echo "power.sources in $(METAL_SIGNOFF_CONFIG) match the grid of release 1.3"

# The later stages take the ECO's routed database as it is
metal-%: metal-eco
	$(MAKE) --no-print-directory $(METAL_VARIABLES) -o $(METAL)/6_3_route.odb $*
endif

# Equivalence of the routed 1.4 netlist with the 1.4 RTL, beside sign-off's checks
.PHONY: metal-equivalence
metal-equivalence: $(METAL)/routed_equivalence.txt
$(METAL)/routed_functional.v: $(METAL)/6_final.odb flow/functional_netlist.tcl
	env FLOW_DB=$(METAL)/6_final.odb FLOW_SDC=constraints/fast/sce_fast_func.sdc FLOW_OUT=$@ \
		$(call pnr_run,flow/functional_netlist.tcl,$(METAL)/logs/functional_netlist.log)
$(METAL)/routed_equivalence.txt: RTL_FILES = $(METAL_RTL_FILES)
$(METAL)/routed_equivalence.txt: $(METAL)/routed_functional.v $(METAL)/synth/$(TOP).v $(EQ_FILES)
	$(call eq_run,$(METAL)/routed_equivalence,$(METAL)/routed_functional.v,$(METAL)/synth/stages,$@)

# The routed 1.4 netlist with the first load of the first new signal tied high, so
# that neither the clear nor the reset reaches the counts through it, which must fail
.PHONY: metal-equivalence-bad
metal-equivalence-bad: RTL_FILES = $(METAL_RTL_FILES)
metal-equivalence-bad: $(METAL)/routed_functional.v $(METAL)/synth/$(TOP).v
	@mkdir -p build/checks/bad
	sed "0,/\.A(metal_net_0)/s//.A(1'b1)/" $< > build/checks/bad/metal_cut.v
	@! cmp -s $< build/checks/bad/metal_cut.v || { echo "metal-equivalence-bad: no load of metal_net_0"; exit 1; }
	@if $(call eq_run,build/checks/bad/metal_equivalence,build/checks/bad/metal_cut.v,$(METAL)/synth/stages,build/checks/bad/metal_equivalence.txt) \
		> build/checks/bad/metal_equivalence.log 2>&1; then \
		echo "metal-equivalence passed a netlist with the clear tied off"; exit 1; fi
	@grep -h "Verdict" build/checks/bad/metal_equivalence.log
	@echo "metal-equivalence fails on a netlist with the clear tied off, as it must"

# Worst slack through each spare that the change took, in each mode
.PHONY: metal-paths
metal-paths: $(foreach mode,$(MODES),$(METAL)/metal_paths.$(mode).txt)
$(METAL)/metal_paths.%.txt: $(METAL)/6_final.odb $(METAL)/6_final.%.txt flow/metal_paths.tcl
	env FLOW_CLOCK_TREE=1 FLOW_DB=$(METAL)/6_final.odb FLOW_SDC=constraints/fast/sce_fast_$*.sdc \
		FLOW_SPEF=$(METAL)/6_final.$*.spef FLOW_USED=$(METAL)/metal_used.txt FLOW_OUT=$@ \
		$(call pnr_run,flow/metal_paths.tcl,$(METAL)/logs/metal_paths_$*.log)
	@cat $@

# Shapes that the change altered on each layer, from the DEFs of 1.3 and 1.4
.PHONY: metal-layers
metal-layers: $(METAL)/layers.txt
$(METAL)/layers.txt: $(METAL)/6_final.odb $(SPARE)/6_final.def scripts/def_layers.py
	$(PYTHON) scripts/def_layers.py --before $(SPARE)/6_final.def --after $(METAL)/6_final.def \
		--lef $(shell tclsh <<< 'source flow/settings.tcl; puts $$tech_lef') --out $@

# Pictures of the spare islands of release 1.3, and of the spares and nets that 1.4 took
.PHONY: spare-picture metal-picture
spare-picture: doc/spare_islands.png
doc/spare_islands.png: $(SPARE)/6_final.def $(SPARE)/5_spare.spares.txt scripts/spare_picture.py
	$(KLAYOUT_PYTHON) scripts/spare_picture.py --def $< --lef $(GDS_LEFS) --islands $(SPARE)/5_spare.spares.txt --out $@
metal-picture: doc/spare_islands_metal.png
doc/spare_islands_metal.png: $(METAL)/6_final.odb $(SPARE)/5_spare.spares.txt scripts/spare_picture.py
	$(KLAYOUT_PYTHON) scripts/spare_picture.py --def $(METAL)/6_final.def --lef $(GDS_LEFS) \
		--islands $(SPARE)/5_spare.spares.txt --used $(METAL)/metal_used.txt --nets $(METAL)/metal_nets.txt --out $@

# Clock arrival of the spare flops against the registers on their leaf nets
.PHONY: spare-clocks
spare-clocks: $(SPARE)/6_final.func.txt flow/spare_clock.tcl
	env FLOW_CLOCK_TREE=1 FLOW_DB=$(SPARE)/6_final.odb FLOW_SDC=constraints/fast/sce_fast_func.sdc \
		FLOW_SPEF=$(SPARE)/6_final.func.spef FLOW_OUT=$(SPARE)/6_final.spare_clocks.txt \
		$(call pnr_run,flow/spare_clock.tcl,$(SPARE)/logs/spare_clocks.log)
	@grep -h "^Spare clocks" $(SPARE)/logs/spare_clocks.log

# Timing by class (failing and near paths, setup at SS and hold at FF) and clock
# arrival by clock gate, on the final layout's extracted parasitics
NEAR_PS ?= 30
.PHONY: timing-classes gate-skew gap
timing-classes: $(BUILD)/6_final.func.txt flow/timing_classes.tcl
	env FLOW_CLOCK_TREE=1 FLOW_DB=$(FINAL_DB) FLOW_SDC=$(FUNC_SDC) FLOW_SPEF=$(BUILD)/6_final.func.spef \
		FLOW_NEAR_PS=$(NEAR_PS) FLOW_OUT=$(BUILD)/6_final.classes.txt \
		$(call pnr_run,flow/timing_classes.tcl,$(LOGS)/timing_classes.log)
	@cat $(BUILD)/6_final.classes.txt
gate-skew: $(BUILD)/6_final.func.txt flow/gate_skew.tcl
	env FLOW_CLOCK_TREE=1 FLOW_DB=$(FINAL_DB) FLOW_SDC=$(FUNC_SDC) FLOW_SPEF=$(BUILD)/6_final.func.spef \
		FLOW_OUT=$(BUILD)/6_final.gate_skew.txt $(call pnr_run,flow/gate_skew.tcl,$(LOGS)/gate_skew.log)
	@grep "gate \|g_lane" $(BUILD)/6_final.gate_skew.txt

# Vectorless IR-drop estimate, beside sign-off's drop on the busy workload:
# make ir-vectorless (1.0), make fast-ir-vectorless (the 1.25 GHz grade)
.PHONY: ir-vectorless
ir-vectorless: $(FINAL_DB) $(BUILD)/power_sources.toml flow/ir_vectorless.tcl
	env FLOW_DB=$(FINAL_DB) FLOW_SDC=$(FUNC_SDC) FLOW_SOURCES=$(BUILD)/power_sources.toml \
		FLOW_OUT=$(BUILD)/ir_vectorless $(call pnr_run,flow/ir_vectorless.tcl,$(LOGS)/ir_vectorless.log)
	@cat $(BUILD)/ir_vectorless/summary.txt

# The 1.1 layout timed with the grade's constraints: the gap that the grade closes
GAP := build/fast_gap
gap: $(ECO)/6_final.odb flow/final_report.tcl flow/timing_classes.tcl flow/gate_skew.tcl
	@mkdir -p $(GAP)
	env FLOW_CLOCK_TREE=1 FLOW_DB=$(ECO)/6_final.odb FLOW_SDC=constraints/fast/sce_fast_func.sdc \
		FLOW_OUT=$(GAP)/eco_800.func.txt $(call pnr_run,flow/final_report.tcl,$(GAP)/final_report.log)
	env FLOW_CLOCK_TREE=1 FLOW_DB=$(ECO)/6_final.odb FLOW_SDC=constraints/fast/sce_fast_func.sdc \
		FLOW_SPEF=$(GAP)/eco_800.func.spef FLOW_NEAR_PS=$(NEAR_PS) FLOW_OUT=$(GAP)/eco_800.classes.txt \
		$(call pnr_run,flow/timing_classes.tcl,$(GAP)/timing_classes.log)
	env FLOW_CLOCK_TREE=1 FLOW_DB=$(ECO)/6_final.odb FLOW_SDC=constraints/fast/sce_fast_func.sdc \
		FLOW_SPEF=$(GAP)/eco_800.func.spef FLOW_OUT=$(GAP)/eco_800.gate_skew.txt \
		$(call pnr_run,flow/gate_skew.tcl,$(GAP)/gate_skew.log)
	@cat $(GAP)/eco_800.func.txt $(GAP)/eco_800.classes.txt

# Continuous integration, in six lanes side by side. The 1.25 GHz grade and release
# 1.3 have the RTL and bench of release 1.1, whose bench, coverage and mutant runs
# serve them too.
CI_THREADS ?= 3
CI_SIGNOFF_JOBS ?= 3
CI_LANES := ci-models ci-base ci-base-flow ci-eco ci-fast-flow ci-spare-flow ci-metal
.PHONY: $(CI_LANES)
ci:
	$(MAKE) eco-sources metal-sources
	$(MAKE) -j $(words $(CI_LANES)) -O $(CI_LANES) THREADS=$(CI_THREADS)

ci-models: model-tests
	$(MAKE) bench-lanes4

ci-base:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out build/signoff/ci

ci-eco:
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out build/signoff/ci_eco

ci-base-flow:
	$(MAKE) ci-flow
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan

ci-fast-flow:
	signoff run $(FAST_SIGNOFF_CONFIG) --only lock,design -j 1 --out build/signoff/ci_fast
	$(MAKE) fast-ci-flow
	$(MAKE) fast-early
	$(MAKE) fast-check-floorplan

# Release 1.3 through the spare stage and detailed placement, where its spare check
# reads the placed layout
ci-spare-flow:
	signoff run $(SPARE_SIGNOFF_CONFIG) --only lock,design -j 1 --out build/signoff/ci_spare
	$(MAKE) spare-ci-flow
	$(MAKE) spare-early
	$(MAKE) spare-check-floorplan
	$(MAKE) spare-check-spares

# Release 1.4's function on its patched copy, and the hand-made mutants of the change
ci-metal:
	signoff run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench -j $(CI_SIGNOFF_JOBS) --out build/signoff/ci_metal
	tests/clear_mutants.sh

clean:
	rm -rf $(BUILD)

FORCE:
