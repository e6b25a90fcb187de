# 100 MHZ SPEED GRADE CHECKS
# The checks of the other levels, on the grade's own layout, netlists and constraints, with results
# in a folder of their own. From release 1.5 the grade signs off the layout of its functional ECO
# (eco/release_1_5), so the checks of the final layout read that one. A check never builds the
# layout that it reads (layout_built).
FAST_CHECKS_DIR = build/checks_fast
FAST_FINAL = $(FAST15_BUILD)/6_final
FAST_SIGNOFF_OUT = build/signoff/$(FAST)
# The grade has revision A's die and grid, so the drop analysis takes revision A's feed points.
FAST_POWER_SOURCES = $(POWER_SOURCES)

.PHONY: fast-equiv fast-equiv-final fast-signoff-early fast-check-floorplan fast-check-floorplan-fault fast-check-scan \
	fast-check-scan-fault fast-check-xprop fast-check-xprop-fault fast-clock-report fast-clock-report-fault \
	fast-power-sources fast-power-sources-fault fast-checks fast-test handoff-fast handoff-check-fault-fast

# EQUIVALENCE
# The placed netlist of release 1.4 against the grade's release 1.4 RTL, and the ECO's final netlist
# against the changed RTL.
fast-equiv: $(SRAM_LIBS) fast-src
	test -f $(FAST_BUILD)/2_place.v || { echo "fast-equiv: $(FAST_BUILD)/2_place.v is missing; run make fast-place first"; exit 1; }
	$(EQUIV) --netlist $(FAST_BUILD)/2_place.v --stages $(FAST_SYNTH_DIR)/stages --work $(FAST_CHECKS_DIR)/equiv/place \
		$(FAST_RTL_FILES)

fast-equiv-final: $(SRAM_LIBS) fast15-src
	$(call layout_built,$@,$(FAST_FINAL).v,fast15-final)
	$(call layout_built,$@,$(FAST15_SYNTH),fast15-synth)
	$(EQUIV) --netlist $(FAST_FINAL).v --stages $(FAST15_SYNTH_DIR)/stages --work $(FAST_CHECKS_DIR)/equiv/final \
		$(FAST15_RTL_FILES)

# DESIGN FILE
# The grade's design file names its own constraints, the 10.0 ns core period and the release 1.5 RTL.
FAST_DESIGN = build/designs/$(FAST).json
$(FAST_DESIGN): $(FAST15_SRC)/.patched scripts/level_design.py
	$(PYTHON) scripts/level_design.py --design $(FAST15_SRC)/design.json --sdc $(FAST_FUNC_SDC) --period clk=$(FAST_PERIOD) \
		--bench-define FLAG_HOLD_CYCLES=21 --bench-define RING_PERIOD_LOW_NS=20.0 --bench-define RING_PERIOD_HIGH_NS=50.0 --out $@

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
# the placed layout of release 1.4, sign-off the ECO's final one.
FAST_FLOORPLAN_DEF ?= $(FAST_FINAL).def
FAST_FLOORPLAN_NETLIST = $(if $(filter $(FAST_BUILD)/%,$(FAST_FLOORPLAN_DEF)),$(FAST_SYNTH),$(FAST15_SYNTH))
FAST_PIN_REFERENCE ?= $(ECO_BUILD)/6_final.def
FAST_CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --fast --pin-reference $(FAST_PIN_REFERENCE) \
	--netlist $(FAST_FLOORPLAN_NETLIST) --limits signoff/$(FAST).limits.toml

fast-check-floorplan:
	$(call layout_built,$@,$(FAST_FLOORPLAN_DEF),$(if $(filter $(FAST_BUILD)/%,$(FAST_FLOORPLAN_DEF)),fast-place,fast15-final))
	$(call layout_built,$@,$(FAST_PIN_REFERENCE),eco-final)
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
# Scan on the final netlist, and the reset check on that netlist and the changed RTL.
fast-check-scan:
	$(call layout_built,$@,$(FAST_FINAL).v,fast15-final)
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(FAST_FINAL).v CHECKS_DIR=$(FAST_CHECKS_DIR)

fast-check-scan-fault:
	$(call layout_built,$@,$(FAST_FINAL).v,fast15-final)
	$(MAKE) --no-print-directory check-scan-fault SCAN_NETLIST=$(FAST_FINAL).v CHECKS_DIR=$(FAST_CHECKS_DIR)

fast-check-xprop: fast15-src
	$(call layout_built,$@,$(FAST_FINAL).v,fast15-final)
	$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$(FAST_FINAL).v CHECKS_DIR=$(FAST_CHECKS_DIR) \
		RTL_FILES="$(FAST15_RTL_FILES)"

