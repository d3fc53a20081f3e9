# DESIGN=rf64 builds the derivative with 64-entry register files, from a
# patched copy of the RTL, in its own build folder
DESIGN ?= base
ifeq ($(DESIGN),rf64)
include rf64/design.mk
endif

include flow/flow.mk
-include flow/backend.mk
include flow/power.mk
-include model/murphi/model.mk
include tools/equiv.mk
ifeq ($(DESIGN),rf64)
include rf64/rtl.mk
endif

SIGNOFF_CONFIG ?= signoff/cowlitz_asr.toml
MACRO_CELL ?= fakeregfile_128x64
MACRO_COUNT ?= 12
SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 8
REPORTS = $(FLOW_BUILD)/reports/asap7/cowlitz_asr/base
CHAINS = --chains $(REPORTS)/scan_chains.tsv --order $(REPORTS)/scan_order.tsv
# the hand-off layout is the full build's, judged against its own chain files
LAYOUT_CHAINS = $(CHAINS)
LAYOUT_MACROS = --macro $(MACRO_CELL) --macro-count $(MACRO_COUNT) --config $(FLOW_CONFIG)

FINAL_DEF ?= $(FLOW_BUILD)/final/cowlitz_asr.def
FINAL_GDS ?= $(FLOW_BUILD)/final/cowlitz_asr.gds
FINAL_NETLIST ?= $(FLOW_BUILD)/final/cowlitz_asr.v
# spare-cell clusters that the placement hook puts down on this floorplan
SPARE_CLUSTERS ?= 55
SPARE_LEF = --lef $(FLOW_HOME)/platforms/asap7/lef/$(MACRO_CELL).lef

.PHONY: ci bench signoff

# ci: the base's steps in order, stopping at the first failure, with the
# derivative's own steps beside them in its build folder; each chain's log
# ends with its count
CI_STEPS = function bench_1ns bench_compare bench_periods edge place equiv early layout layout_tests vt next_start $(if $(wildcard tests/check_model.py),model) faults
RF64_CI_STEPS = function wrapper place equiv early layout
RF64_CI_LOG = build/ci/rf64.log
ci:
	@mkdir -p build/ci; \
	$(MAKE) --no-print-directory DESIGN=rf64 ci_chain CI_STEPS="$(RF64_CI_STEPS)" CI_NAME=rf64 > $(RF64_CI_LOG) 2>&1 & \
	rf64=$$!; \
	$(MAKE) --no-print-directory ci_chain CI_NAME=base; base=$$?; \
	wait $$rf64; rf64_status=$$?; \
	echo "ci: the derivative's chain, from $(RF64_CI_LOG):"; \
	grep -E '^ci|passed, [0-9]+ failed$$' $(RF64_CI_LOG) || { echo "ci: FAIL no result in $(RF64_CI_LOG)"; rf64_status=1; }; \
	[ $$rf64_status -ne 0 ] && tail -30 $(RF64_CI_LOG); \
	[ $$base -eq 0 ] && [ $$rf64_status -eq 0 ]

.PHONY: ci_chain
ci_chain:
	@passed=0; failed=0; left="$(CI_STEPS)"; \
	for step in $(CI_STEPS); do \
		left=$${left#*$$step}; \
		start=$$(date +%s); \
		echo "ci $(CI_NAME): $$step"; \
		if $(MAKE) --no-print-directory ci_$$step; then \
			passed=$$((passed + 1)); \
			echo "ci $(CI_NAME): $$step passed in $$(( $$(date +%s) - start )) s"; \
		else \
			failed=$$((failed + 1)); \
			echo "ci $(CI_NAME): $$step FAILED after $$(( $$(date +%s) - start )) s"; \
			[ -n "$$(echo $$left)" ] && echo "ci $(CI_NAME): not run:$$left"; \
			break; \
		fi; \
	done; \
	echo "ci $(CI_NAME): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: ci_function ci_bench_1ns ci_bench_compare ci_bench_periods ci_edge ci_place ci_equiv ci_early ci_layout ci_layout_tests ci_vt ci_next_start ci_model ci_faults ci_wrapper

ci_function:
	@test -f $(SIGNOFF_CONFIG) || { echo "ci: $(SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_function

# the bench at the 1.0 GHz bin's period; sign-off runs it at
# design.json's, the 1.2 GHz grade's
ci_bench_1ns:
	$(MAKE) --no-print-directory bench BENCH_PERIOD=1.0 BENCH_DIR=build/ci/bench_1ns

# the bench at design.json's period in Verilator and in the team's
# simulator, compared run by run, with the comparison's unit tests
ci_bench_compare:
	python3 tests/test_compare_bench.py
	$(MAKE) --no-print-directory bench_compare BENCH_DIR=build/ci/bench

ci_bench_periods: bench_periods

ci_edge: edge_check

ci_place: place
	DB=$(RESULTS)/3_place.odb $(PNR_RUN) $(SCRIPTS)/ci_checks.tcl

ci_equiv: equiv

ci_wrapper: wrapper_test

ci_early: $(FLOW_BUILD)/place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $< --out $(SIGNOFF_OUT)/ci_early

ci_layout: $(FLOW_BUILD)/place.def $(FLOW_BUILD)/floorplan.def $(FLOW_BUILD)/place_gp.def
	python3 tests/check_layout.py --def $(FLOW_BUILD)/place.def --floorplan-def $(FLOW_BUILD)/floorplan.def $(CHAINS) $(LAYOUT_MACROS)
	python3 tests/check_pin_order.py --def $(FLOW_BUILD)/place.def
	python3 tests/check_spares.py --def $(FLOW_BUILD)/place.def --clusters $(SPARE_CLUSTERS) $(SPARE_LEF) \
		--floorplan-def $(FLOW_BUILD)/floorplan.def --reference $(FLOW_BUILD)/place_gp.def

ci_layout_tests:
	python3 tests/test_check_layout.py
	python3 tests/test_check_pin_order.py
	python3 tests/test_check_views.py
	python3 tests/test_check_spares.py
	python3 tests/test_scan_order.py
	python3 tests/test_power_accounting.py
	python3 tests/test_memory_activity.py
	@if $(SCAN_METRICS) --def eco/release_1_1/cowlitz_asr.def.xz --order eco/release_1_1/scan_order.tsv.xz \
		> build/ci_scan_metrics_1_1.log 2>&1; then \
		echo "ci: the chain targets passed the release 1.1 layout's 1,932 lockups"; exit 1; \
	else \
		grep '^FAIL lockups' build/ci_scan_metrics_1_1.log || { tail -5 build/ci_scan_metrics_1_1.log; exit 1; }; \
		echo "ci: the chain targets fail the release 1.1 layout, as they must"; \
	fi

ci_vt: $(FLOW_BUILD)/place.def
	python3 tests/check_vt.py $<

# the committed release 1.4 start, which the sign-off's frozen comparison
# reads, unpacked with its digests and checks
ci_next_start: next_start

# The release 1.2 layout rebuilt from the release 1.1 start and the credits
# patch, with the patch's checks and the unit tests of their scripts. No
# later layout needs the patch, so it is outside CI and the sign-off.
.PHONY: release_1_2_checks
release_1_2_checks: $(RELEASE_1_2_DEF)
	python3 tests/test_def_changes.py
	python3 tests/test_eco_cones.py
	python3 tests/test_gds_layers.py
	$(MAKE) --no-print-directory eco_cones eco_changes masks

ci_model:
	python3 tests/check_model.py
	@if python3 tests/check_model.py --no-build --corrupt > build/ci_model_corrupt.log 2>&1; then \
		echo "ci: the model check passed a corrupted trace"; exit 1; \
	else \
		echo "ci: the model check rejected a corrupted trace, as it must"; \
	fi

ci_faults: $(RESULTS)/3_place.odb
	PNR_RUN='$(PNR_RUN)' tests/ci_checks_faults.sh $<

# the derivative's memory wrapper alone, in the team's simulator, and the
# four planted faults that it must catch
WRAPPER_RUN = WRAPPER_SIMULATE='$(call BENCH_SIMULATE,1ns/1ps,asr_sram_2p_tb,)' python3 tests/rf64_wrapper/run_wrapper_test.py
WRAPPER_FAULTS = gate_always_on select_unregistered bank_inverted gate_no_latch
.PHONY: wrapper_test
wrapper_test:
	$(WRAPPER_RUN)
	@for fault in $(WRAPPER_FAULTS); do \
		$(WRAPPER_RUN) --patch tests/faults/rf64_$$fault.patch --expect-fail "WRAPPER FAIL: cycle" || exit 1; \
	done

# edge_check: every tracker entry register changes only on a rising edge of
# clk, which the bench cannot see at the ports
.PHONY: edge_check
EDGE_BUILD ?= build/tb/edge_check
edge_check:
	EDGE_BUILD=$(EDGE_BUILD) python3 tests/edge_check/run_edge_check.py

# bench: the testbench of design.json in Verilator, every run
BENCH_DIR ?= build/ci/bench
DESIGN_FILE ?= design.json
export DESIGN_FILE
design_json = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_FILE)")); print($(1))' 2>/dev/null)
BENCH_TOP = $(call design_json,d["bench"]["top"])
BENCH_SOURCES = $(call design_json," ".join(d["files"] + d["bench"]["files"]))
BENCH_PERIOD = $(call design_json,d["clocks"][0]["period_ns"])
MACRO_MODELS ?= sim/ICGx1_ASAP7_75t_L.v sim/fakeregfile_128x64.v

# the time unit and precision of design.json; a finer precision serves a
# period that is not a whole number of picoseconds
BENCH_TIMESCALE = $(call design_json,d["bench"]["timescale"])

$(BENCH_DIR)/obj/bench: $(DESIGN_FILE) $(BENCH_SOURCES) $(MACRO_MODELS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale $(BENCH_TIMESCALE) -Wno-fatal --top-module $(BENCH_TOP) \
		-Mdir $(BENCH_DIR)/obj -o bench -j 4 $(BENCH_SOURCES) $(MACRO_MODELS) \
		> $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_DIR)/obj/bench
	@failed=0; \
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt; \
	while read -r args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
		start=$$(date +%s); \
		$(BENCH_DIR)/obj/bench $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1 < /dev/null; \
		if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ] && \
				! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $(BENCH_DIR)/$$name.log; then \
			echo "bench: $$name passed in $$(( $$(date +%s) - start )) s"; \
		else \
			echo "bench: $$name FAILED, see $(BENCH_DIR)/$$name.log"; \
			failed=$$((failed + 1)); \
		fi; \
	done < $(BENCH_DIR)/runs.txt; \
	[ $$failed -eq 0 ]

