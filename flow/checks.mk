CHECKS_DIR = build/checks
CHECK_THREADS ?= 4
CELL_MODELS = $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
BENCH_SRAMS = $(foreach sram,$(SRAMS),tb/models/$(sram).v)

.PHONY: check-scan check-scan-fault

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
