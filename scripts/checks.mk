# Own checks beside sign-off, and their runs on bad inputs (check-NAME-bad), which must fail

TOP ?= sce
BUILD ?= build/sce
PYTHON ?= python3
CHECKS := build/checks
CHECK_THREADS := 4
# The routed layout once there is one, else the placed one
# Build folder of the layout checked: the ECO's is named here, not as BUILD, whose
# stage rules it would meet
CHECK_BUILD ?= $(BUILD)
CHECK_LAYOUT = $(firstword $(wildcard $(CHECK_BUILD)/6_final.def $(CHECK_BUILD)/5_spare.def) $(CHECK_BUILD)/5_place.def)
CHECK_SYNTH = $(CHECK_BUILD)/synth/$(TOP).v
CHECK_CASES := tests/cases/checks
# RTL and bench of the layout checked: the patched copy for the ECO
CHECK_SOURCES ?= .
CHECK_BENCH_BUILD ?= build/bench
# Core period that the bench runs at, that of the layout checked
CHECK_PERIOD_NS ?= 0.868

OWN_CHECKS := check-scan check-reset-x check-link-reset check-layout check-vt check-fetch check-frame-cycles check-size
# The spare plan, on the levels that have the spare stage
OWN_CHECKS += $(if $(SPARE_TCL),check-spares)
OWN_CHECKS_BAD := $(addsuffix -bad,$(OWN_CHECKS))

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(OWN_CHECKS_BAD) check-spares check-spares-bad

# Every check runs, so that one failure hides no other
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi; echo "Own checks passed"

own-checks-bad:
	@failed=""; for check in $(OWN_CHECKS_BAD); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "Bad inputs not caught by:$$failed"; exit 1; fi; echo "Every own check fails on its bad input"

# A check run that must fail: $(1) command, $(2) name of the log
define expect_failure
	@mkdir -p $(CHECKS)/bad
	@if $(1) > $(CHECKS)/bad/$(2).log 2>&1; then \
		cat $(CHECKS)/bad/$(2).log; echo "$(2): the check passed a bad input"; exit 1; fi
	@grep -E "^(FAIL|  )" $(CHECKS)/bad/$(2).log | head -12
	@echo "$(2): fails on the bad input, as it must"
endef

# Scan shift through every chain
check-scan:
	$(PYTHON) scripts/check_scan.py --netlist $(CHECK_LAYOUT) --chains $(CHECK_BUILD)/scan_chains.txt \
		--threads $(CHECK_THREADS)

# Two links swapped between chains 2 and 3, 500 flops in
$(CHECKS)/bad/scan_swapped.def: $(CHECK_BUILD)/scan_chains.txt FORCE
	@mkdir -p $(@D)
	awk 'FNR == NR { if ($$1 == 2 && ++two == 500) first = "( " $$2 " SI )"; \
			if ($$1 == 3 && ++three == 500) second = "( " $$2 " SI )"; next } \
		first != "" && (at = index($$0, first)) { print substr($$0, 1, at - 1) second substr($$0, at + length(first)); next } \
		second != "" && (at = index($$0, second)) { print substr($$0, 1, at - 1) first substr($$0, at + length(second)); next } \
		{ print }' $(CHECK_BUILD)/scan_chains.txt $(CHECK_LAYOUT) > $@

check-scan-bad: $(CHECKS)/bad/scan_swapped.def
	$(call expect_failure,$(PYTHON) scripts/check_scan.py --netlist $< --chains $(CHECK_BUILD)/scan_chains.txt \
		--threads $(CHECK_THREADS) --work $(CHECKS)/bad/scan --figures $(CHECKS)/bad/scan.txt,scan)

# Four-state reset of the RTL and the synthesized netlist
check-reset-x:
	$(PYTHON) scripts/check_reset_x.py --netlist $(CHECK_SYNTH) --rtl-root $(CHECK_SOURCES) --threads $(CHECK_THREADS)

# The reset taken off east_valid, in a copy of the RTL and of the netlist. The netlist
# register holds its value through an inverter, as a flop without reset would.
$(CHECKS)/bad/rtl/rtl/sce_correct.sv: FORCE
	rm -rf $(CHECKS)/bad/rtl
	mkdir -p $(CHECKS)/bad/rtl
	cp -r rtl $(CHECKS)/bad/rtl/
	sed -i 's/east_valid <= 1.b0;/east_valid <= east_valid;/' $@
	grep -q 'east_valid <= east_valid;' $@

