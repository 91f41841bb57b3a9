# Kelibia-SCE implementation flow

include tools/tools.mk

SHELL := /bin/bash

TOP := sce
# Stage rules below take the build folder and sources of a release from the variables
# that its r17- or r18- target sets
BUILD ?= build/sce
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

all: r17-gds r18-gds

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

# Hand-off views of a release: each corner's timing model in a session of its own,
# from the constraints without the board's driving cell
VIEW_BUILD ?= $(BUILD)
VIEW_DB = $(VIEW_BUILD)/6_final.odb
VIEWS = $(VIEW_BUILD)/views
.PHONY: view-files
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

# Pin map for the integration notes, from the routed layout. Both grades have the same
# pins, so the map of each release's views must equal the committed one.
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

# Sources of the releases. The 1.1 copy is the RTL and bench with the patches of release
# 1.1 and the bench of the frame and reset rules; the 1.4 copy adds the patches of release
# 1.4. The 1.0 sources and their locked bench stay as they are.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/rules_bench.patch
# The 1.0 sources, fixed here: the sub-makes give RTL_FILES to their prerequisites too,
# and the sources key must hash the same files in every make
SOURCE_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(SOURCE_RTL_FILES))

.PHONY: eco-sources metal-sources
eco-sources: $(ECO_SRC)/applied
$(ECO)/sources.key: FORCE
	$(call key,$(SOURCE_RTL_FILES) $(wildcard tb/*) $(SDC_FILES) $(ECO_PATCHES),eco sources)
$(ECO_SRC)/applied: $(ECO)/sources.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

METAL := build/metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := eco/metal_rtl.patch eco/metal_bench.patch
METAL_RTL_FILES := $(addprefix $(METAL_SRC)/,$(SOURCE_RTL_FILES))
metal-sources: $(METAL_SRC)/applied
$(METAL)/sources.key: $(ECO_SRC)/applied FORCE
	$(call key,$(ECO_RTL_FILES) $(wildcard $(ECO_SRC)/tb/*) $(METAL_PATCHES),metal sources)
$(METAL_SRC)/applied: $(METAL)/sources.key
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/constraints $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$patch || exit 1; done
	touch $@

# Release 1.7, the 1.152 GHz grade: the 1.1 copy laid out with the stage scripts,
# constraints and settings of 1.0, and the pins of the committed pin map, as the grade
# places them (make r17-gds, r17-reports, r17-own-checks and so on)
R17 := build/r17
R17_SIGNOFF_CONFIG := signoff/sce_r17.toml
R17_SIGNOFF_OUT ?= build/signoff/sce_r17
R17_VARIABLES := BUILD=$(R17) RTL_FILES='$(ECO_RTL_FILES)' FLOORPLAN_TCL=flow/fast/floorplan.tcl \
	SIGNOFF_CONFIG=$(R17_SIGNOFF_CONFIG) SIGNOFF_OUT=$(R17_SIGNOFF_OUT) \
	LAYOUT_PICTURE=doc/layout_r17.png PLACED_PICTURE=doc/layout_r17_placed.png \
	VIEW_BUILD=$(R17) CHECK_SOURCES=$(ECO_SRC) CHECK_BENCH_BUILD=build/bench_r17
.PHONY: r17-%
r17-%: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory $(R17_VARIABLES) $*

# Release 1.8, the 1.25 GHz grade: the 1.4 copy laid out at 800 ps with the grade's
# constraints, settings and stage scripts, and the spare stage after detailed placement
# (make r18-gds, r18-reports, r18-own-checks with the spare check, and so on)
R18 := build/r18
R18_SIGNOFF_CONFIG := signoff/sce_r18.toml
R18_SIGNOFF_OUT ?= build/signoff/sce_r18
FAST_SDC_FILES := constraints/sce_env.sdc $(wildcard constraints/fast/*.sdc)
R18_VARIABLES := BUILD=$(R18) RTL_FILES='$(METAL_RTL_FILES)' \
	SDC_PREFIX=constraints/fast/sce_fast_ SDC_FILES='$(FAST_SDC_FILES)' \
	FUNC_SDC=constraints/fast/sce_fast_func.sdc SHIFT_SDC=constraints/fast/sce_fast_shift.sdc \
	FLOW_COMMON='$(FLOW_COMMON) flow/settings_fast.tcl' \
	FLOORPLAN_TCL=flow/fast/floorplan.tcl CTS_TCL=flow/fast/cts.tcl GROUTE_TCL=flow/fast/global_route.tcl \
	SPARE_TCL=flow/spare.tcl CHECK_DEF=$(R18)/5_spare.def \
	SIGNOFF_CONFIG=$(R18_SIGNOFF_CONFIG) SIGNOFF_OUT=$(R18_SIGNOFF_OUT) \
	LAYOUT_PICTURE=doc/layout_r18.png PLACED_PICTURE=doc/layout_r18_placed.png \
	VIEW_BUILD=$(R18) CHECK_SOURCES=$(METAL_SRC) CHECK_BENCH_BUILD=build/bench_r18 CHECK_PERIOD_NS=0.8
.PHONY: r18-%
r18-%: $(METAL_SRC)/applied
	$(MAKE) --no-print-directory $(R18_VARIABLES) $*

# Hand-off views of both releases
.PHONY: views
views:
	$(MAKE) r17-view-files
	$(MAKE) r18-view-files

# Sign-off: every stage from a clean build folder to GDS, then the sign-off runs and
# the own checks. The two releases build in two lanes, each at its pinned thread count,
# so that a lane's output comes out whole when it ends. A layout's sign-off run starts
# as soon as its lane has built it; the own checks follow the lanes and run in turn,
# since they share their work folders. The record is written under a file lock, so
# runs that write it can go side by side. The peak memory of each run is sampled from
# outside into build/signoff/memory.txt.
LEVELS := sce_r18 sce_r17
# Jobs of each sign-off run, and runs side by side
SIGNOFF_JOBS ?= 5
SIGNOFF_PARALLEL ?= 2
.PHONY: signoff-lanes signoff-r17 signoff-r18 $(addprefix signoff-run-,$(LEVELS)) signoff-own-checks
signoff:
	rm -rf $(R17) $(R18) build/signoff/memory*
	$(MAKE) eco-sources metal-sources
	@mkdir -p build/signoff
	$(PYTHON) scripts/memory_watch.py --out build/signoff/memory.txt --log build/signoff/memory.log \
		--stop build/signoff/memory.stop & \
	status=0; \
	$(MAKE) -j 4 -O -k signoff-lanes || status=1; \
	touch build/signoff/memory.stop; wait; cat build/signoff/memory.txt; \
	for def in $(R17)/6_final.def $(R18)/6_final.def; do \
		echo "DEF $$def sha256 $$(sha256sum $$def | cut -c1-12)"; done; \
	exit $$status

signoff-lanes: $(addprefix signoff-run-,$(LEVELS)) signoff-own-checks
signoff-run-sce_r17: | signoff-r17
signoff-run-sce_r18: | signoff-r18
signoff-own-checks: | signoff-r17 signoff-r18

signoff-r17:
	$(MAKE) -j 1 r17-gds r17-bumps r17-reports r17-layout-picture
	$(MAKE) -j 1 r17-check-sources

signoff-r18:
	$(MAKE) -j 1 r18-gds r18-bumps r18-reports r18-layout-picture
	$(MAKE) -j 1 r18-check-sources

# A run takes a free slot, a lock file held while it runs
define signoff_run
	@mkdir -p build/signoff
	@while true; do for slot in $$(seq 1 $(SIGNOFF_PARALLEL)); do \
		flock -n -E 75 build/signoff/slot.$$slot signoff run $(1) -j $(SIGNOFF_JOBS) --out $(2) $(SIGNOFF_FLAGS); \
		status=$$?; [ $$status -eq 75 ] || exit $$status; done; sleep 20; done
endef

signoff-run-sce_r17:
	$(call signoff_run,$(R17_SIGNOFF_CONFIG),$(R17_SIGNOFF_OUT))
signoff-run-sce_r18:
	$(call signoff_run,$(R18_SIGNOFF_CONFIG),$(R18_SIGNOFF_OUT))

signoff-own-checks:
	status=0; \
	for level in r17-own-checks r18-own-checks; do \
		echo "== $$level"; $(MAKE) -j 1 $$level || status=1; done; \
	exit $$status

# Reference model unit tests
model-tests:
	$(PYTHON) -m unittest tests/test_model.py tests/test_model_clear.py tests/test_model_rules.py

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


# The run of the frame and reset rules on the sources before and after their mends: it
# must fail on the older RTL and pass on the current one
.PHONY: rules-before-after
rules-before-after: $(METAL_SRC)/applied
	tests/rules_before_after.sh

# Pictures of the spare islands, of the placed spares
.PHONY: spare-picture
spare-picture: doc/spare_islands.png
doc/spare_islands.png: $(FINAL_DB) $(BUILD)/5_spare.spares.txt scripts/spare_picture.py
	$(KLAYOUT_PYTHON) scripts/spare_picture.py --def $(FINAL_DEF) --lef $(GDS_LEFS) --islands $(BUILD)/5_spare.spares.txt --out $@

# Clock arrival of the spare flops against the registers on their leaf nets
.PHONY: spare-clocks
spare-clocks: $(BUILD)/6_final.func.txt flow/spare_clock.tcl
	env FLOW_CLOCK_TREE=1 FLOW_DB=$(FINAL_DB) FLOW_SDC=$(FUNC_SDC) \
		FLOW_SPEF=$(BUILD)/6_final.func.spef FLOW_OUT=$(BUILD)/6_final.spare_clocks.txt \
		$(call pnr_run,flow/spare_clock.tcl,$(LOGS)/spare_clocks.log)
	@grep -h "^Spare clocks" $(LOGS)/spare_clocks.log

# Timing by class (failing and near paths, setup at SS and hold at FF) and clock
# arrival by clock gate, on the final layout's extracted parasitics
NEAR_PS ?= 30
.PHONY: timing-classes gate-skew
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
# make r17-ir-vectorless, make r18-ir-vectorless
.PHONY: ir-vectorless
ir-vectorless: $(FINAL_DB) $(BUILD)/power_sources.toml flow/ir_vectorless.tcl
	env FLOW_DB=$(FINAL_DB) FLOW_SDC=$(FUNC_SDC) FLOW_SOURCES=$(BUILD)/power_sources.toml \
		FLOW_OUT=$(BUILD)/ir_vectorless $(call pnr_run,flow/ir_vectorless.tcl,$(LOGS)/ir_vectorless.log)
	@cat $(BUILD)/ir_vectorless/summary.txt


# Continuous integration, in six lanes side by side: the 1.0 RTL with its locked bench,
# and for each release the function, and the flow through placement with its checks
CI_THREADS ?= 3
CI_SIGNOFF_JOBS ?= 3
CI_LANES := ci-models ci-base ci-r17 ci-r17-flow ci-r18 ci-r18-flow
.PHONY: $(CI_LANES)
ci:
	$(MAKE) eco-sources metal-sources
	$(MAKE) -j $(words $(CI_LANES)) -O $(CI_LANES) THREADS=$(CI_THREADS)

ci-models: model-tests
	$(MAKE) bench-lanes4
	$(MAKE) check-link-reset-bad

ci-base:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(CI_SIGNOFF_JOBS) --out build/signoff/ci

ci-r17:
	signoff run $(R17_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out build/signoff/ci_r17

ci-r17-flow:
	$(MAKE) r17-ci-flow
	$(MAKE) r17-equivalence
	$(MAKE) r17-early
	$(MAKE) r17-check-floorplan
	$(MAKE) r17-check-link-reset

# Release 1.8's function on its copy, and the hand-made mutants of the clear command
ci-r18:
	signoff run $(R18_SIGNOFF_CONFIG) --only lock,design,bench -j $(CI_SIGNOFF_JOBS) --out build/signoff/ci_r18
	tests/clear_mutants.sh

# Release 1.8 through the spare stage and detailed placement, where its spare check reads
# the placed layout
ci-r18-flow:
	$(MAKE) r18-ci-flow
	$(MAKE) r18-early
	$(MAKE) r18-check-floorplan
	$(MAKE) r18-check-spares
	$(MAKE) r18-check-link-reset

clean:
	rm -rf $(BUILD)

FORCE:
