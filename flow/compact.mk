# COMPACT DERIVATIVE
# Release 1.2: the release 1.1 function from synthesis in the smaller slot of the next chip. Its
# own scripts are in flow/mbisr_compact; scan insertion, the mode check and the fill come from
# the flow of revision A, whose scripts take every path from the environment.
COMPACT = $(TOP)_compact
COMPACT_BUILD = build/$(COMPACT)
COMPACT_FLOW = flow/mbisr_compact
COMPACT_RTL_FILES = $(RELEASE11_RTL_FILES)
COMPACT_SYNTH_DIR = $(COMPACT_BUILD)/synth
COMPACT_SYNTH = $(COMPACT_SYNTH_DIR)/$(TOP).v
COMPACT_FUNC_SDC = constraints/$(COMPACT)_func.sdc
COMPACT_SHIFT_SDC = constraints/$(COMPACT)_shift.sdc
COMPACT_CONSTRAINTS = constraints eco/constraints
COMPACT_CONFIG = signoff/$(COMPACT).toml

# Settings a run may change from the command line; each belongs to the key of every stage.
COMPACT_SOUTH_BAND ?= 187.68
COMPACT_ROW_CHANNEL ?= 239
COMPACT_PLACE_DENSITY ?= 0.45
COMPACT_SETTINGS = SOUTH_BAND=$(COMPACT_SOUTH_BAND) ROW_CHANNEL=$(COMPACT_ROW_CHANNEL) PLACE_DENSITY=$(COMPACT_PLACE_DENSITY)
COMPACT_ENV = LAYOUT_DIR=$(COMPACT_BUILD) NETLIST=$(COMPACT_SYNTH) SDC_FUNC=$(COMPACT_FUNC_SDC) SDC_SHIFT=$(COMPACT_SHIFT_SDC) \
	SRAM_VIEWS=$(SRAM_VIEWS) THREADS=$(THREADS) $(COMPACT_SETTINGS)

.PHONY: compact compact-synth compact-floorplan compact-scan compact-stitch compact-place compact-check-modes \
	compact-cts compact-route compact-eco compact-final compact-gds compact-picture compact-layout-picture

compact: compact-gds

# SYNTHESIS
compact-synth: $(SRAM_LIBS) release11-src
	mkdir -p $(COMPACT_SYNTH_DIR)
	$(STAGE) --name compact_synth --stamp $(COMPACT_SYNTH_DIR)/stage.key \
		$(foreach file,$(COMPACT_RTL_FILES) $(COMPACT_CONSTRAINTS) tools/synth.tcl $(SLOW_LIB) $(SRAM_LIBS) $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS),--input $(file)) \
		--output $(COMPACT_SYNTH) --output $(COMPACT_SYNTH_DIR)/stats.txt \
		-- bash -o pipefail -c '$(SYNTH_ENV) SYNTH_DIR=$(COMPACT_SYNTH_DIR) SYNTH_FILES="$(COMPACT_RTL_FILES)" \
		SYNTH_SDC=$(COMPACT_FUNC_SDC) $(SYNTH) 2>&1 | tee $(COMPACT_SYNTH_DIR)/synth.log'

# LAYOUT STAGES
# $(call compact_stage,name,script,inputs,outputs[,more environment])
define compact_stage
	mkdir -p $(COMPACT_BUILD)/logs $(COMPACT_BUILD)/stamps
	$(STAGE) --name compact_$(1) --stamp $(COMPACT_BUILD)/stamps/$(1).key \
		$(foreach file,$(dir $(2))setup.tcl $(FLOW_LIBRARY) $(PNR_HOOKS) $(SRAM_LIBS) $(2) $(3),--input $(file)) \
		$(foreach setting,$(COMPACT_SETTINGS) $(5),--setting $(setting)) $(foreach file,$(4),--output $(file)) \
		-- bash -o pipefail -c '$(COMPACT_ENV) $(5) $(PNR) $(2) 2>&1 | tee $(COMPACT_BUILD)/logs/$(1).log'
endef

compact-floorplan: compact-synth
	$(call compact_stage,floorplan,$(COMPACT_FLOW)/floorplan.tcl,$(COMPACT_SYNTH) $(COMPACT_CONSTRAINTS) $(COMPACT_FLOW)/pdn.tcl,\
		$(COMPACT_BUILD)/1_floorplan.odb $(COMPACT_BUILD)/1_floorplan.def)

compact-scan: compact-floorplan
	$(call compact_stage,scan,flow/mbisr/scan_swap.tcl,$(COMPACT_BUILD)/1_floorplan.odb,$(COMPACT_BUILD)/1_scan.odb)

