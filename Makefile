TOP = mbisr
BUILD = build/$(TOP)
# Revision B, the ECO on revision A's routed database (eco/eco.mk).
ECO_BUILD = build/$(TOP)_revb
THREADS ?= 8
PYTHON ?= python3
STAGE = $(PYTHON) flow/stage.py

# DESIGN
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PACKAGE_DEPTH := $(shell sed -n 's/^ *localparam int CAND_DEPTH *= *\([0-9]*\).*/\1/p' rtl/mbisr_pkg.sv)
CAND_DEPTH ?= $(PACKAGE_DEPTH)
PARAMETERS = $(if $(filter $(PACKAGE_DEPTH),$(CAND_DEPTH)),,CAND_DEPTH=$(CAND_DEPTH))
FUNC_SDC = constraints/mbisr_func.sdc
SHIFT_SDC = constraints/mbisr_shift.sdc
SIGNOFF_CONFIG = signoff/$(TOP).toml

# KIT
PDK_ROOT ?= /opt/pdk
KIT = $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF = $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SC_LEF = $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SC_MODELS = $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEFS = $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lef/$(sram).lef)
SRAM_MODELS = $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/verilog/$(sram).v)
SRAM_VIEWS = $(BUILD)/views
SRAM_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram)_TT_1p8V_25C.lib)

# SYNTHESIS
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v

# EQUIVALENCE
EQUIV_WALL ?= 1800
EQUIV_REMOVED = scan_out
EQUIV_CONSTANTS = scan_en=0 test_mode=0
EQUIV_CLOCKS = clk ring_clk
PLACED_NETLIST = $(BUILD)/2_place.v

include tools/tools.mk
-include flow/layout.mk
-include flow/checks.mk
-include flow/handoff.mk
-include eco/eco.mk
-include eco/release_1_1/rtl.mk
-include eco/release_1_1/release11.mk
-include flow/compact.mk
-include flow/compact_checks.mk
-include flow/fast.mk
-include eco/release_1_5/release15.mk
-include flow/fast_checks.mk
-include eco/release_1_6/release16.mk
-include flow/mutants.mk
-include flow/early_pulse.mk

.PHONY: all synth equiv-synth equiv-place power-sources readme-picture signoff signoff-early test test-bench test-mutants test-lint ci views tool-versions depth-trials

all: synth

# SRAM VIEWS
# The SRAM views limit address and mask slew to 0.04 ns, which no cell meets. The flow reads copies without that limit, and the constraints hold those pins to the design's own limit.
views: $(SRAM_LIBS)

$(SRAM_VIEWS)/%.lib: $(KIT)/sky130_sram_macros/lib/%.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@.tmp
	mv $@.tmp $@

# SYNTHESIS
synth: $(SRAM_LIBS)
	mkdir -p $(SYNTH_DIR)
	$(STAGE) --name synth --stamp $(SYNTH_DIR)/stage.key \
		$(foreach file,$(RTL_FILES) constraints tools/synth.tcl $(SLOW_LIB) $(SRAM_LIBS) $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS),--input $(file)) \
		$(foreach setting,$(PARAMETERS),--setting $(setting)) --output $(SYNTH_NETLIST) --output $(SYNTH_DIR)/stats.txt \
		-- bash -o pipefail -c '$(SYNTH_ENV) $(SYNTH) 2>&1 | tee $(SYNTH_DIR)/synth.log'

# Candidate-table depths side by side, four threads each. The top takes no CAND_DEPTH parameter, so each trial reads a run-time copy of the package with its depth changed.
DEPTHS ?= 6 7 8 9 10 11 12
depth-trials: $(SRAM_LIBS)
	$(MAKE) --no-print-directory -j 2 $(foreach depth,$(DEPTHS),depth-$(depth))
	@for depth in $(DEPTHS); do printf "CAND_DEPTH %-3s" $$depth; \
		awk '/^(cells|logic_cells|registers|cell_area_um2|estimate_slack_ns|seconds) / {printf " %s %s", $$1, $$2} END {print ""}' \
		$(BUILD)/depth/$$depth/synth/stats.txt; done

