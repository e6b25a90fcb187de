# EARLY CORE PULSE
# A shortest core pulse just after a write's first frame, with a read polled through the dropped write,
# at both ends of each level's ring clock range. The test is a patch on a copy of the release 1.1 bench,
# so the bench of the sign-off stays as it is.
EARLY_PULSE_DIR = build/early_pulse
EARLY_PULSE_FAULT_DIR = build/early_pulse_fault
EARLY_PULSE_JOBS ?= 4
EARLY_PULSE = $(PYTHON) scripts/early_pulse.py --jobs $(EARLY_PULSE_JOBS) $(foreach model,$(CELL_MODELS),--cells $(model))

.PHONY: early-pulse early-pulse-fault

early-pulse: $(FAST_DESIGN) release11-src
	$(EARLY_PULSE) --src $(FAST15_SRC) --design $(FAST_DESIGN) --work $(EARLY_PULSE_DIR)/grade
	$(EARLY_PULSE) --src $(RELEASE11_SRC) --work $(EARLY_PULSE_DIR)/release_1_1

# The grade's RTL with the release 1.1 window of 16, run with the grade's defines, must fail the check
# of the OK access's start, and fail it first.
early-pulse-fault: $(FAST_DESIGN)
	if $(EARLY_PULSE) --src $(FAST15_SRC) --design $(FAST_DESIGN) --window 16 --work $(EARLY_PULSE_FAULT_DIR); then \
		echo "$@: the bench passed with a window of 16"; exit 1; fi
	grep -m 1 "^ERROR" $(EARLY_PULSE_FAULT_DIR)/early_pulse.log | grep "OK to an access started by a frame taken .* less than W + 1 clk periods" || \
		{ echo "$@: the first failure is not that of the OK access's start"; exit 1; }