fast-check-xprop-fault: fast15-src
	$(MAKE) --no-print-directory check-xprop-fault CHECKS_DIR=$(FAST_CHECKS_DIR) RTL_FILES="$(FAST15_RTL_FILES)" \
		XPROP_FAULT_FILE=$(FAST15_SRC)/$(XPROP_FAULT_FILE)

# CLOCK FIGURES
# The ECO's new flag-hold bit is reported as a group of its own (fast15-clock-report-start gives the
# start's figures).
fast-clock-report:
	$(call layout_built,$@,$(FAST_FINAL).def,fast15-final)
	mkdir -p $(FAST_CHECKS_DIR)/clock
	CLOCK_DEF=$(FAST_FINAL).def CLOCK_OUT=$(FAST_CHECKS_DIR)/clock CLOCK_SDC=$(FAST_FUNC_SDC) SRAM_VIEWS=$(SRAM_VIEWS) \
		CLOCK_GROUP_PATTERN='$(FAST15_NEW_REGISTERS)' CLOCK_GROUP_LABEL=changed \
		CLOCK_MAX_LATENCY=$(CLOCK_MAX_LATENCY) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
		bash -o pipefail -c '$(PNR) scripts/clock_report.tcl 2>&1 | tee $(FAST_CHECKS_DIR)/clock/clock_report.log'

fast-clock-report-fault: fast-clock-report
	$(call clock_report_fault,$@,$(FAST_FINAL).def,$(FAST_CHECKS_DIR)/clock,$(FAST_FUNC_SDC),$(FAST_CHECKS_DIR)/clock_fault)

# POWER SOURCES
# The ECO must leave the grid's feed points as revision A's.
fast-power-sources:
	$(call layout_built,$@,$(FAST_FINAL).def,fast15-final)
	mkdir -p $(FAST_CHECKS_DIR)
	$(PYTHON) scripts/power_sources.py --def $(FAST_FINAL).def --out $(FAST_CHECKS_DIR)/power_sources.toml
	cmp $(FAST_CHECKS_DIR)/power_sources.toml $(FAST_POWER_SOURCES) || { echo "fast-power-sources:" \
		"$(FAST_POWER_SOURCES) differs from the final DEF's straps"; exit 1; }

fast-power-sources-fault: fast-power-sources
	$(call power_sources_fault,$@,$(FAST_FINAL).def,$(FAST_POWER_SOURCES),$(FAST_CHECKS_DIR)/power_sources_fault)

fast-checks:
	status=0; \
	$(MAKE) --no-print-directory fast-check-scan || status=1; \
	$(MAKE) --no-print-directory fast-check-xprop || status=1; \
	$(MAKE) --no-print-directory fast-clock-report || status=1; \
	$(MAKE) --no-print-directory fast-check-floorplan || status=1; \
	$(MAKE) --no-print-directory fast-check-floorplan-fault || status=1; \
	$(MAKE) --no-print-directory fast-equiv-final || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The views and read-backs of flow/handoff.mk, of the ECO's layout against the changed RTL's
# synthesis. The grade's abstract has no reference revision; its pins are held to revision B's in
# the DEF by the floorplan check, and the abstract to the DEF by the LEF read-back. Neither target
# builds the layout.
HANDOFF_LAYOUT_fast ?= $(FAST15_BUILD)
HANDOFF_DIR_fast ?= $(FAST15_BUILD)/handoff
HANDOFF_SDC_fast_func = $(FAST_FUNC_SDC)
HANDOFF_SDC_fast_shift = $(FAST_SHIFT_SDC)
FAST_HANDOFF = $(MAKE) --no-print-directory -j 1 HANDOFF_REVISION=fast THREADS=$(HANDOFF_THREADS) \
	HANDOFF_SYNTH=$(FAST15_SYNTH) HANDOFF_SCRIPT_INPUTS="$(HANDOFF_SCRIPT_INPUTS) eco/constraints"

handoff-fast: $(SRAM_LIBS)
	$(call layout_built,$@,$(HANDOFF_LAYOUT_fast)/6_final.gds,fast15-gds)
	$(FAST_HANDOFF) handoff-views

handoff-check-fault-fast: $(SRAM_LIBS)
	$(call layout_built,$@,$(HANDOFF_LAYOUT_fast)/6_final.gds,fast15-gds)
	$(FAST_HANDOFF) handoff-faults HANDOFF_FAULT_READS="$(COMPACT_HANDOFF_FAULTS)" HANDOFF_CONTROL_READS=