$(CHECKS)/bad/east_valid_no_reset.v: FORCE
	@mkdir -p $(@D)
	awk 'index($$0, "u_correct.east_valid$$") { inside = 1 } \
		inside && match($$0, /\.QN\([^)]*\)/) { held = substr($$0, RSTART + 4, RLENGTH - 5) } \
		inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(east_valid_held)") } \
		{ print } \
		inside && /\);/ { inside = 0; print "  INVx1_ASAP7_75t_R east_valid_hold (.A(" held "), .Y(east_valid_held));" }' \
		$(CHECK_SYNTH) > $@
	grep -q east_valid_hold $@

check-reset-x-bad: $(CHECKS)/bad/rtl/rtl/sce_correct.sv $(CHECKS)/bad/east_valid_no_reset.v
	$(call expect_failure,$(PYTHON) scripts/check_reset_x.py --views rtl --rtl-root $(CHECKS)/bad/rtl \
		--work $(CHECKS)/bad/reset_x_rtl --figures $(CHECKS)/bad/reset_x_rtl.txt,reset_x_rtl)
	$(call expect_failure,$(PYTHON) scripts/check_reset_x.py --views netlist \
		--netlist $(CHECKS)/bad/east_valid_no_reset.v --work $(CHECKS)/bad/reset_x_netlist \
		--figures $(CHECKS)/bad/reset_x_netlist.txt,reset_x_netlist)

# The core reset reaches the ring node's registers only at the link's own sample,
# in the synthesized netlist and in the last layout
check-link-reset:
	$(PYTHON) scripts/check_link_reset.py --netlist $(CHECK_SYNTH)
	$(PYTHON) scripts/check_link_reset.py --netlist $(CHECK_LAYOUT)

check-link-reset-bad:
	$(call expect_failure,$(PYTHON) scripts/check_link_reset.py --netlist $(CHECK_CASES)/link_reset_as_data.v \
		--figures $(CHECKS)/bad/link_reset.txt,link_reset)

# Floorplan targets and keep-out wiring on the last layout
check-layout:
	$(PYTHON) scripts/check_layout.py --def $(CHECK_LAYOUT)

# A source macro turned with its pins to the west, and a wire across the keep-out on M3
$(CHECKS)/bad/layout_faults.def: FORCE
	@mkdir -p $(@D)
	awk '/^DIEAREA/ { width = $$7; height = $$8 } \
		index($$0, "- u_frame.u_src_mem0.u_ram fakeram7_256x256 ") { if (!sub(/ FN ;$$/, " N ;")) sub(/ N ;$$/, " FN ;") } \
		$$0 == "END NETS" { printf "    - keepout_probe + ROUTED M3 ( %d %d ) ( %d %d ) ;\n", \
			int(width * 0.3), int(height / 3), int(width * 0.7), int(height / 3) } \
		{ print }' $(CHECK_LAYOUT) > $@

check-layout-bad: $(CHECKS)/bad/layout_faults.def
	$(call expect_failure,$(PYTHON) scripts/check_layout.py --def $< --figures $(CHECKS)/bad/layout.txt,layout)

# SLVT share
check-vt:
	$(PYTHON) scripts/check_vt.py --netlist $(CHECK_LAYOUT)

check-vt-bad:
	$(call expect_failure,$(PYTHON) scripts/check_vt.py --netlist $(CHECK_CASES)/vt_slvt_heavy.v \
		--figures $(CHECKS)/bad/vt.txt,vt)

# Coefficient fetch bound
check-fetch:
	$(PYTHON) scripts/check_fetch.py --netlist $(CHECK_LAYOUT)

# One more register between the macro of bank 3 and its read register, on bit 0
FETCH_PIN := ( u_engine.g_bank\[3\].u_bank.u_ram.u_ram rd_out[0] )
$(CHECKS)/bad/fetch_extra_register.def: FORCE
	@mkdir -p $(@D)
	PIN='$(FETCH_PIN)' awk '$$0 == "END COMPONENTS" { print "    - fetch_extra DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;" } \
		(at = index($$0, ENVIRON["PIN"])) { $$0 = substr($$0, 1, at - 1) "( fetch_extra QN )" substr($$0, at + length(ENVIRON["PIN"])); found = 1 } \
		$$0 == "END NETS" && found { print "    - fetch_extra_d " ENVIRON["PIN"] " ( fetch_extra D ) + USE SIGNAL ;" } \
		{ print }' $(CHECK_LAYOUT) > $@
	grep -q "fetch_extra_d" $@

