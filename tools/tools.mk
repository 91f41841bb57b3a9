# Tool commands, options and versions. The rest of the flow names no tool.

THREADS ?= 8

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version 2>/dev/null)
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.1
# Flops without a scan twin, and the scan flops, which the layout puts in itself
SYNTH_DONT_USE := DFFHQx4* DFFLQx4* SDF*
SYNTH_FILES := tools/synth.tcl tools/tools.mk
synth_run = env SYNTH_OUT='$(1)' SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TOP) \
	SYNTH_SOURCES='$(RTL_FILES)' SYNTH_PARAMETERS='$(RTL_PARAMETERS)' SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_SLVT_LIMIT=$(SLVT_LIMIT_PCT) \
	$(SYNTH_TOOL) tools/synth.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }; \
	grep -h "FLOW-040\|^Threshold mix" $(2)

# Place and route, on OpenROAD's command line and Tcl
PNR_TOOL := laypnr
PNR_VERSION = $(shell $(PNR_TOOL) -version 2>/dev/null)
pnr_run = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
# Log lines: constraints that name nothing, and the congestion of a global route
PNR_NOTHING_FOUND := STA-[0-9]+\].*(not found|does nothing)
PNR_CONGESTION := GRT-9011|^Total +[0-9]

# Testbench runs outside sign-off, four-state: EXTRA_OPTIONS PLUSARGS LOG
BENCH_SIM_TOOL := poppy
BENCH_SIM_VERSION = $(shell $(BENCH_SIM_TOOL) --version 2>/dev/null)
bench_sim_run = $(BENCH_SIM_TOOL) sim -f tools/bench_poppy.f $(1) --top sce_tb --seed 1 $(2) > $(3) 2>&1

# Equivalence of the last netlist of the flow with the RTL
EQ_TOOL := eqcheck
EQ_VERSION = $(shell $(EQ_TOOL) --version 2>/dev/null)
EQ_WALL ?= 900
EQ_FILES := tools/equivalence.sh tools/tools.mk
eq_run = tools/equivalence.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(RTL_FILES)' '$(RTL_PARAMETERS)' $(THREADS) $(EQ_WALL)

# Versions as the tools print them; a tool that is missing fails here
.PHONY: tool-versions
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version
	@$(EQ_TOOL) --version | head -1
	@$(BENCH_SIM_TOOL) --version