# bench_sim: every run of the bench in the team's simulator, at the same
# period and precision, with logs named as the bench's
BENCH_SIM_DIR ?= build/ci/bench_sim
.PHONY: bench_sim bench_compare bench_periods
bench_sim:
	@mkdir -p $(BENCH_SIM_DIR); failed=0; \
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))' > $(BENCH_SIM_DIR)/runs.txt; \
	while read -r args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
		start=$$(date +%s); \
		if $(call BENCH_SIMULATE,$(BENCH_TIMESCALE),$(BENCH_TOP),$(BENCH_SOURCES) $(MACRO_MODELS) $$args +period_ns=$(BENCH_PERIOD)) \
				> $(BENCH_SIM_DIR)/$$name.log 2>&1 < /dev/null && \
				[ "$$(grep '^BENCH ' $(BENCH_SIM_DIR)/$$name.log)" = "BENCH PASS" ] && \
				! grep -q -E '^ERROR|Assertion failed' $(BENCH_SIM_DIR)/$$name.log; then \
			echo "bench_sim: $$name passed in $$(( $$(date +%s) - start )) s"; \
		else \
			echo "bench_sim: $$name FAILED, see $(BENCH_SIM_DIR)/$$name.log"; \
			grep -m1 -E '^ERROR|^BENCH FAIL' $(BENCH_SIM_DIR)/$$name.log; \
			failed=$$((failed + 1)); \
		fi; \
	done < $(BENCH_SIM_DIR)/runs.txt; \
	[ $$failed -eq 0 ]

# bench_compare: the runs in Verilator and in the team's simulator agree on
# the cycle of every AW and W handshake, the totals and the figures
bench_compare: bench bench_sim
	python3 tests/compare_bench.py --first $(BENCH_DIR) --second $(BENCH_SIM_DIR)

