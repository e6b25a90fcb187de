# COMPACT DERIVATIVE CHECKS
# The checks of the other levels, on the compact's own layout, netlists and constraints. Their
# results go to a folder of their own, so that they never overwrite revision A's.
COMPACT_CHECKS_DIR = build/checks_compact
COMPACT_SIGNOFF_OUT = build/signoff/$(COMPACT)
COMPACT_POWER_SOURCES = signoff/$(COMPACT)_power.toml

.PHONY: compact-equiv compact-signoff-early compact-check-floorplan compact-check-floorplan-fault compact-check-scan \
	compact-check-scan-fault compact-check-xprop compact-check-xprop-fault compact-clock-report compact-clock-report-fault \
	compact-power-sources compact-power-sources-fault compact-checks handoff-compact handoff-check-fault-compact

# EQUIVALENCE
# The placed netlist against the release 1.1 RTL.
compact-equiv: $(SRAM_LIBS) release11-src
	test -f $(COMPACT_BUILD)/2_place.v || { echo "compact-equiv: $(COMPACT_BUILD)/2_place.v is missing; run make compact-place first"; exit 1; }
	$(EQUIV) --netlist $(COMPACT_BUILD)/2_place.v --stages $(COMPACT_SYNTH_DIR)/stages --work $(COMPACT_CHECKS_DIR)/equiv/place \
		$(COMPACT_RTL_FILES)

# DESIGN FILE
# The release copy's design file names revision A's functional constraints, so the compact's
# sign-off reads a copy that names its own.
COMPACT_DESIGN = build/designs/$(COMPACT).json
$(COMPACT_DESIGN): $(RELEASE11_SRC)/.patched scripts/level_design.py
	$(PYTHON) scripts/level_design.py --design $(RELEASE11_SRC)/design.json --sdc $(COMPACT_FUNC_SDC) \
		--bench-define FLAG_HOLD_CYCLES=16 --bench-define RING_PERIOD_LOW_NS=25.0 --bench-define RING_PERIOD_HIGH_NS=50.0 --out $@

# EARLY SIGN-OFF
compact-signoff-early: $(COMPACT_DESIGN)
	test -f $(COMPACT_BUILD)/2_place.def || { echo "compact-signoff-early: $(COMPACT_BUILD)/2_place.def is missing; run make compact-place first"; exit 1; }
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_BUILD)/2_place.def --out build/signoff-early-compact -j $(THREADS)

# FLOORPLAN AND SCAN CHECK
# The compact keeps revision B's south row, so revision B's final layout is the reference for every
# south pin. CI checks the placed layout, sign-off the final one.
COMPACT_FLOORPLAN_DEF ?= $(COMPACT_BUILD)/6_final.def
COMPACT_SOUTH_REFERENCE ?= $(ECO_BUILD)/6_final.def
COMPACT_CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --compact --south-reference $(COMPACT_SOUTH_REFERENCE) \
	--netlist $(COMPACT_SYNTH) --limits signoff/$(COMPACT).limits.toml

compact-check-floorplan:
	$(call layout_built,$@,$(COMPACT_FLOORPLAN_DEF),compact-final)
	$(COMPACT_CHECK_FLOORPLAN) --def $(COMPACT_FLOORPLAN_DEF) --settings $(COMPACT_FLOW)/setup.tcl

