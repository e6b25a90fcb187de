# 100 MHZ SPEED GRADE CHECKS
# The checks of the other levels, on the grade's own layout, netlists and constraints, with results
# in a folder of their own.
FAST_CHECKS_DIR = build/checks_fast
FAST_SIGNOFF_OUT = build/signoff/$(FAST)
# The grade has revision A's die and grid, so the drop analysis takes revision A's feed points.
FAST_POWER_SOURCES = $(POWER_SOURCES)

.PHONY: fast-equiv fast-equiv-final fast-signoff-early fast-check-floorplan fast-check-floorplan-fault fast-check-scan \
	fast-check-scan-fault fast-check-xprop fast-check-xprop-fault fast-clock-report fast-clock-report-fault \
	fast-power-sources fast-power-sources-fault fast-checks fast-signoff fast-test handoff-fast handoff-check-fault-fast \
	fast-bench-trials fast-bench-trials-fault

# EQUIVALENCE
# The placed and the final netlist against the grade's RTL.
fast-equiv: $(SRAM_LIBS) fast-src
	test -f $(FAST_BUILD)/2_place.v || { echo "fast-equiv: $(FAST_BUILD)/2_place.v is missing; run make fast-place first"; exit 1; }
	$(EQUIV) --netlist $(FAST_BUILD)/2_place.v --stages $(FAST_SYNTH_DIR)/stages --work $(FAST_CHECKS_DIR)/equiv/place \
		$(FAST_RTL_FILES)

fast-equiv-final: fast-final
	$(EQUIV) --netlist $(FAST_BUILD)/6_final.v --stages $(FAST_SYNTH_DIR)/stages --work $(FAST_CHECKS_DIR)/equiv/final \
		$(FAST_RTL_FILES)

# DESIGN FILE
# The grade's design file names its own constraints and the 10.0 ns core period.
FAST_DESIGN = build/designs/$(FAST).json
$(FAST_DESIGN): $(FAST_SRC)/.patched scripts/level_design.py
	$(PYTHON) scripts/level_design.py --design $(FAST_SRC)/design.json --sdc $(FAST_FUNC_SDC) --period clk=$(FAST_PERIOD) --out $@

