CHECKS_DIR = build/checks
CHECK_THREADS ?= 4

# A check reads a layout as it was built and never builds it: with another thread count it would
# build a second layout in place while a sign-off run reads the first.
# $(call layout_built,target,files,make target that builds them)
layout_built = @for file in $(2); do test -f $$file || { echo "$(1): $$file is missing, and a check does not build the layout; run make $(3) first"; exit 1; }; done
CELL_MODELS = $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
BENCH_SRAMS = $(foreach sram,$(SRAMS),tb/models/$(sram).v)

.PHONY: check-scan check-scan-fault check-xprop check-xprop-fault check-analyzer-depth6 check-analyzer-depth6-fault

# SCAN SHIFT
# The chains are traced in a copy of the netlist, so that a layout run in progress cannot change
# it between the trace and the simulation.
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_TRACE = $(PYTHON) scripts/scan_shift/chains.py --cells $(SC_MODELS)

# $(call scan_shift,netlist,plusargs file,log)
scan_shift = $(call check_sim,scan_tb,$(CELL_MODELS),$(BENCH_SRAMS) $(1) scripts/scan_shift/scan_tb.sv,$$(cat $(2))) \
	> $(3) 2>&1 && grep -q "^SCAN PASS" $(3)

check-scan:
	test -f $(SCAN_NETLIST) || { echo "check-scan: $(SCAN_NETLIST) is missing"; exit 1; }
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	cp $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v
	$(SCAN_TRACE) --netlist $(SCAN_DIR)/netlist.v --report $(SCAN_DIR)/chains.txt \
		--plusargs $(SCAN_DIR)/chains.args --members $(SCAN_DIR)/members.txt
	$(call scan_shift,$(SCAN_DIR)/netlist.v,$(SCAN_DIR)/chains.args,$(SCAN_DIR)/shift.log) || \
		{ grep -v warning $(SCAN_DIR)/shift.log | tail -40; echo "check-scan: FAIL, see $(SCAN_DIR)/shift.log"; exit 1; }
	@grep -E "^(pass|SCAN)" $(SCAN_DIR)/shift.log

