LAYOUT_DIR ?= $(BUILD)
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_LOGS = $(LAYOUT_DIR)/logs
LAYOUT_STAMPS = $(LAYOUT_DIR)/stamps
FLOW_LIBRARY = $(wildcard flow/lib/*.tcl)

# Settings a run may change from the command line; each belongs to the key of every stage.
LAYOUT_SETTINGS = UTILIZATION ASPECT PLACE_DENSITY
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC_FUNC=$(FUNC_SDC) SRAM_VIEWS=$(SRAM_VIEWS) \
	THREADS=$(THREADS) $(foreach setting,$(LAYOUT_SETTINGS),$(setting)=$($(setting)))

define newline


endef

# $(call layout_stage,name,script,inputs,outputs[,more environment])
define layout_stage
	mkdir -p $(LAYOUT_LOGS) $(LAYOUT_STAMPS)
	$(STAGE) --name $(1) --stamp $(LAYOUT_STAMPS)/$(1).key \
		$(foreach file,flow/mbisr/setup.tcl $(FLOW_LIBRARY) $(PNR_HOOKS) $(SRAM_LIBS) flow/mbisr/$(2) $(3),--input $(file)) \
		$(foreach setting,$(LAYOUT_SETTINGS),--setting $(setting)=$($(setting))) $(foreach setting,$(5),--setting $(setting)) \
		$(foreach file,$(4),--output $(file)) \
		-- bash -o pipefail -c '$(LAYOUT_ENV) $(5) $(PNR) flow/mbisr/$(2) 2>&1 | tee $(LAYOUT_LOGS)/$(1).log'
endef

.PHONY: floorplan scan stitch place cts route final gds clock-report final-picture check-modes check-floorplan check-floorplan-fault layout-picture

floorplan: $(SRAM_LIBS) $(if $(filter $(SYNTH_NETLIST),$(LAYOUT_NETLIST)),synth)
	$(call layout_stage,floorplan,floorplan.tcl,$(LAYOUT_NETLIST) constraints flow/mbisr/pins.tcl flow/mbisr/pdn.tcl,\
		$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/1_floorplan.def)

scan: floorplan
	$(call layout_stage,scan,scan_swap.tcl,$(LAYOUT_DIR)/1_floorplan.odb,$(LAYOUT_DIR)/1_scan.odb)

stitch: scan
	$(call layout_stage,stitch,scan_stitch.tcl,$(LAYOUT_DIR)/1_scan.odb constraints,$(LAYOUT_DIR)/2_1_stitch.odb)

place: stitch
	$(call layout_stage,place,place.tcl,$(LAYOUT_DIR)/2_1_stitch.odb constraints,\
		$(LAYOUT_DIR)/2_place.odb $(LAYOUT_DIR)/2_place.def $(LAYOUT_DIR)/2_place.v)
	$(MAKE) --no-print-directory check-modes

# Sign-off times every endpoint in each mode, so one left untimed in either fails here already.
check-modes:
	$(foreach mode,func shift,$(call layout_stage,modes_$(mode),check_modes.tcl,$(LAYOUT_DIR)/2_place.odb constraints,\
		$(LAYOUT_DIR)/reports/unconstrained_$(mode).txt,MODE=$(mode))$(newline))
	@for mode in func shift; do \
		if [ -s $(LAYOUT_DIR)/reports/unconstrained_$$mode.txt ]; then \
			echo "check-modes: endpoints untimed in $$mode:"; head -20 $(LAYOUT_DIR)/reports/unconstrained_$$mode.txt; failed=1; \
		fi; \
	done; exit $${failed:-0}

# FLOORPLAN AND SCAN CHECK
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --netlist $(LAYOUT_NETLIST)

check-floorplan:
	$(call layout_built,$@,$(LAYOUT_DIR)/2_place.def,place)
	$(CHECK_FLOORPLAN) --def $(LAYOUT_DIR)/2_place.def

# Each copy of the placed layout carries one planted fault, and the check must reject it.
FAULT_DIR = $(LAYOUT_DIR)/faults
check-floorplan-fault:
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	$(PYTHON) tests/cases/floorplan_faults.py --def $(LAYOUT_DIR)/2_place.def --settings flow/mbisr/setup.tcl --out $(FAULT_DIR)
	@set -e; for fault in $(FAULT_DIR)/*.def; do \
		name=$$(basename $$fault .def); \
		settings=$(FAULT_DIR)/$$name.tcl; test -f $$settings || settings=flow/mbisr/setup.tcl; \
		if $(CHECK_FLOORPLAN) --def $$fault --settings $$settings > $(FAULT_DIR)/$$name.log; then \
			echo "check-floorplan-fault: $$name was not caught"; exit 1; \
		fi; \
		grep -qE "FAIL: $$(cat $(FAULT_DIR)/$$name.expect)" $(FAULT_DIR)/$$name.log || \
			{ echo "check-floorplan-fault: $$name failed for another reason"; cat $(FAULT_DIR)/$$name.log; exit 1; }; \
		echo "check-floorplan-fault: $$name caught"; \
	done

# PICTURES
layout-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/2_place.def PICTURE_PNG=$(LAYOUT_DIR)/2_place.png \
		PICTURE_CONGESTION_PNG=$(LAYOUT_DIR)/2_place_congestion.png openroad -no_init -exit scripts/layout_picture.tcl

# CLOCK TREE
cts: place
	$(call layout_stage,cts,clock.tcl,$(LAYOUT_DIR)/2_place.odb constraints,$(LAYOUT_DIR)/3_cts.odb $(LAYOUT_DIR)/3_cts.def)

# ROUTING
# Run-time copies of the SRAM LEFs give every input pin a gate area, so that the antenna check and
# repair see the nets into the macros.
SRAM_ANTENNA_LEFS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lef)

$(SRAM_VIEWS)/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef
	mkdir -p $(@D)
	awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@.tmp
	mv $@.tmp $@

route: cts $(SRAM_ANTENNA_LEFS)
	$(call layout_stage,route,route.tcl,$(LAYOUT_DIR)/3_cts.odb constraints $(SRAM_ANTENNA_LEFS),\
		$(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route.def)

# FINISH
final: route
	$(call layout_stage,final,finish.tcl,$(LAYOUT_DIR)/5_route.odb,\
		$(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v)

# GDS
# KLayout streams the final DEF with the kit's cell layouts and the SRAMs' own GDS.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
GDS_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)
GDS_CELLS = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(sram).gds)
GDS_MERGE = $(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(LAYOUT_DIR)/6_final.def --tech $(PLATFORM_DIR)/sky130hd.lyt \
	$(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) --out $(LAYOUT_DIR)/6_final.gds

gds: final
	$(STAGE) --name gds --stamp $(LAYOUT_STAMPS)/gds.key \
		$(foreach file,scripts/gds_merge.py $(LAYOUT_DIR)/6_final.def $(GDS_LEFS) $(GDS_CELLS) $(PLATFORM_DIR)/sky130hd.lyt,--input $(file)) \
		--output $(LAYOUT_DIR)/6_final.gds -- bash -o pipefail -c '$(GDS_MERGE) 2>&1 | tee $(LAYOUT_LOGS)/gds.log'

# CLOCK FIGURES
# Insertion delay, skew and the spread of the south port registers at every corner, from the
# final DEF; a limit set below the measured figure makes the check fail.
CLOCK_MAX_LATENCY ?= 3.5
CLOCK_MAX_SKEW ?= 0.6
CLOCK_SPEF_DIR ?=
CLOCK_DIR = $(LAYOUT_DIR)/clock
clock-report:
	$(call layout_built,$@,$(LAYOUT_DIR)/6_final.def,final)
	mkdir -p $(CLOCK_DIR)
	CLOCK_DEF=$(LAYOUT_DIR)/6_final.def CLOCK_OUT=$(CLOCK_DIR) CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) SRAM_VIEWS=$(SRAM_VIEWS) \
		CLOCK_MAX_LATENCY=$(CLOCK_MAX_LATENCY) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
		bash -o pipefail -c '$(PNR) scripts/clock_report.tcl 2>&1 | tee $(CLOCK_DIR)/clock_report.log'

# ROUTED PICTURE
final-picture: final
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/6_final.def PICTURE_PNG=$(LAYOUT_DIR)/6_final.png PICTURE_PIXELS=600 \
		openroad -no_init -exit scripts/layout_picture.tcl