# Each copy of the layout, or of the compact's settings, carries one planted fault, and the check
# must fail on it for the stated reason.
COMPACT_FAULT_DIR = $(COMPACT_CHECKS_DIR)/floorplan_fault
compact-check-floorplan-fault:
	test -f $(COMPACT_FLOORPLAN_DEF) || { echo "compact-check-floorplan-fault: $(COMPACT_FLOORPLAN_DEF) is missing"; exit 1; }
	rm -rf $(COMPACT_FAULT_DIR)
	mkdir -p $(COMPACT_FAULT_DIR)
	$(PYTHON) tests/cases/floorplan_faults.py --compact --def $(COMPACT_FLOORPLAN_DEF) --settings $(COMPACT_FLOW)/setup.tcl \
		--out $(COMPACT_FAULT_DIR)
	@set -e; for fault in $(COMPACT_FAULT_DIR)/*.def; do \
		name=$$(basename $$fault .def); base=$(COMPACT_FAULT_DIR)/$$name; \
		settings=$$base.tcl; test -f $$settings || settings=$(COMPACT_FLOW)/setup.tcl; \
		if $(COMPACT_CHECK_FLOORPLAN) --def $$fault --settings $$settings > $$base.log; then \
			echo "compact-check-floorplan-fault: $$name was not caught"; exit 1; \
		fi; \
		grep -qE "FAIL: $$(cat $$base.expect)" $$base.log || \
			{ echo "compact-check-floorplan-fault: $$name failed for another reason"; cat $$base.log; exit 1; }; \
		echo "compact-check-floorplan-fault: $$name caught: $$(grep -m1 -E "FAIL: $$(cat $$base.expect)" $$base.log | cut -c1-160)"; \
	done

# SCAN SHIFT AND RESET CHECK
# Scan on the final netlist, and the reset check on the compact's synthesis and the release 1.1 RTL.
compact-check-scan:
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(COMPACT_BUILD)/6_final.v CHECKS_DIR=$(COMPACT_CHECKS_DIR)

compact-check-scan-fault:
	$(MAKE) --no-print-directory check-scan-fault SCAN_NETLIST=$(COMPACT_BUILD)/6_final.v CHECKS_DIR=$(COMPACT_CHECKS_DIR)

compact-check-xprop: release11-src
	$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$(COMPACT_SYNTH) CHECKS_DIR=$(COMPACT_CHECKS_DIR) \
		RTL_FILES="$(COMPACT_RTL_FILES)"

compact-check-xprop-fault: release11-src
	$(MAKE) --no-print-directory check-xprop-fault CHECKS_DIR=$(COMPACT_CHECKS_DIR) RTL_FILES="$(COMPACT_RTL_FILES)" \
		XPROP_FAULT_FILE=$(RELEASE11_SRC)/$(XPROP_FAULT_FILE)

# CLOCK FIGURES
compact-clock-report:
	$(call layout_built,$@,$(COMPACT_BUILD)/6_final.def,compact-final)
	mkdir -p $(COMPACT_CHECKS_DIR)/clock
	CLOCK_DEF=$(COMPACT_BUILD)/6_final.def CLOCK_OUT=$(COMPACT_CHECKS_DIR)/clock CLOCK_SDC=$(COMPACT_FUNC_SDC) SRAM_VIEWS=$(SRAM_VIEWS) \
		CLOCK_MAX_LATENCY=$(CLOCK_MAX_LATENCY) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
		bash -o pipefail -c '$(PNR) scripts/clock_report.tcl 2>&1 | tee $(COMPACT_CHECKS_DIR)/clock/clock_report.log'

compact-clock-report-fault: compact-clock-report
	$(call clock_report_fault,$@,$(COMPACT_BUILD)/6_final.def,$(COMPACT_CHECKS_DIR)/clock,$(COMPACT_FUNC_SDC),$(COMPACT_CHECKS_DIR)/clock_fault)

# POWER SOURCES
# The compact has a grid of its own, so the drop analysis takes its own feed points.
compact-power-sources:
	$(call layout_built,$@,$(COMPACT_BUILD)/6_final.def,compact-final)
	mkdir -p $(COMPACT_CHECKS_DIR)
	$(PYTHON) scripts/power_sources.py --def $(COMPACT_BUILD)/6_final.def --out $(COMPACT_CHECKS_DIR)/power_sources.toml
	cmp $(COMPACT_CHECKS_DIR)/power_sources.toml $(COMPACT_POWER_SOURCES) || { echo "compact-power-sources:" \
		"$(COMPACT_POWER_SOURCES) differs from the final DEF's straps; copy $(COMPACT_CHECKS_DIR)/power_sources.toml over it"; exit 1; }

compact-power-sources-fault: compact-power-sources
	$(call power_sources_fault,$@,$(COMPACT_BUILD)/6_final.def,$(COMPACT_POWER_SOURCES),$(COMPACT_CHECKS_DIR)/power_sources_fault)

compact-checks:
	status=0; \
	$(MAKE) --no-print-directory compact-check-scan || status=1; \
	$(MAKE) --no-print-directory compact-check-xprop || status=1; \
	$(MAKE) --no-print-directory compact-clock-report || status=1; \
	$(MAKE) --no-print-directory compact-check-floorplan || status=1; \
	$(MAKE) --no-print-directory compact-check-floorplan-fault || status=1; \
	$(MAKE) --no-print-directory release11-check-mutant19 || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The views and read-backs of flow/handoff.mk, against the compact's synthesis. The compact's
# abstract has no reference revision; its south row is held to revision B's in the DEF by the
# floorplan check, and the abstract to the DEF by the LEF read-back. Its constraints read revision
# B's port budgets from eco/constraints, so that folder keys the views' stages too.
HANDOFF_LAYOUT_compact ?= $(COMPACT_BUILD)
HANDOFF_DIR_compact ?= $(COMPACT_BUILD)/handoff
HANDOFF_SDC_compact_func = $(COMPACT_FUNC_SDC)
HANDOFF_SDC_compact_shift = $(COMPACT_SHIFT_SDC)
HANDOFF_BUILDS_compact = $(if $(filter $(COMPACT_BUILD),$(HANDOFF_LAYOUT_compact)),compact-gds)
COMPACT_HANDOFF = $(MAKE) --no-print-directory -j 1 HANDOFF_REVISION=compact THREADS=$(HANDOFF_THREADS) \
	HANDOFF_SYNTH=$(COMPACT_SYNTH) HANDOFF_SCRIPT_INPUTS="$(HANDOFF_SCRIPT_INPUTS) eco/constraints"

# The pin controls of a level without a reference move revision A's fuse group as revision B's
# ECO does. The compact's group is at the east end already, so it has the other faults alone.
COMPACT_HANDOFF_FAULTS = lef_pin_moved:lef lef_strap_missing:lef lib_output_arc:models lib_setup_arc:models \
	netlist_missing_cell:netlist physical_missing_cell:netlist sdc_func_broken:sdc_func sdc_shift_broken:sdc_shift

handoff-compact: $(HANDOFF_BUILDS_compact) $(SRAM_LIBS)
	$(COMPACT_HANDOFF) handoff-views

handoff-check-fault-compact: $(HANDOFF_BUILDS_compact) $(SRAM_LIBS)
	$(COMPACT_HANDOFF) handoff-faults HANDOFF_FAULT_READS="$(COMPACT_HANDOFF_FAULTS)" HANDOFF_CONTROL_READS=