# BENCH
# The release 1.1 bench on the grade's RTL, as the test command runs the frozen one.
fast-test: $(FAST_DESIGN)
	signoff run $(FAST_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff-bench-fast

# EARLY SIGN-OFF
fast-signoff-early: $(FAST_DESIGN)
	test -f $(FAST_BUILD)/2_place.def || { echo "fast-signoff-early: $(FAST_BUILD)/2_place.def is missing; run make fast-place first"; exit 1; }
	signoff run $(FAST_CONFIG) --early $(FAST_BUILD)/2_place.def --out build/signoff-early-fast -j $(THREADS)

# FLOORPLAN AND SCAN CHECK
# Revision A's outline with every pin of both edges where revision B's final layout has it. CI checks
# the placed layout, sign-off the final one.
FAST_FLOORPLAN_DEF ?= $(FAST_BUILD)/6_final.def
FAST_PIN_REFERENCE ?= $(ECO_BUILD)/6_final.def
FAST_CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --fast --pin-reference $(FAST_PIN_REFERENCE) \
	--netlist $(FAST_SYNTH) --limits signoff/$(FAST).limits.toml

fast-check-floorplan:
	$(FAST_CHECK_FLOORPLAN) --def $(FAST_FLOORPLAN_DEF) --settings $(FAST_FLOW)/setup.tcl

# Each copy of the layout, or of the grade's settings, carries one planted fault, and the check
# must fail on it for the stated reason.
FAST_FAULT_DIR = $(FAST_CHECKS_DIR)/floorplan_fault
fast-check-floorplan-fault:
	test -f $(FAST_FLOORPLAN_DEF) || { echo "fast-check-floorplan-fault: $(FAST_FLOORPLAN_DEF) is missing"; exit 1; }
	rm -rf $(FAST_FAULT_DIR)
	mkdir -p $(FAST_FAULT_DIR)
	$(PYTHON) tests/cases/floorplan_faults.py --fast --def $(FAST_FLOORPLAN_DEF) --settings $(FAST_FLOW)/setup.tcl \
		--out $(FAST_FAULT_DIR)
	@set -e; for fault in $(FAST_FAULT_DIR)/*.def; do \
		name=$$(basename $$fault .def); base=$(FAST_FAULT_DIR)/$$name; \
		settings=$$base.tcl; test -f $$settings || settings=$(FAST_FLOW)/setup.tcl; \
		if $(FAST_CHECK_FLOORPLAN) --def $$fault --settings $$settings > $$base.log; then \
			echo "fast-check-floorplan-fault: $$name was not caught"; exit 1; \
		fi; \
		grep -qE "FAIL: $$(cat $$base.expect)" $$base.log || \
			{ echo "fast-check-floorplan-fault: $$name failed for another reason"; cat $$base.log; exit 1; }; \
		echo "fast-check-floorplan-fault: $$name caught: $$(grep -m1 -E "FAIL: $$(cat $$base.expect)" $$base.log | cut -c1-160)"; \
	done

# SCAN SHIFT AND RESET CHECK
# Scan on the final netlist, and the reset check on the grade's synthesis and RTL.
fast-check-scan: fast-final
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(FAST_BUILD)/6_final.v CHECKS_DIR=$(FAST_CHECKS_DIR)

fast-check-scan-fault: fast-final
	$(MAKE) --no-print-directory check-scan-fault SCAN_NETLIST=$(FAST_BUILD)/6_final.v CHECKS_DIR=$(FAST_CHECKS_DIR)

fast-check-xprop: fast-src
	$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$(FAST_BUILD)/6_final.v CHECKS_DIR=$(FAST_CHECKS_DIR) \
		RTL_FILES="$(FAST_RTL_FILES)"

fast-check-xprop-fault: fast-src
	$(MAKE) --no-print-directory check-xprop-fault CHECKS_DIR=$(FAST_CHECKS_DIR) RTL_FILES="$(FAST_RTL_FILES)" \
		XPROP_FAULT_FILE=$(FAST_SRC)/$(XPROP_FAULT_FILE)

# CLOCK FIGURES
fast-clock-report: fast-final
	mkdir -p $(FAST_CHECKS_DIR)/clock
	CLOCK_DEF=$(FAST_BUILD)/6_final.def CLOCK_OUT=$(FAST_CHECKS_DIR)/clock CLOCK_SDC=$(FAST_FUNC_SDC) SRAM_VIEWS=$(SRAM_VIEWS) \
		CLOCK_MAX_LATENCY=$(CLOCK_MAX_LATENCY) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
		bash -o pipefail -c '$(PNR) scripts/clock_report.tcl 2>&1 | tee $(FAST_CHECKS_DIR)/clock/clock_report.log'

fast-clock-report-fault: fast-clock-report
	$(call clock_report_fault,$@,$(FAST_BUILD)/6_final.def,$(FAST_CHECKS_DIR)/clock,$(FAST_FUNC_SDC),$(FAST_CHECKS_DIR)/clock_fault)

# POWER SOURCES
fast-power-sources: fast-final
	mkdir -p $(FAST_CHECKS_DIR)
	$(PYTHON) scripts/power_sources.py --def $(FAST_BUILD)/6_final.def --out $(FAST_CHECKS_DIR)/power_sources.toml
	cmp $(FAST_CHECKS_DIR)/power_sources.toml $(FAST_POWER_SOURCES) || { echo "fast-power-sources:" \
		"$(FAST_POWER_SOURCES) differs from the final DEF's straps; copy $(FAST_CHECKS_DIR)/power_sources.toml over it"; exit 1; }

fast-power-sources-fault: fast-power-sources
	$(call power_sources_fault,$@,$(FAST_BUILD)/6_final.def,$(FAST_POWER_SOURCES),$(FAST_CHECKS_DIR)/power_sources_fault)

# BENCH TRIALS
# The locked bench's ring, reset and configuration runs on the grade's RTL and on two trial changes
# of it, at 10.0 ns, 10.04 ns and 12.5 ns, with the ring port of each trial compared frame by frame
# with the unchanged RTL's (run record fast_bench). The results must equal those recorded in
# tests/fast_bench/expected.txt; the fault test gives it a copy with one result changed.
FAST_TRIALS_DIR = build/fast_trials
FAST_TRIALS = release_1_1=none flag17=tests/fast_bench/flag17.patch ring_abort=tests/fast_bench/ring_abort.patch
FAST_TRIAL_TESTS = ring resets config short_resets
FAST_TRIAL_PERIODS = 10 10.04 12.5
FAST_TRIAL_TIMEOUT = 600
# $(call fast_bench_trials,out folder,expected results)
fast_bench_trials = $(PYTHON) scripts/bench_trials.py --src $(FAST_SRC) --bench-list tb/bench.f \
	--monitor tests/fast_bench/trial_monitor.sv --sim "$(TRIAL_SIM)" --out $(1) --expect $(2) \
	$(foreach trial,$(FAST_TRIALS),--trial $(trial)) $(foreach test,$(FAST_TRIAL_TESTS),--test $(test)) \
	$(foreach period,$(FAST_TRIAL_PERIODS),--period $(period)) --timeout $(FAST_TRIAL_TIMEOUT) --jobs $(CHECK_THREADS)

fast-bench-trials: fast-src
	$(call fast_bench_trials,$(FAST_TRIALS_DIR),tests/fast_bench/expected.txt)

fast-bench-trials-fault: fast-src
	mkdir -p $(FAST_TRIALS_DIR)_fault
	sed 's/^run release_1_1 test=ring period=10 FAIL$$/run release_1_1 test=ring period=10 PASS/' \
		tests/fast_bench/expected.txt > $(FAST_TRIALS_DIR)_fault/expected.txt
	! cmp -s tests/fast_bench/expected.txt $(FAST_TRIALS_DIR)_fault/expected.txt || \
		{ echo "fast-bench-trials-fault: the planted result was not found in the expected results"; exit 1; }
	if $(call fast_bench_trials,$(FAST_TRIALS_DIR)_fault/run,$(FAST_TRIALS_DIR)_fault/expected.txt) \
		> $(FAST_TRIALS_DIR)_fault/trials.log 2>&1; then \
		echo "fast-bench-trials-fault: a changed expected result was not caught"; exit 1; fi
	grep -q "expected, not seen: run release_1_1 test=ring period=10 PASS" $(FAST_TRIALS_DIR)_fault/trials.log || \
		{ echo "fast-bench-trials-fault: the run failed for another reason"; tail -5 $(FAST_TRIALS_DIR)_fault/trials.log; exit 1; }
	echo "fast-bench-trials-fault: caught: $$(grep -m1 'expected, not seen' $(FAST_TRIALS_DIR)_fault/trials.log)"

# WHOLE SIGN-OFF
# The sign-off command, then the project's own checks on the same layout. Revision B's final
# layout is built too, as the reference of the pins.
fast-signoff: fast-gds fast-power-sources eco-final $(FAST_DESIGN)
	mkdir -p $(FAST_SIGNOFF_OUT)
	status=0; \
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(FAST_SIGNOFF_OUT) > build/signoff_$(FAST).log 2>&1 || status=1; \
	tail -3 build/signoff_$(FAST).log; \
	tail -1 build/signoff_$(FAST).log | grep -q "^SIGNOFF PASS" || status=1; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	exit $$status

fast-checks: fast-final
	status=0; \
	$(MAKE) --no-print-directory fast-check-scan || status=1; \
	$(MAKE) --no-print-directory fast-check-xprop || status=1; \
	$(MAKE) --no-print-directory fast-clock-report || status=1; \
	$(MAKE) --no-print-directory fast-check-floorplan || status=1; \
	$(MAKE) --no-print-directory fast-check-floorplan-fault || status=1; \
	$(MAKE) --no-print-directory fast-equiv-final || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The views and read-backs of flow/handoff.mk, against the grade's synthesis. The grade's abstract
# has no reference revision; its pins are held to revision B's in the DEF by the floorplan check,
# and the abstract to the DEF by the LEF read-back.
HANDOFF_LAYOUT_fast ?= $(FAST_BUILD)
HANDOFF_DIR_fast ?= $(FAST_BUILD)/handoff
HANDOFF_SDC_fast_func = $(FAST_FUNC_SDC)
HANDOFF_SDC_fast_shift = $(FAST_SHIFT_SDC)
HANDOFF_BUILDS_fast = $(if $(filter $(FAST_BUILD),$(HANDOFF_LAYOUT_fast)),fast-gds)
FAST_HANDOFF = $(MAKE) --no-print-directory -j 1 HANDOFF_REVISION=fast THREADS=$(HANDOFF_THREADS) \
	HANDOFF_SYNTH=$(FAST_SYNTH) HANDOFF_SCRIPT_INPUTS="$(HANDOFF_SCRIPT_INPUTS) eco/constraints"

handoff-fast: $(HANDOFF_BUILDS_fast) $(SRAM_LIBS)
	$(FAST_HANDOFF) handoff-views

handoff-check-fault-fast: $(HANDOFF_BUILDS_fast) $(SRAM_LIBS)
	$(FAST_HANDOFF) handoff-faults HANDOFF_FAULT_READS="$(COMPACT_HANDOFF_FAULTS)" HANDOFF_CONTROL_READS=
