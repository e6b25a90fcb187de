CHECKS_DIR = build/checks
CHECK_THREADS ?= 4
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