# bench_periods: the whole bench in the team's simulator at 833 ps in 1 ps
# steps and at 833.333 ps in 1 fs steps, and the stop at the start of a run
# given 833.333 ps in 1 ps steps, which cannot be made exactly
BENCH_PERIODS_DIR = build/ci/bench_periods
bench_periods:
	$(MAKE) --no-print-directory bench_sim BENCH_PERIOD=0.833 BENCH_TIMESCALE=1ns/1ps BENCH_SIM_DIR=$(BENCH_PERIODS_DIR)/833ps
	$(MAKE) --no-print-directory bench_sim BENCH_PERIOD=0.833333 BENCH_TIMESCALE=1ns/1fs BENCH_SIM_DIR=$(BENCH_PERIODS_DIR)/833.333ps
	@mkdir -p $(BENCH_PERIODS_DIR); log=$(BENCH_PERIODS_DIR)/inexact.log; \
	if $(call BENCH_SIMULATE,1ns/1ps,$(BENCH_TOP),$(BENCH_SOURCES) $(MACRO_MODELS) +test=workload +seed=1 +period_ns=0.833333) \
			> $$log 2>&1 < /dev/null; then \
		echo "bench_periods: FAIL a run given 833.333 ps in 1 ps steps ended without an error"; exit 1; \
	fi; \
	if grep -q 'clk period 0.833333 ns is not a whole number' $$log && grep -q '^BENCH FAIL: the clocks cannot be made' $$log \
			&& ! grep -q -E '^BENCH PASS|^test workload' $$log; then \
		grep -m1 'is not a whole number' $$log; \
		echo "bench_periods: a run given 833.333 ps in 1 ps steps stopped at its start, as it must"; \
	else \
		echo "bench_periods: FAIL a run given 833.333 ps in 1 ps steps did not stop at its start"; tail -5 $$log; exit 1; \
	fi

# the bench against the release 1.1 RTL, whose 16 stash credits the
# credit-hold check must catch at the 13th beat
BENCH_1_1_DIR = build/bench_1_1
RELEASE_1_1 = 06b215c
BENCH_1_1_RTL = $(call design_json," ".join(d["files"]))
BENCH_1_1_TB = $(call design_json," ".join(d["bench"]["files"]))
bench_1_1:
	rm -rf $(BENCH_1_1_DIR)
	mkdir -p $(BENCH_1_1_DIR)/rtl
	for file in $(BENCH_1_1_RTL); do git show $(RELEASE_1_1):$$file > $(BENCH_1_1_DIR)/$$file || exit 1; done
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module $(BENCH_TOP) \
		-Mdir $(BENCH_1_1_DIR)/obj -o bench -j 4 $(addprefix $(BENCH_1_1_DIR)/,$(BENCH_1_1_RTL)) \
		$(BENCH_1_1_TB) $(MACRO_MODELS) > $(BENCH_1_1_DIR)/build.log 2>&1 || { tail -30 $(BENCH_1_1_DIR)/build.log; exit 1; }
	$(BENCH_1_1_DIR)/obj/bench +test=stash_rate +seed=12 +period_ns=$(BENCH_PERIOD) > $(BENCH_1_1_DIR)/stash_rate.log 2>&1 < /dev/null; \
	if grep -q 'beat 13 on st_valid at cycle .* with the credits held' $(BENCH_1_1_DIR)/stash_rate.log; then \
		grep -m1 'beat 13 on st_valid' $(BENCH_1_1_DIR)/stash_rate.log; \
		echo "bench_1_1: the release 1.1 RTL fails the credit hold at the 13th beat, as it must"; \
	else \
		echo "bench_1_1: FAIL the release 1.1 RTL was not caught at the 13th beat"; tail -5 $(BENCH_1_1_DIR)/stash_rate.log; exit 1; \
	fi
.PHONY: bench_1_1

# signoff: the command on the final layout, then the project's own checks
# the views come first, since the sign-off command compares them with the
# committed ones
# both designs, the base and then the derivative, each with every step
SIGNOFF_STEPS = views run layout scan vt clock scan_shift reset_x
SIGNOFF_DESIGNS ?= base rf64
signoff:
	@failed=""; \
	for design in $(SIGNOFF_DESIGNS); do \
		echo "signoff: design $$design"; \
		$(MAKE) --no-print-directory DESIGN=$$design signoff_design || failed="$$failed $$design"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: every design passed"

.PHONY: signoff_design
signoff_design:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "signoff $(DESIGN): $$step"; \
		$(MAKE) --no-print-directory signoff_$$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff $(DESIGN): FAILED:$$failed"; exit 1; fi; \
	echo "signoff $(DESIGN): every step passed"

.PHONY: signoff_run signoff_layout signoff_scan signoff_vt signoff_clock signoff_scan_shift signoff_reset_x signoff_views

# RELEASE=1 runs the command's release bars, under which no pending row may
# stand; RECORD=1 writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS = -D flow=$(FLOW_BUILD) $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)
signoff_run: $(FINAL_DEF) $(FINAL_GDS) $(VIEWS)/SHA256SUMS $(FLOW_NETLIST) $(NEXT_START_DB) \
		$(FLOW_BUILD)/floorplan.def $(FLOW_BUILD)/place_gp.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff_layout: $(FINAL_DEF) $(FLOW_BUILD)/floorplan.def $(FLOW_BUILD)/place_gp.def
	python3 tests/check_layout.py --def $(FINAL_DEF) --floorplan-def $(FLOW_BUILD)/floorplan.def $(LAYOUT_CHAINS) $(LAYOUT_MACROS)
	python3 tests/check_pin_order.py --def $(FINAL_DEF)
	$(MAKE) --no-print-directory spare_check

# spare clusters on the routed DEF as it stands, with no rebuild, so that a
# damaged copy of the layout can be judged; every spare is unused, with its
# inputs tied and its outputs open
SPARE_DEF ?= $(FINAL_DEF)
SPARE_FLOORPLAN ?= $(FLOW_BUILD)/floorplan.def
SPARE_REFERENCE ?= $(FLOW_BUILD)/place_gp.def
.PHONY: spare_check
spare_check:
	python3 tests/check_spares.py --def $(SPARE_DEF) --clusters $(SPARE_CLUSTERS) $(SPARE_LEF) \
		--floorplan-def $(SPARE_FLOORPLAN) --reference $(SPARE_REFERENCE)

# release 1.3's chain targets: at most 600 lockup latches (under a third of
# release 1.2's 1,932), and a routed scan wire length (the nets that join SI
# pins) at most 10% above release 1.2's, measured on its routed DEF by the
# same script (runs/lockup_baseline.rst)
SCAN_MAX_LOCKUPS = 600
SCAN_BASELINE_WIRE_UM = 134611.1
SCAN_METRICS = python3 $(SCRIPTS)/scan_metrics.py --max-lockups $(SCAN_MAX_LOCKUPS) \
	--baseline-wire $(SCAN_BASELINE_WIRE_UM) --wire-margin 0.10
signoff_scan: $(FINAL_DEF)
	$(SCAN_METRICS) --def $(FINAL_DEF) --order $(REPORTS)/scan_order.tsv --json $(FLOW_BUILD)/scan_metrics.json

signoff_vt: $(FINAL_DEF)
	python3 tests/check_vt.py $<

# port-register skew on the routed layout in func mode, one session a corner;
# CLOCK_SPEF_DIR may name a sign-off run's parasitics folder of this layout
CLOCK_CHECK_DIR ?= $(FLOW_BUILD)/clock_check
CLOCK_SPEF_DIR ?= $(CLOCK_CHECK_DIR)
CLOCK_CORNERS = SS TT FF
$(CLOCK_CHECK_DIR)/%.spef: $(HANDOFF_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	DB=$< SPEF=$@ $(PNR_RUN) $(SCRIPTS)/extract.tcl > $(@:.spef=_extract.log) 2>&1 || \
		{ tail -20 $(@:.spef=_extract.log); rm -f $@; exit 1; }

signoff_clock: $(FINAL_DEF) $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_SPEF_DIR)/$(corner).spef)
	@mkdir -p $(CLOCK_CHECK_DIR); failed=0; \
	for corner in $(CLOCK_CORNERS); do \
		log=$(CLOCK_CHECK_DIR)/$$corner.log; \
		DB=$(HANDOFF_RESULTS)/6_final.odb MODE=func CORNER=$$corner SPEF=$(CLOCK_SPEF_DIR)/$$corner.spef \
			CLOCK_REPORT=$(CLOCK_CHECK_DIR)/$$corner.tsv $(PNR_RUN) $(SCRIPTS)/clock_check.tcl > $$log 2>&1 || failed=1; \
		grep -E '^(corner|group|ports|macros|all|early|late|PASS|FAIL)' $$log || \
			{ echo "FAIL clock_report: no report in $$log"; tail -5 $$log; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]

# setup and hold from scan_en at the scan-enable and test-enable pins in
# shift mode, one session a corner, on the parasitics of a sign-off run of
# this layout (SIGNOFF_RUN); figures for the integration notes
SCAN_ENABLE_DIR ?= $(FLOW_BUILD)/scan_enable
.PHONY: scan_enable_timing
scan_enable_timing: $(FINAL_DEF)
	@mkdir -p $(SCAN_ENABLE_DIR); for corner in $(CLOCK_CORNERS); do \
		log=$(SCAN_ENABLE_DIR)/$$corner.log; \
		DB=$(HANDOFF_RESULTS)/6_final.odb MODE=shift CORNER=$$corner SPEF=$(SIGNOFF_RUN)/parasitics/$$corner.spef \
			CLOCK_TREE_BUILT=1 $(PNR_RUN) $(SCRIPTS)/scan_enable_timing.tcl > $$log 2>&1; status=$$?; \
		grep '^scan_enable' $$log || echo "FAIL scan_enable_timing: no figures in $$log"; \
		[ $$status -eq 0 ] && grep -q '^scan_enable' $$log || exit 1; \
	done

# the block's part of the one-period bound on the reset paths, in func mode
# at SS, TT and FF, on the same parasitics; figures for the integration notes
.PHONY: reset_paths
reset_paths: $(FINAL_DEF)
	@mkdir -p $(SCAN_ENABLE_DIR); for corner in $(CLOCK_CORNERS); do \
		log=$(SCAN_ENABLE_DIR)/reset_$$corner.log; \
		DB=$(HANDOFF_RESULTS)/6_final.odb MODE=func CORNER=$$corner SPEF=$(SIGNOFF_RUN)/parasitics/$$corner.spef \
			CLOCK_TREE_BUILT=1 $(PNR_RUN) $(SCRIPTS)/reset_paths.tcl > $$log 2>&1; status=$$?; \
		grep '^reset_paths' $$log || echo "FAIL reset_paths: no figures in $$log"; \
		[ $$status -eq 0 ] && grep -q '^reset_paths' $$log || exit 1; \
	done

$(FINAL_NETLIST): $(FINAL_DEF)
	mkdir -p $(dir $@)
	DB=$(HANDOFF_RESULTS)/6_final.odb NETLIST=$@ $(PNR_RUN) $(SCRIPTS)/write_netlist.tcl

signoff_scan_shift: $(FINAL_NETLIST)
	SIMULATOR='$(SIMULATOR)' python3 tests/scan_shift/run_scan_shift.py --netlist $< --chains $(REPORTS)/scan_chains.tsv \
		--macro $(MACRO_CELL) --macro-model sim/$(MACRO_CELL).v --out $(SIGNOFF_OUT)/scan_shift

signoff_views: views

XCHECK_BUILD ?= build/tb/xcheck

signoff_reset_x:
	SIMULATOR='$(SIMULATOR)' XCHECK_BUILD=$(XCHECK_BUILD) python3 tests/reset_xcheck.py

# the same check on the routed layout before the timing ECO, which is the
# tree step's own result
tree_skew:
	$(MAKE) --no-print-directory signoff_clock HANDOFF_VARIANT=base CLOCK_CHECK_DIR=$(FLOW_BUILD)/tree_skew
.PHONY: tree_skew

# clock tree figures at SS, TT and FF, one session a corner, on the parasitics
# of the port-register skew check
.PHONY: clock_tree
clock_tree: $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_SPEF_DIR)/$(corner).spef)
	@mkdir -p $(CLOCK_CHECK_DIR); for corner in $(CLOCK_CORNERS); do \
		log=$(CLOCK_CHECK_DIR)/tree_$$corner.log; \
		DB=$(HANDOFF_RESULTS)/6_final.odb MODE=func CORNER=$$corner SPEF=$(CLOCK_SPEF_DIR)/$$corner.spef \
			$(PNR_RUN) $(SCRIPTS)/clock_tree.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
		grep '^clock_tree' $$log || { echo "FAIL clock_tree: no figures in $$log"; exit 1; }; \
	done