check-fetch-bad: $(CHECKS)/bad/fetch_extra_register.def
	$(call expect_failure,$(PYTHON) scripts/check_fetch.py --netlist $< --figures $(CHECKS)/bad/fetch.txt,fetch)

# Frame throughput from the full-frame run of the testbench
check-frame-cycles:
	PERIOD_NS=$(CHECK_PERIOD_NS) $(PYTHON) scripts/check_frame_cycles.py --sources $(CHECK_SOURCES) --bench-build $(CHECK_BENCH_BUILD)

check-frame-cycles-bad:
	$(call expect_failure,$(PYTHON) scripts/check_frame_cycles.py --log $(CHECK_CASES)/frame_cycles_slow.log \
		--figures $(CHECKS)/bad/frame_cycles.txt,frame_cycles)

# Synthesized size against the plan
check-size:
	$(PYTHON) scripts/check_size.py --report $(CHECK_BUILD)/synth/results.txt

check-size-bad:
	$(call expect_failure,$(PYTHON) scripts/check_size.py --report $(CHECK_CASES)/size_over_plan.txt \
		--figures $(CHECKS)/bad/size.txt,size)

# Spares that a change in metal took, on its level
METAL_USED ?=

# Spare islands, reach of the registers to islands and kinds, tied inputs and open outputs
check-spares:
	$(PYTHON) scripts/check_spares.py --def $(CHECK_LAYOUT) $(if $(METAL_USED),--used $(METAL_USED))

# The first grid island taken out, with its tie nets and its pins in the other nets
$(CHECKS)/bad/spares_island_removed.def: FORCE
	@mkdir -p $(@D)
	awk 'FNR == NR { if ($$1 == "COMPONENTS" || $$1 == "NETS") section = $$1; \
			if ($$1 == "END") section = ""; \
			if (match($$0, /^ *- spare_g[0-9][0-9]_[0-9][0-9]_/)) { prefix = substr($$0, RSTART, RLENGTH); sub(/^ *- /, "", prefix); \
				if (section == "COMPONENTS") { if (island == "") island = prefix; cells[prefix]++ } \
				if (section == "NETS") nets[prefix]++ } \
			next } \
		$$1 == "COMPONENTS" && NF == 3 { print "COMPONENTS " $$2 - cells[island] " ;"; next } \
		$$1 == "NETS" && NF == 3 { print "NETS " $$2 - nets[island] " ;"; next } \
		dropping { if ($$0 ~ /; *$$/) dropping = 0; next } \
		match($$0, /^ *- /) && substr($$0, RLENGTH + 1, length(island)) == island { dropping = $$0 !~ /; *$$/; next } \
		{ gsub("\\( " island "[a-z0-9]+_[0-9]+ [A-Za-z0-9]+ \\) ?", ""); print } \
		END { if (island == "") exit 1; printf "removed %s: %d cells, %d nets\n", substr(island, 1, length(island) - 1), cells[island], nets[island] > "/dev/stderr" }' \
		$(CHECK_LAYOUT) $(CHECK_LAYOUT) > $@

# The layout may fail on other rules as well, so the missing tile must be among the failures
check-spares-bad: $(CHECKS)/bad/spares_island_removed.def
	$(call expect_failure,$(PYTHON) scripts/check_spares.py --def $< --figures $(CHECKS)/bad/spares.txt,spares)
	@tile=$$(grep -m1 -o "^ *- spare_g[0-9][0-9]_[0-9][0-9]_" $(CHECK_LAYOUT) | sed 's/^ *- spare_//; s/_$$//'); \
	if ! grep -q "^spare_failure tile $$tile has free room.* but no grid island" $(CHECKS)/bad/spares.txt; then \
		echo "spares: the missing grid island $$tile is not among the failures"; exit 1; fi; \
	echo "spares: tile $$tile is reported without its grid island"
ifneq ($(METAL_USED),)
	@mkdir -p $(CHECKS)/bad
	tail -n +2 $(METAL_USED) > $(CHECKS)/bad/spares_used_short.txt
	$(call expect_failure,$(PYTHON) scripts/check_spares.py --def $(CHECK_LAYOUT) \
		--used $(CHECKS)/bad/spares_used_short.txt --figures $(CHECKS)/bad/spares_used.txt,spares_used)
	@grep -q "^spare_failure.*$$(head -1 $(METAL_USED))" $(CHECKS)/bad/spares_used.txt \
		&& echo "spares: $$(head -1 $(METAL_USED)), left off the used list, is reported"
endif

FORCE:
