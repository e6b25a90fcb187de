# HAND-MADE MUTANTS OF RELEASE 1.1
# Each mutant of the list is one edit of the patched RTL, run against every bench run of the patched
# design. Survivors are reported, not failed: the sign-off's own draw sets the bar.
HAND_MUTANTS_LIST = tests/cases/hand_mutants.txt
HAND_MUTANTS_DIR ?= build/hand_mutants
HAND_MUTANTS_JOBS ?= 4
HAND_MUTANTS_CELLS = $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

.PHONY: release11-hand-mutants

release11-hand-mutants: release11-src
	$(PYTHON) scripts/hand_mutants.py --source $(RELEASE11_SRC) --list $(HAND_MUTANTS_LIST) --work $(HAND_MUTANTS_DIR) \
		--jobs $(HAND_MUTANTS_JOBS) $(foreach model,$(HAND_MUTANTS_CELLS),--cells $(model))
