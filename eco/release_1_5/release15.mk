# RELEASE 1.5
# The speed grade's flag-hold window, made as a functional ECO on the grade's routed layout of
# release 1.4. The changed RTL is the grade's copy with the patches of this folder applied; the
# release 1.1 copy and the grade's release 1.4 source are not touched.
include tools/synth_like_dirs.mk

FAST15 = $(TOP)_fast15
FAST15_BUILD = build/$(FAST15)
FAST15_SRC = $(FAST15_BUILD)/src
FAST15_PATCHES = $(sort $(wildcard eco/release_1_5/*.patch))
FAST15_RTL_FILES = $(addprefix $(FAST15_SRC)/,$(RTL_FILES))
FAST15_FROZEN_SYNTH = $(FAST15_BUILD)/synth_frozen
FAST15_SYNTH_DIR = $(FAST15_BUILD)/synth
FAST15_SYNTH = $(FAST15_SYNTH_DIR)/$(TOP).v
FAST15_PATCH_DIR = $(FAST15_BUILD)/patch
FAST15_START = $(FAST_BUILD)/6_final.odb
FAST15_LEFS = $(SC_LEF) $(SRAM_LEFS)
FAST15_NEW_REGISTERS = ^u_ring\.release_count

.PHONY: fast15-src fast15-synth-frozen fast15-synth fast15-patch fast15-map fast15-edit fast15-eco fast15-final \
	fast15-gds fast15 fast15-equiv fast15-window16 fast15-window-grade fast15-picture fast15-clock-report-start

fast15-src: $(FAST15_SRC)/.patched

$(FAST15_SRC)/.patched: $(FAST_SRC)/.patched $(FAST15_PATCHES)
	rm -rf $(FAST15_SRC)
	mkdir -p $(FAST15_SRC)
	cp -r $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST15_SRC)/
	sed 's#$(FAST_SRC)/#$(FAST15_SRC)/#g' $(FAST_SRC)/design.json > $(FAST15_SRC)/design.json
	for patch in $(abspath $(FAST15_PATCHES)); do patch --quiet --batch -p1 -d $(FAST15_SRC) -i $$patch || exit 1; done
	touch $@

# SYNTHESIS
# $(call fast15_synth_env,folder,sources,choices)
fast15_synth_env = SYNTH_DIR=$(1) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) SLOW_LIB=$(SLOW_LIB) SRAM_LIBS="$(SRAM_LIBS)" \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEFS="$(SRAM_LEFS)" SYNTH_FILES="$(2)" SYNTH_SDC=$(FAST_FUNC_SDC) \
	SYNTH_SDC_DIRS=eco/constraints SYNTH_LIKE=$(3)

# The grade's release 1.4 RTL again, with the settings of its synthesis (the grade's constraints, with
# revision B's budgets), to record the operator choices. The netlist must equal the grade's, byte for byte.
fast15-synth-frozen: $(SRAM_LIBS) fast-synth
	$(STAGE) --name fast15_synth_frozen --stamp $(FAST15_FROZEN_SYNTH)/stage.key \
		$(foreach file,$(FAST_RTL_FILES) $(FAST_CONSTRAINTS) tools/synth_like_dirs.tcl $(SLOW_LIB) $(SRAM_LIBS) $(SC_LEF) $(SRAM_LEFS),--input $(file)) \
		--output $(FAST15_FROZEN_SYNTH)/$(TOP).v --output $(FAST15_FROZEN_SYNTH)/choices.txt \
		-- bash -o pipefail -c 'mkdir -p $(FAST15_FROZEN_SYNTH) && $(call fast15_synth_env,$(FAST15_FROZEN_SYNTH),$(FAST_RTL_FILES),) \
		$(SYNTH_LIKE_DIRS) > $(FAST15_FROZEN_SYNTH)/synth.log 2>&1'
	cmp $(FAST15_FROZEN_SYNTH)/$(TOP).v $(FAST_SYNTH)

# The changed RTL, built as the grade's run built its operators.
fast15-synth: fast15-synth-frozen fast15-src
	$(STAGE) --name fast15_synth --stamp $(FAST15_SYNTH_DIR)/stage.key \
		$(foreach file,$(FAST15_RTL_FILES) $(FAST_CONSTRAINTS) tools/synth_like_dirs.tcl $(FAST15_FROZEN_SYNTH)/choices.txt $(SLOW_LIB) $(SRAM_LIBS),--input $(file)) \
		--output $(FAST15_SYNTH) \
		-- bash -o pipefail -c 'mkdir -p $(FAST15_SYNTH_DIR) && $(call fast15_synth_env,$(FAST15_SYNTH_DIR),$(FAST15_RTL_FILES),$(FAST15_FROZEN_SYNTH)/choices.txt) \
		$(SYNTH_LIKE_DIRS) > $(FAST15_SYNTH_DIR)/synth.log 2>&1'

# PATCH
# Cones of the changed registers, proved on the grade's synthesized netlist before layout.
fast15-patch: fast15-synth
	$(STAGE) --name fast15_patch --stamp $(FAST15_PATCH_DIR)/stage.key \
		$(foreach file,$(FAST15_RTL_FILES) $(FAST_SYNTH) $(FAST15_SYNTH) tools/eco_patch.py tools/equiv.py $(wildcard eco/release_1_1/*.py),--input $(file)) \
		--output $(FAST15_PATCH_DIR)/patch.json \
		-- bash -o pipefail -c 'mkdir -p $(FAST15_PATCH_DIR) && $(ECO_PATCH) --old $(FAST_SYNTH) --new $(FAST15_SYNTH) --work $(FAST15_PATCH_DIR) \
		--out $(FAST15_PATCH_DIR)/patch.json --liberty $(SLOW_LIB) $(foreach lef,$(FAST15_LEFS),--lef $(lef)) $(FAST15_RTL_FILES) \
		2>&1 | tee $(FAST15_PATCH_DIR)/patch.log'

# LAYOUT ECO
# The grade's release 1.4 layout must have been built; these stages never rebuild it.
FAST15_ENV = LAYOUT_DIR=$(FAST15_BUILD) ECO_START=$(FAST15_START) ECO_PATCH=$(FAST15_BUILD)/patch.tcl \
	SDC_FUNC=$(FAST_FUNC_SDC) SDC_SHIFT=$(FAST_SHIFT_SDC) SRAM_VIEWS=$(SRAM_VIEWS) THREADS=$(THREADS)

# $(call fast15_stage,name,script,inputs,outputs)
define fast15_stage
	mkdir -p $(FAST15_BUILD)/logs $(FAST15_BUILD)/stamps
	$(STAGE) --name fast15_$(1) --stamp $(FAST15_BUILD)/stamps/$(1).key \
		$(foreach file,$(FAST_FLOW)/setup.tcl flow/mbisr/setup.tcl $(FLOW_LIBRARY) $(PNR_HOOKS) $(SRAM_LIBS) eco/eco_lib.tcl $(2) $(3),--input $(file)) \
		--setting THREADS=$(THREADS) $(foreach file,$(4),--output $(file)) \
		-- bash -o pipefail -c '$(FAST15_ENV) $(PNR) $(2) 2>&1 | tee $(FAST15_BUILD)/logs/$(1).log'
endef

# The patch's released nets, found in the start layout's netlist. New registers take their resets
# from the leaf buffers of the grade's reset trees, not from the root. The start is built here from
# committed files when it is missing, as the release 1.1 ECO builds revision A; its stages are
# current when it exists.
fast15-map: fast15-patch fast-final
	mkdir -p $(FAST15_BUILD)/stamps
	$(STAGE) --name fast15_map --stamp $(FAST15_BUILD)/stamps/map.key \
		$(foreach file,$(FAST15_PATCH_DIR)/patch.json $(FAST_SYNTH) $(FAST_BUILD)/6_final.v $(wildcard eco/release_1_1/*.py) eco/release_1_5/reset_leaves.py,--input $(file)) \
		--output $(FAST15_BUILD)/patch.tcl -- bash -o pipefail -c '$(PYTHON) eco/release_1_5/reset_leaves.py \
		--patch $(FAST15_PATCH_DIR)/patch.json --layout $(FAST_BUILD)/6_final.v --out $(FAST15_BUILD)/patch_leaves.json && \
		$(PYTHON) eco/release_1_1/layout_map.py --patch $(FAST15_BUILD)/patch_leaves.json \
		--old $(FAST_SYNTH) --layout $(FAST_BUILD)/6_final.v --liberty $(SLOW_LIB) $(foreach lef,$(FAST15_LEFS),--lef $(lef)) \
		--out $(FAST15_BUILD)/patch.tcl'

# The edit on the start database, with the new and changed nets routed incrementally.
fast15-edit: fast15-map $(SRAM_ANTENNA_LEFS)
	$(call fast15_stage,edit,eco/release_1_5/functional.tcl,eco/release_1_1/functional.tcl $(FAST15_START) \
		$(FAST15_BUILD)/patch.tcl $(FAST_CONSTRAINTS) $(SRAM_ANTENNA_LEFS),\
		$(FAST15_BUILD)/5_route.odb $(FAST15_BUILD)/5_route.def $(FAST15_BUILD)/reports/eco_edit_touched.txt)

# The grade's own repair on extracted wires, where a mode misses or comes within its margins.
fast15-eco: fast15-edit
	$(call fast15_stage,eco,$(FAST_FLOW)/eco.tcl,$(FAST15_BUILD)/5_route.odb $(FAST_CONSTRAINTS) $(SRAM_ANTENNA_LEFS),\
		$(FAST15_BUILD)/5_eco.odb $(FAST15_BUILD)/5_eco.def)

fast15-final: fast15-eco
	$(call fast15_stage,final,$(FAST_FLOW)/finish.tcl,$(FAST15_BUILD)/5_eco.odb,\
		$(FAST15_BUILD)/6_final.odb $(FAST15_BUILD)/6_final.def $(FAST15_BUILD)/6_final.v)

fast15-gds: fast15-final
	$(STAGE) --name fast15_gds --stamp $(FAST15_BUILD)/stamps/gds.key \
		$(foreach file,scripts/gds_merge.py $(FAST15_BUILD)/6_final.def $(GDS_LEFS) $(GDS_CELLS) $(PLATFORM_DIR)/sky130hd.lyt,--input $(file)) \
		--output $(FAST15_BUILD)/6_final.gds -- bash -o pipefail -c '$(KLAYOUT_PYTHON) scripts/gds_merge.py \
		--def $(FAST15_BUILD)/6_final.def --tech $(PLATFORM_DIR)/sky130hd.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
		$(foreach gds,$(GDS_CELLS),--gds $(gds)) --out $(FAST15_BUILD)/6_final.gds 2>&1 | tee $(FAST15_BUILD)/logs/gds.log'

fast15: fast15-gds

# EQUIVALENCE
# The final netlist against the changed RTL (the grade's window). This check reads the ECO's final layout as built.
fast15-equiv: $(SRAM_LIBS) fast15-synth
	$(call layout_built,$@,$(FAST15_BUILD)/6_final.v,fast15-final)
	$(EQUIV) --netlist $(FAST15_BUILD)/6_final.v --stages $(FAST15_SYNTH_DIR)/stages --work $(FAST15_BUILD)/equiv/final \
		$(FAST15_RTL_FILES)

# The changed RTL with the window at its release 1.1 value of 16 must equal the release 1.1 RTL: a
# copy with the package constant set back is synthesized and proved against the release 1.1 sources.
FAST15_WINDOW16 = $(FAST15_BUILD)/window16
FAST15_WINDOW16_FILES = $(patsubst $(FAST15_SRC)/rtl/mbisr_pkg.sv,$(FAST15_WINDOW16)/rtl/mbisr_pkg.sv,$(FAST15_RTL_FILES))
fast15-window16: $(SRAM_LIBS) fast15-src release11-src
	rm -rf $(FAST15_WINDOW16)
	mkdir -p $(FAST15_WINDOW16)/rtl
	sed 's/^\( *localparam int *RING_FLAG_HOLD *= *\)[0-9]*;/\116;/' $(FAST15_SRC)/rtl/mbisr_pkg.sv > $(FAST15_WINDOW16)/rtl/mbisr_pkg.sv
	changed=$$(diff $(FAST15_SRC)/rtl/mbisr_pkg.sv $(FAST15_WINDOW16)/rtl/mbisr_pkg.sv | grep -c '^>'); \
		test "$$changed" = 1 || { echo "$@: RING_FLAG_HOLD was set to 16 on $$changed lines, not exactly one"; exit 1; }
	grep -q 'RING_FLAG_HOLD *= *16;' $(FAST15_WINDOW16)/rtl/mbisr_pkg.sv
	$(call fast15_synth_env,$(FAST15_WINDOW16)/synth,$(FAST15_WINDOW16_FILES),) $(SYNTH_LIKE_DIRS) \
		> $(FAST15_WINDOW16)/synth.log 2>&1 || { echo "$@: synthesis failed, see $(FAST15_WINDOW16)/synth.log"; exit 1; }
	$(EQUIV) --netlist $(FAST15_WINDOW16)/synth/$(TOP).v --stages $(FAST15_WINDOW16)/synth/stages \
		--work $(FAST15_WINDOW16)/equiv $(RELEASE11_RTL_FILES)

# At the grade's value the changed RTL must differ from the release 1.1 RTL: the proof of the changed
# RTL's synthesis against the release 1.1 sources must fail, and names the registers that differ.
fast15-window-grade: $(SRAM_LIBS) fast15-synth release11-src
	if $(EQUIV) --netlist $(FAST15_SYNTH) --stages $(FAST15_SYNTH_DIR)/stages --work $(FAST15_BUILD)/window_grade \
		$(RELEASE11_RTL_FILES) > $(FAST15_BUILD)/window_grade.log 2>&1; then \
		echo "$@: the grade's window was proved equal to the release 1.1 RTL"; exit 1; fi
	grep -q "NOT equivalent" $(FAST15_BUILD)/window_grade.log || \
		{ echo "$@: the proof ended without a verdict of difference"; tail -5 $(FAST15_BUILD)/window_grade.log; exit 1; }
	tail -n 8 $(FAST15_BUILD)/window_grade.log

# CLOCK FIGURES OF THE START
fast15-clock-report-start:
	$(call layout_built,$@,$(FAST_BUILD)/6_final.def,fast-final)
	mkdir -p $(FAST15_BUILD)/clock_start
	CLOCK_DEF=$(FAST_BUILD)/6_final.def CLOCK_OUT=$(FAST15_BUILD)/clock_start CLOCK_SDC=$(FAST_FUNC_SDC) SRAM_VIEWS=$(SRAM_VIEWS) \
		CLOCK_GROUP_PATTERN='$(FAST15_NEW_REGISTERS)' CLOCK_GROUP_LABEL=changed \
		CLOCK_MAX_LATENCY=$(CLOCK_MAX_LATENCY) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
		bash -o pipefail -c '$(PNR) scripts/clock_report.tcl 2>&1 | tee $(FAST15_BUILD)/clock_start/clock_report.log'

# PICTURE
# The routed layout with the cells that the ECO added (group 0) or resized and moved (group 1).
fast15-picture:
	$(call layout_built,$@,$(FAST15_BUILD)/6_final.def,fast15-final)
	$(PYTHON) scripts/eco_cells.py --start $(FAST_BUILD)/6_final.def --final $(FAST15_BUILD)/6_final.def \
		--out $(FAST15_BUILD)/eco_cells.txt
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FAST15_BUILD)/6_final.def PICTURE_PNG=$(FAST15_BUILD)/6_final_eco.png \
		PICTURE_PIXELS=600 PICTURE_HIGHLIGHT=$(FAST15_BUILD)/eco_cells.txt openroad -no_init -exit scripts/layout_picture.tcl
	convert $(FAST15_BUILD)/6_final_eco.png -resize 420x -colors 64 PNG8:runs/route_fast15.png