depth-%: $(SRAM_LIBS)
	mkdir -p $(BUILD)/depth/$*
	sed 's/^\( *localparam int CAND_DEPTH *= *\)[0-9]*/\1$*/' rtl/mbisr_pkg.sv > $(BUILD)/depth/$*/mbisr_pkg.sv
	$(MAKE) --no-print-directory synth THREADS=4 SYNTH_DIR=$(BUILD)/depth/$*/synth \
		RTL_FILES="$(patsubst rtl/mbisr_pkg.sv,$(BUILD)/depth/$*/mbisr_pkg.sv,$(RTL_FILES))"

# EQUIVALENCE
equiv-synth: synth
	$(EQUIV) --netlist $(SYNTH_NETLIST) --stages $(SYNTH_DIR)/stages --work $(SYNTH_DIR)/equiv $(RTL_FILES)

equiv-place: $(SRAM_LIBS)
	test -f $(PLACED_NETLIST) || { echo "equiv-place: $(PLACED_NETLIST) is missing; run make place first"; exit 1; }
	$(EQUIV) --netlist $(PLACED_NETLIST) --stages $(SYNTH_DIR)/stages --work $(BUILD)/equiv/place $(RTL_FILES)

# SIGN-OFF
signoff-early:
	test -f $(BUILD)/2_place.def || { echo "signoff-early: $(BUILD)/2_place.def is missing; run make place first"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/2_place.def --out build/signoff-early -j $(THREADS)

# WHOLE SIGN-OFF
# Every stage to GDS, then the sign-off command on that layout, then the project's own checks on
# the same layout. The command exits 0 on an open verdict, so its last line is read as well.
SIGNOFF_OUT = build/signoff/$(TOP)
SIGNOFF_FLAGS ?=
# Layout stages are keyed on their thread count, so the sign-off's jobs are set apart from it.
# The command's proof of mutant 19 finishes in some runs and not in others, so the bench meets the
# mutants bar with that mutant counted as a survivor, and check-mutant19 proves it (runs/mutants_1_3.rst).
SIGNOFF_JOBS ?= 4
FINAL_NETLIST = $(BUILD)/6_final.v

# The drop analysis feeds the grid where the chip grid meets it, at both ends of every met5 strap.
POWER_SOURCES = signoff/$(TOP)_power.toml
power-sources:
	$(call layout_built,$@,$(BUILD)/6_final.def,final)
	$(PYTHON) scripts/power_sources.py --def $(BUILD)/6_final.def --out $(BUILD)/power_sources.toml
	cmp $(BUILD)/power_sources.toml $(POWER_SOURCES) || { echo "power-sources: $(POWER_SOURCES) differs from the final DEF's straps; copy $(BUILD)/power_sources.toml over it"; exit 1; }

# The six levels are signed off in turn, and each one's checks all run whatever the others give.
# Every level is the functional ECO of release 1.6 (eco/release_1_6/release16.mk).
signoff:
	$(MAKE) --no-print-directory r16-signoff

# README PICTURE
# A small copy of the routed picture, reduced with ImageMagick's convert.
readme-picture: final-picture
	convert $(BUILD)/6_final.png -resize 420x -colors 64 PNG8:runs/route_small.png

# TESTS
# Both checks run even when the first fails, so one report shows all.
test:
	status=0; $(MAKE) --no-print-directory test-bench || status=1; $(MAKE) --no-print-directory test-lint || status=1; exit $$status

test-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff-bench

# Coverage and mutants repeat every bench run many times, so they stand apart from the quick test.
test-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff-mutants

test-lint:
	$(LINT) $(RTL_FILES)

ci:
	.ci/run --no-install

tool-versions:
	@$(TOOL_VERSIONS)

# LAYOUT
ifeq ($(wildcard flow/layout.mk),)
floorplan place cts route final:
	@echo "$@: flow/layout.mk is missing, so the layout stages are not defined"; exit 1
endif