compact-stitch: compact-scan
	$(call compact_stage,stitch,flow/mbisr/scan_stitch.tcl,$(COMPACT_BUILD)/1_scan.odb $(COMPACT_CONSTRAINTS),\
		$(COMPACT_BUILD)/2_1_stitch.odb)

compact-place: compact-stitch
	$(call compact_stage,place,$(COMPACT_FLOW)/place.tcl,$(COMPACT_BUILD)/2_1_stitch.odb $(COMPACT_CONSTRAINTS),\
		$(COMPACT_BUILD)/2_place.odb $(COMPACT_BUILD)/2_place.def $(COMPACT_BUILD)/2_place.v)
	$(MAKE) --no-print-directory compact-check-modes

# Every endpoint must be timed in both modes, as sign-off times them.
compact-check-modes:
	$(foreach mode,func shift,$(call compact_stage,modes_$(mode),flow/mbisr/check_modes.tcl,\
		$(COMPACT_BUILD)/2_place.odb $(COMPACT_CONSTRAINTS),$(COMPACT_BUILD)/reports/unconstrained_$(mode).txt,MODE=$(mode))$(newline))
	@for mode in func shift; do \
		if [ -s $(COMPACT_BUILD)/reports/unconstrained_$$mode.txt ]; then \
			echo "compact-check-modes: endpoints untimed in $$mode:"; head -20 $(COMPACT_BUILD)/reports/unconstrained_$$mode.txt; failed=1; \
		fi; \
	done; exit $${failed:-0}

compact-cts: compact-place
	$(call compact_stage,cts,$(COMPACT_FLOW)/clock.tcl,$(COMPACT_BUILD)/2_place.odb $(COMPACT_CONSTRAINTS),\
		$(COMPACT_BUILD)/3_cts.odb $(COMPACT_BUILD)/3_cts.def)

compact-route: compact-cts $(SRAM_ANTENNA_LEFS)
	$(call compact_stage,route,$(COMPACT_FLOW)/route.tcl,$(COMPACT_BUILD)/3_cts.odb $(COMPACT_CONSTRAINTS) $(SRAM_ANTENNA_LEFS),\
		$(COMPACT_BUILD)/5_route.odb $(COMPACT_BUILD)/5_route.def)

# The last violations are mended on the routed database.
compact-eco: compact-route
	$(call compact_stage,eco,$(COMPACT_FLOW)/eco.tcl,$(COMPACT_BUILD)/5_route.odb $(COMPACT_CONSTRAINTS) $(SRAM_ANTENNA_LEFS),\
		$(COMPACT_BUILD)/5_eco.odb $(COMPACT_BUILD)/5_eco.def)

compact-final: compact-eco
	$(call compact_stage,final,$(COMPACT_FLOW)/finish.tcl,$(COMPACT_BUILD)/5_eco.odb,\
		$(COMPACT_BUILD)/6_final.odb $(COMPACT_BUILD)/6_final.def $(COMPACT_BUILD)/6_final.v)

compact-gds: compact-final
	$(STAGE) --name compact_gds --stamp $(COMPACT_BUILD)/stamps/gds.key \
		$(foreach file,scripts/gds_merge.py $(COMPACT_BUILD)/6_final.def $(GDS_LEFS) $(GDS_CELLS) $(PLATFORM_DIR)/sky130hd.lyt,--input $(file)) \
		--output $(COMPACT_BUILD)/6_final.gds -- bash -o pipefail -c '$(KLAYOUT_PYTHON) scripts/gds_merge.py \
		--def $(COMPACT_BUILD)/6_final.def --tech $(PLATFORM_DIR)/sky130hd.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
		$(foreach gds,$(GDS_CELLS),--gds $(gds)) --out $(COMPACT_BUILD)/6_final.gds 2>&1 | tee $(COMPACT_BUILD)/logs/gds.log'

# PICTURES
compact-layout-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(COMPACT_BUILD)/2_place.def PICTURE_PNG=$(COMPACT_BUILD)/2_place.png \
		PICTURE_CONGESTION_PNG=$(COMPACT_BUILD)/2_place_congestion.png openroad -no_init -exit scripts/layout_picture.tcl

compact-picture: compact-final
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(COMPACT_BUILD)/6_final.def PICTURE_PNG=$(COMPACT_BUILD)/6_final.png PICTURE_PIXELS=600 \
		openroad -no_init -exit scripts/layout_picture.tcl