# Each copy carries one broken chain connection. The whole check must fail on it for the stated
# reason, and the simulation must fail on it also with the chain lengths of the intact netlist.
SCAN_FAULT_DIR = $(CHECKS_DIR)/scan_fault
check-scan-fault: check-scan
	rm -rf $(SCAN_FAULT_DIR)
	mkdir -p $(SCAN_FAULT_DIR)
	$(PYTHON) scripts/scan_shift/chain_faults.py --netlist $(SCAN_DIR)/netlist.v --members $(SCAN_DIR)/members.txt \
		--out $(SCAN_FAULT_DIR)
	@set -e; for fault in $(SCAN_FAULT_DIR)/*.v; do \
		name=$$(basename $$fault .v); base=$(SCAN_FAULT_DIR)/$$name; \
		if { $(SCAN_TRACE) --netlist $$fault --report $$base.chains.txt --plusargs $$base.args && \
			$(call scan_shift,$$fault,$$base.args,$$base.shift.log); } > $$base.log 2>&1; then \
			echo "check-scan-fault: $$name was not caught"; exit 1; \
		fi; \
		cat $$base.shift.log >> $$base.log 2>/dev/null || true; \
		grep -qF "$$(cat $$base.expect)" $$base.log || \
			{ echo "check-scan-fault: $$name failed for another reason"; grep -v warning $$base.log | tail -20; exit 1; }; \
		if $(call scan_shift,$$fault,$(SCAN_DIR)/chains.args,$$base.intact.log); then \
			echo "check-scan-fault: the simulation passed $$name with the intact lengths"; exit 1; \
		fi; \
		grep -q "^SCAN FAIL" $$base.intact.log || \
			{ echo "check-scan-fault: $$name stopped the simulation early"; grep -v warning $$base.intact.log | tail -20; exit 1; }; \
		echo "check-scan-fault: $$name caught: $$(grep -m1 -hE 'FAIL: |SCAN MISMATCH' $$base.log)"; \
		echo "check-scan-fault: $$name caught by the simulation alone: $$(grep -m1 'SCAN MISMATCH' $$base.intact.log)"; \
	done

# FOUR-STATE RESET CHECK
# RTL and the synthesized netlist, from unknown registers through both resets at their minimum
# length. The run covers the fuse timeout (4,096 cycles), the chain clear and the first writes of
# the March test.
XPROP_NETLIST ?= $(SYNTH_NETLIST)
XPROP_DIR = $(CHECKS_DIR)/xprop
XPROP_CYCLES ?= 8000

# $(call xprop,sources,log)
xprop = $(call check_sim,xcheck_tb,$(CELL_MODELS),$(BENCH_SRAMS) $(1) scripts/xcheck/xcheck_tb.sv,+cycles=$(XPROP_CYCLES)) \
	> $(2) 2>&1 && grep -q "^XCHECK PASS" $(2)

# Both runs go ahead even when the first fails, so one report shows both.
check-xprop:
	test -f $(XPROP_NETLIST) || { echo "check-xprop: $(XPROP_NETLIST) is missing"; exit 1; }
	rm -rf $(XPROP_DIR)
	mkdir -p $(XPROP_DIR)
	cp $(XPROP_NETLIST) $(XPROP_DIR)/netlist.v
	@status=0; \
	for run in rtl netlist; do \
		if [ $$run = rtl ]; then sources="$(RTL_FILES)"; else sources=$(XPROP_DIR)/netlist.v; fi; \
		if $(call xprop,$$sources,$(XPROP_DIR)/$$run.log); then result=PASS; else result=FAIL; status=1; fi; \
		echo "check-xprop: $$run $$result"; grep -E "^(resets|control|data|state|XCHECK)" $(XPROP_DIR)/$$run.log | sed 's/^/  /'; \
		grep -E "ERROR|error:" $(XPROP_DIR)/$$run.log | head -10; \
	done; exit $$status

# A copy of one RTL file without the reset of a control register must fail the check on that output.
XPROP_FAULT_DIR = $(CHECKS_DIR)/xprop_fault
XPROP_FAULT_FILE = rtl/mbisr_chain_loader.sv
XPROP_FAULT_REGISTER = rc_done
check-xprop-fault:
	rm -rf $(XPROP_FAULT_DIR)
	mkdir -p $(XPROP_FAULT_DIR)
	$(PYTHON) scripts/xcheck/drop_reset.py --file $(XPROP_FAULT_FILE) --register $(XPROP_FAULT_REGISTER) \
		--out $(XPROP_FAULT_DIR)/$(notdir $(XPROP_FAULT_FILE))
	@if $(call xprop,$(patsubst $(XPROP_FAULT_FILE),$(XPROP_FAULT_DIR)/$(notdir $(XPROP_FAULT_FILE)),$(RTL_FILES)),$(XPROP_FAULT_DIR)/rtl.log); then \
		echo "check-xprop-fault: $(XPROP_FAULT_REGISTER) without reset was not caught"; exit 1; \
	fi
	@grep -q "^control $(XPROP_FAULT_REGISTER) UNKNOWN" $(XPROP_FAULT_DIR)/rtl.log || \
		{ echo "check-xprop-fault: failed for another reason"; grep -v warning $(XPROP_FAULT_DIR)/rtl.log | tail -20; exit 1; }
	@echo "check-xprop-fault: caught: $$(grep '^control $(XPROP_FAULT_REGISTER) UNKNOWN' $(XPROP_FAULT_DIR)/rtl.log)"

# ANALYZER AT CAND_DEPTH 6
# The design runs at depth 12, where a full table already means an unrepairable instance. Four
# analyzers at depth 6 replay the records of two cases, and the model's state before every record
# and its results at that depth are compared with them. The repair case must reach the review's
# table-full case on instance 42.
ANALYZER_DIR = $(CHECKS_DIR)/analyzer_depth6
ANALYZER_EXPECT = $(PYTHON) scripts/analyzer/expect.py --depth 6
ANALYZER_SOURCES = $(BENCH_SRAMS) rtl/mbisr_pkg.sv rtl/mbisr_clock_gate.sv rtl/mbisr_fail_buffer.sv \
	rtl/mbisr_analyzer.sv scripts/analyzer/analyzer_tb.sv

# $(call analyzer_replay,expected files,log)
analyzer_replay = $(call check_sim,analyzer_tb,$(CELL_MODELS),$(ANALYZER_SOURCES),+expect_dir=$(1)) \
	> $(2) 2>&1 && grep -q "^ANALYZER PASS" $(2)

check-analyzer-depth6:
	rm -rf $(ANALYZER_DIR)
	mkdir -p $(ANALYZER_DIR)
	$(ANALYZER_EXPECT) --case tests/cases/repair --full-table-commit 42 --out $(ANALYZER_DIR)/repair \
		> $(ANALYZER_DIR)/repair.model.txt || { cat $(ANALYZER_DIR)/repair.model.txt; exit 1; }
	$(ANALYZER_EXPECT) --case tests/cases/table_full --out $(ANALYZER_DIR)/table_full \
		> $(ANALYZER_DIR)/table_full.model.txt || { cat $(ANALYZER_DIR)/table_full.model.txt; exit 1; }
	@grep "row table full" $(ANALYZER_DIR)/repair.model.txt
	@status=0; \
	for case in repair table_full; do \
		if $(call analyzer_replay,$(ANALYZER_DIR)/$$case,$(ANALYZER_DIR)/$$case.log); then result=PASS; else result=FAIL; status=1; fi; \
		echo "check-analyzer-depth6: $$case $$result"; grep -E "^records" $(ANALYZER_DIR)/$$case.log | sed 's/^/  /'; \
		grep -E "ERROR|error:" $(ANALYZER_DIR)/$$case.log | head -10; \
	done; exit $$status

# The same replay against a result of instance 42 inverted to unrepairable, as the overflow
# would give it, must fail on that instance.
ANALYZER_FAULT_DIR = $(CHECKS_DIR)/analyzer_depth6_fault
check-analyzer-depth6-fault:
	rm -rf $(ANALYZER_FAULT_DIR)
	mkdir -p $(ANALYZER_FAULT_DIR)
	$(ANALYZER_EXPECT) --case tests/cases/repair --wrong-result 42 --out $(ANALYZER_FAULT_DIR)/repair > /dev/null
	@if $(call analyzer_replay,$(ANALYZER_FAULT_DIR)/repair,$(ANALYZER_FAULT_DIR)/repair.log); then \
		echo "check-analyzer-depth6-fault: the wrong result of instance 42 was not caught"; exit 1; \
	fi
	@grep -q "port 1 instance 42: result .*, expected instance 42 unrepairable" $(ANALYZER_FAULT_DIR)/repair.log || \
		{ echo "check-analyzer-depth6-fault: failed for another reason"; grep -v warning $(ANALYZER_FAULT_DIR)/repair.log | tail -20; exit 1; }
	@echo "check-analyzer-depth6-fault: caught: $$(grep -m1 'instance 42: result' $(ANALYZER_FAULT_DIR)/repair.log)"

# MUTANT 19 OF THE SIGN-OFF'S DRAW
# The sign-off's mutants check counts mutant 19 of its draw over all modules (u_ana0's row_two_hit
# stuck at 0 in row_total_two) as proved equivalent only when its own proof ends within a fixed
# time, which on this design it does in some runs and not in others (runs/mutants_1_1_1.rst).
# Here the same change is made in a copy of the RTL, in u_ana0 alone. The copy is synthesized,
# its netlist is proved equal to the copy, and then to the RTL as written, in the mode and with
# the time of the project's other equivalence proofs. The fault test makes a change that a ring
# read of the ID register shows, and must see the second proof fail on it as not equivalent.

# $(call mutant_proof,folder,module,instance,text,changed text,RTL files)
define mutant_proof
	rm -rf $(1)
	$(PYTHON) scripts/mutant_copy.py --out $(1)/src --module $(2) --instance $(3) --parent $(filter %/$(TOP).sv,$(6)) \
		--find '$(4)' --replace '$(5)' $(6)
	mkdir -p $(1)/synth
	SYNTH_DIR=$(1)/synth SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) SLOW_LIB=$(SLOW_LIB) SRAM_LIBS="$(SRAM_LIBS)" \
		TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEFS="$(SRAM_LEFS)" SYNTH_PARAMETERS="$(PARAMETERS)" \
		SYNTH_FILES="$(addprefix $(1)/src/,$(notdir $(6)))" SYNTH_SDC=$(FUNC_SDC) \
		$(SYNTH) > $(1)/synth/synth.log 2>&1 || { tail -20 $(1)/synth/synth.log; exit 1; }
	$(EQUIV) --netlist $(1)/synth/$(TOP).v --stages $(1)/synth/stages --work $(1)/equiv_copy \
		$(addprefix $(1)/src/,$(notdir $(6))) > $(1)/equiv_copy.log 2>&1; echo $$? > $(1)/equiv_copy.status
	@echo "netlist against the changed copy: $$(grep '^equiv: .*exit' $(1)/equiv_copy.log)"
	$(EQUIV) --netlist $(1)/synth/$(TOP).v --stages $(1)/synth/stages --work $(1)/equiv $(6) \
		> $(1)/equiv.log 2>&1; echo $$? > $(1)/equiv.status
	@echo "netlist against the RTL as written: $$(grep '^equiv: .*exit' $(1)/equiv.log)"
	@test "$$(cat $(1)/equiv_copy.status)" = 0 || \
		{ echo "the netlist was not proved equal to the changed copy, see $(1)/equiv_copy.log"; exit 1; }
endef

# $(call mutant19_check,target,folder,RTL files)
define mutant19_check
	$(call mutant_proof,$(2),mbisr_analyzer,u_ana0,$(MUTANT19_TEXT),$(MUTANT19_CHANGE),$(3))
	@test "$$(cat $(2)/equiv.status)" = 0 || \
		{ echo "$(1): FAIL, mutant 19 was not proved equivalent, see $(2)/equiv.log"; exit 1; }
	@echo "$(1): mutant 19 proved equivalent"
endef

# $(call mutant19_fault,target,folder,RTL files)
define mutant19_fault
	$(call mutant_proof,$(2),mbisr_ring_slave,u_ring,data_next = RING_ID;,data_next = ~RING_ID;,$(3))
	@if test "$$(cat $(2)/equiv.status)" = 0; then echo "$(1): the changed ID was proved equal"; exit 1; fi
	@grep -q "exit 1, NOT equivalent" $(2)/equiv.log || \
		{ echo "$(1): failed for another reason, see $(2)/equiv.log"; exit 1; }
	@echo "$(1): caught: $$(grep '^equiv: .*exit' $(2)/equiv.log)"
endef

MUTANT19_TEXT = assign row_total_two = row_two_hit | (row_found & any_new) | both_new;
MUTANT19_CHANGE = assign row_total_two = 1'"'"'b0 | (row_found & any_new) | both_new;
.PHONY: check-mutant19 check-mutant19-fault

check-mutant19: $(SRAM_LIBS)
	$(call mutant19_check,$@,$(CHECKS_DIR)/mutant19,$(RTL_FILES))

check-mutant19-fault: $(SRAM_LIBS)
	$(call mutant19_fault,$@,$(CHECKS_DIR)/mutant19_fault,$(RTL_FILES))

# CLOCK REPORT FAULTS
# Copies of the parasitics that the clock report extracted, each with 1 pF more on the driver of
# one clock leaf, must fail the report on that leaf: a leaf of analyzer registers on the skew, and
# the leaf of the register behind tp0_we on that port register's distance from the mean.
CLOCK_FAULT_LOAD ?= 1

# $(call clock_report_fault,target,final DEF,parasitics,functional SDC,fault folder)
define clock_report_fault
	rm -rf $(5)
	mkdir -p $(5)
	$(PYTHON) tests/cases/clock_faults.py --def $(2) --spef-dir $(3) --load $(CLOCK_FAULT_LOAD) --out $(5)
	@set -e; for fault in $(5)/*.expect; do \
		name=$$(basename $$fault .expect); base=$(5)/$$name; expect="clock_report: FAIL $$(cat $$fault)"; \
		if CLOCK_DEF=$(2) CLOCK_OUT=$$base.report CLOCK_SPEF_DIR=$$base CLOCK_SDC=$(4) SRAM_VIEWS=$(SRAM_VIEWS) \
			CLOCK_MAX_LATENCY=$(CLOCK_MAX_LATENCY) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
			$(PNR) scripts/clock_report.tcl > $$base.log 2>&1; then \
			echo "$(1): $$name was not caught"; exit 1; \
		fi; \
		grep -qE "$$expect" $$base.log || \
			{ echo "$(1): $$name failed for another reason"; grep -v WARNING $$base.log | tail -20; exit 1; }; \
		echo "$(1): $$name caught: $$(grep -m1 -E "$$expect" $$base.log)"; \
	done
endef

.PHONY: clock-report-fault
clock-report-fault: clock-report
	$(call clock_report_fault,$@,$(LAYOUT_DIR)/6_final.def,$(or $(CLOCK_SPEF_DIR),$(CLOCK_DIR)),$(FUNC_SDC),$(CHECKS_DIR)/clock_fault)

# POWER FEED POINT FAULTS
# Copies of the final DEF, one with a vccd1 strap moved off its track and one without a vssd1
# strap. The feed points derived from each must differ from the committed ones at that strap.

# $(call power_sources_fault,target,final DEF,committed feed points,fault folder)
define power_sources_fault
	rm -rf $(4)
	mkdir -p $(4)
	$(PYTHON) tests/cases/strap_faults.py --def $(2) --out $(4)
	@set -e; for fault in $(4)/*.def; do \
		name=$$(basename $$fault .def); base=$(4)/$$name; \
		$(PYTHON) scripts/power_sources.py --def $$fault --out $$base.toml > $$base.log 2>&1 || \
			{ echo "$(1): $$name failed for another reason"; cat $$base.log; exit 1; }; \
		if cmp $$base.toml $(3) >> $$base.log 2>&1; then \
			echo "$(1): $$name was not caught"; exit 1; \
		fi; \
		grep -qF "$$(cat $$base.expect)" $$base.log $$base.toml || \
			{ echo "$(1): $$name failed for another reason"; cat $$base.log; exit 1; }; \
		echo "$(1): $$name caught: $$(head -1 $$base.log | cut -d' ' -f2-), $$(tail -1 $$base.log | sed 's/.* differ: /differs from the committed points at /')"; \
	done
endef

.PHONY: power-sources-fault
power-sources-fault: power-sources
	$(call power_sources_fault,$@,$(BUILD)/6_final.def,$(POWER_SOURCES),$(CHECKS_DIR)/power_sources_fault)
