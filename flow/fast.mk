# 100 MHZ SPEED GRADE
# Release 1.4: the release 1.1 function from synthesis at a 10.0 ns core period, in revision A's
# die with revision B's pins. The RTL is a copy of the release 1.1 RTL with the grade's own patches
# (eco/mbisr_fast) applied; scan insertion and the mode check come from revision A's flow.
FAST = $(TOP)_fast
FAST_BUILD = build/$(FAST)
FAST_FLOW = flow/$(FAST)
FAST_SRC = $(FAST_BUILD)/src
FAST_PATCHES = $(sort $(wildcard eco/$(FAST)/*.patch))
FAST_RTL_FILES = $(addprefix $(FAST_SRC)/,$(RTL_FILES))
FAST_SYNTH_DIR = $(FAST_BUILD)/synth
FAST_SYNTH = $(FAST_SYNTH_DIR)/$(TOP).v
FAST_FUNC_SDC = constraints/$(FAST)_func.sdc
FAST_SHIFT_SDC = constraints/$(FAST)_shift.sdc
FAST_CONSTRAINTS = constraints eco/constraints
FAST_CONFIG = signoff/$(FAST).toml
FAST_PERIOD = 10.0

# Settings a run may change from the command line; each belongs to the key of every stage.
FAST_SOUTH_BAND ?= 300.0
FAST_ROW_CHANNEL ?= 360.0
FAST_PLACE_DENSITY ?= 0.28
FAST_WEST_STRIP ?= 129.0
FAST_SETTINGS = SOUTH_BAND=$(FAST_SOUTH_BAND) ROW_CHANNEL=$(FAST_ROW_CHANNEL) PLACE_DENSITY=$(FAST_PLACE_DENSITY) \
	WEST_STRIP=$(FAST_WEST_STRIP)
FAST_ENV = LAYOUT_DIR=$(FAST_BUILD) NETLIST=$(FAST_SYNTH) SDC_FUNC=$(FAST_FUNC_SDC) SDC_SHIFT=$(FAST_SHIFT_SDC) \
	SRAM_VIEWS=$(SRAM_VIEWS) THREADS=$(THREADS) $(FAST_SETTINGS)

.PHONY: fast fast-src fast-synth fast-floorplan fast-scan fast-stitch fast-place fast-check-modes \
	fast-cts fast-route fast-eco fast-final fast-gds fast-picture fast-layout-picture

fast: fast-gds

# RTL
# The release 1.1 copy with the grade's patches on top; the frozen RTL and the release 1.1
# patches are not touched.
fast-src: $(FAST_SRC)/.patched

$(FAST_SRC)/.patched: $(RELEASE11_SRC)/.patched $(FAST_PATCHES)
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r $(RELEASE11_SRC)/rtl $(RELEASE11_SRC)/tb $(FAST_SRC)/
	sed 's#$(RELEASE11_SRC)/#$(FAST_SRC)/#g' $(RELEASE11_SRC)/design.json > $(FAST_SRC)/design.json
	for patch in $(abspath $(FAST_PATCHES)); do patch --quiet --batch -p1 -d $(FAST_SRC) -i $$patch || exit 1; done
	touch $@

# SYNTHESIS
fast-synth: $(SRAM_LIBS) fast-src
	mkdir -p $(FAST_SYNTH_DIR)
	$(STAGE) --name fast_synth --stamp $(FAST_SYNTH_DIR)/stage.key \
		$(foreach file,$(FAST_RTL_FILES) $(FAST_CONSTRAINTS) tools/synth.tcl $(SLOW_LIB) $(SRAM_LIBS) $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS),--input $(file)) \
		--output $(FAST_SYNTH) --output $(FAST_SYNTH_DIR)/stats.txt \
		-- bash -o pipefail -c '$(SYNTH_ENV) SYNTH_DIR=$(FAST_SYNTH_DIR) SYNTH_FILES="$(FAST_RTL_FILES)" \
		SYNTH_SDC=$(FAST_FUNC_SDC) SYNTH_SDC_DIRS=eco/constraints $(SYNTH) 2>&1 | tee $(FAST_SYNTH_DIR)/synth.log'

# LAYOUT STAGES
# $(call fast_stage,name,script,inputs,outputs[,more environment])
define fast_stage
	mkdir -p $(FAST_BUILD)/logs $(FAST_BUILD)/stamps
	$(STAGE) --name fast_$(1) --stamp $(FAST_BUILD)/stamps/$(1).key \
		$(foreach file,$(dir $(2))setup.tcl $(FLOW_LIBRARY) $(PNR_HOOKS) $(SRAM_LIBS) $(2) $(3),--input $(file)) \
		$(foreach setting,$(FAST_SETTINGS) $(5),--setting $(setting)) $(foreach file,$(4),--output $(file)) \
		-- bash -o pipefail -c '$(FAST_ENV) $(5) $(PNR) $(2) 2>&1 | tee $(FAST_BUILD)/logs/$(1).log'
endef

fast-floorplan: fast-synth
	$(call fast_stage,floorplan,$(FAST_FLOW)/floorplan.tcl,$(FAST_SYNTH) $(FAST_CONSTRAINTS) $(FAST_FLOW)/pdn.tcl,\
		$(FAST_BUILD)/1_floorplan.odb $(FAST_BUILD)/1_floorplan.def)

fast-scan: fast-floorplan
	$(call fast_stage,scan,flow/mbisr/scan_swap.tcl,$(FAST_BUILD)/1_floorplan.odb,$(FAST_BUILD)/1_scan.odb)

fast-stitch: fast-scan
	$(call fast_stage,stitch,flow/mbisr/scan_stitch.tcl,$(FAST_BUILD)/1_scan.odb $(FAST_CONSTRAINTS),\
		$(FAST_BUILD)/2_1_stitch.odb)

fast-place: fast-stitch
	$(call fast_stage,place,$(FAST_FLOW)/place.tcl,$(FAST_BUILD)/2_1_stitch.odb $(FAST_CONSTRAINTS),\
		$(FAST_BUILD)/2_place.odb $(FAST_BUILD)/2_place.def $(FAST_BUILD)/2_place.v)
	$(MAKE) --no-print-directory fast-check-modes

# Every endpoint must be timed in both modes, as sign-off times them.
fast-check-modes:
	$(foreach mode,func shift,$(call fast_stage,modes_$(mode),flow/mbisr/check_modes.tcl,\
		$(FAST_BUILD)/2_place.odb $(FAST_CONSTRAINTS),$(FAST_BUILD)/reports/unconstrained_$(mode).txt,MODE=$(mode))$(newline))
	@for mode in func shift; do \
		if [ -s $(FAST_BUILD)/reports/unconstrained_$$mode.txt ]; then \
			echo "fast-check-modes: endpoints untimed in $$mode:"; head -20 $(FAST_BUILD)/reports/unconstrained_$$mode.txt; failed=1; \
		fi; \
	done; exit $${failed:-0}

fast-cts: fast-place
	$(call fast_stage,cts,$(FAST_FLOW)/clock.tcl,$(FAST_BUILD)/2_place.odb $(FAST_CONSTRAINTS),\
		$(FAST_BUILD)/3_cts.odb $(FAST_BUILD)/3_cts.def)

fast-route: fast-cts $(SRAM_ANTENNA_LEFS)
	$(call fast_stage,route,$(FAST_FLOW)/route.tcl,$(FAST_BUILD)/3_cts.odb $(FAST_CONSTRAINTS) $(SRAM_ANTENNA_LEFS),\
		$(FAST_BUILD)/5_route.odb $(FAST_BUILD)/5_route.def)

# The last violations are mended on the routed database.
fast-eco: fast-route
	$(call fast_stage,eco,$(FAST_FLOW)/eco.tcl,$(FAST_BUILD)/5_route.odb $(FAST_CONSTRAINTS) $(SRAM_ANTENNA_LEFS),\
		$(FAST_BUILD)/5_eco.odb $(FAST_BUILD)/5_eco.def)

fast-final: fast-eco
	$(call fast_stage,final,$(FAST_FLOW)/finish.tcl,$(FAST_BUILD)/5_eco.odb,\
		$(FAST_BUILD)/6_final.odb $(FAST_BUILD)/6_final.def $(FAST_BUILD)/6_final.v)

fast-gds: fast-final
	$(STAGE) --name fast_gds --stamp $(FAST_BUILD)/stamps/gds.key \
		$(foreach file,scripts/gds_merge.py $(FAST_BUILD)/6_final.def $(GDS_LEFS) $(GDS_CELLS) $(PLATFORM_DIR)/sky130hd.lyt,--input $(file)) \
		--output $(FAST_BUILD)/6_final.gds -- bash -o pipefail -c '$(KLAYOUT_PYTHON) scripts/gds_merge.py \
		--def $(FAST_BUILD)/6_final.def --tech $(PLATFORM_DIR)/sky130hd.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
		$(foreach gds,$(GDS_CELLS),--gds $(gds)) --out $(FAST_BUILD)/6_final.gds 2>&1 | tee $(FAST_BUILD)/logs/gds.log'

# PICTURES
fast-layout-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FAST_BUILD)/2_place.def PICTURE_PNG=$(FAST_BUILD)/2_place.png \
		PICTURE_CONGESTION_PNG=$(FAST_BUILD)/2_place_congestion.png openroad -no_init -exit scripts/layout_picture.tcl

fast-picture: fast-final
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FAST_BUILD)/6_final.def PICTURE_PNG=$(FAST_BUILD)/6_final.png PICTURE_PIXELS=600 \
		openroad -no_init -exit scripts/layout_picture.tcl
