# REVISION B
# The ECO starts from revision A's routed database and writes its own folder; revision A's stages
# and files stay as they are.
ECO_DIR = $(ECO_BUILD)
ECO_START = $(BUILD)/6_final.odb
ECO_FUNC_SDC = eco/constraints/mbisr_revb_func.sdc
ECO_SHIFT_SDC = eco/constraints/mbisr_revb_shift.sdc
ECO_CONFIG = signoff/$(TOP)_revb.toml
ECO_SIGNOFF_OUT = build/signoff/$(TOP)_revb
ECO_CHECKS_DIR = build/checks_revb
ECO_ENV = LAYOUT_DIR=$(ECO_DIR) ECO_START=$(ECO_START) SDC_FUNC=$(ECO_FUNC_SDC) SDC_SHIFT=$(ECO_SHIFT_SDC) \
	SRAM_VIEWS=$(SRAM_VIEWS) THREADS=$(THREADS)

# $(call eco_stage,name,script,inputs,outputs)
define eco_stage
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/stamps
	$(STAGE) --name eco_$(1) --stamp $(ECO_DIR)/stamps/$(1).key \
		$(foreach file,flow/mbisr/setup.tcl $(FLOW_LIBRARY) $(PNR_HOOKS) $(SRAM_LIBS) eco/eco_lib.tcl $(2) $(3),--input $(file)) \
		$(foreach file,$(4),--output $(file)) \
		-- bash -o pipefail -c '$(ECO_ENV) $(PNR) $(2) 2>&1 | tee $(ECO_DIR)/logs/$(1).log'
endef

.PHONY: eco eco-edit eco-route eco-final eco-gds eco-equiv eco-power-sources eco-power-sources-fault eco-clock-report \
	eco-clock-report-fault eco-check-floorplan eco-check-floorplan-fault eco-check-scan eco-check-xprop

# EDIT
# Fuse pins to the east end of the south row, the fuse link's registers and gates beside them on
# existing clock leaves, long nets buffered, and the changed nets routed again.
eco-edit: final $(SRAM_ANTENNA_LEFS)
	$(call eco_stage,edit,eco/edit.tcl,$(ECO_START) constraints eco/constraints $(SRAM_ANTENNA_LEFS),\
		$(ECO_DIR)/4_eco_edit.odb $(ECO_DIR)/reports/eco_edit_touched.txt)

# ROUTED REPAIR
eco-route: eco-edit
	$(call eco_stage,route,eco/route.tcl,$(ECO_DIR)/4_eco_edit.odb constraints eco/constraints $(SRAM_ANTENNA_LEFS),\
		$(ECO_DIR)/5_route.odb $(ECO_DIR)/5_route.def)

# FILL AND FINAL VIEWS
# The first layout's finish script, run on the ECO's folder.
eco-final: eco-route
	$(call eco_stage,final,flow/mbisr/finish.tcl,$(ECO_DIR)/5_route.odb,\
		$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v)

ECO_GDS_MERGE = $(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(ECO_DIR)/6_final.def --tech $(PLATFORM_DIR)/sky130hd.lyt \
	$(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) --out $(ECO_DIR)/6_final.gds

eco-gds: eco-final
	$(STAGE) --name eco_gds --stamp $(ECO_DIR)/stamps/gds.key \
		$(foreach file,scripts/gds_merge.py $(ECO_DIR)/6_final.def $(GDS_LEFS) $(GDS_CELLS) $(PLATFORM_DIR)/sky130hd.lyt,--input $(file)) \
		--output $(ECO_DIR)/6_final.gds -- bash -o pipefail -c '$(ECO_GDS_MERGE) 2>&1 | tee $(ECO_DIR)/logs/gds.log'

eco: eco-gds

# EQUIVALENCE
# The final netlist of revision B against the frozen RTL.
eco-equiv:
	$(call layout_built,$@,$(ECO_DIR)/6_final.v,eco-final)
	$(EQUIV) --netlist $(ECO_DIR)/6_final.v --stages $(SYNTH_DIR)/stages --work $(ECO_DIR)/equiv $(RTL_FILES)

# POWER SOURCES
# The ECO keeps the grid, so the drop analysis takes the same feed points as revision A.
eco-power-sources:
	$(call layout_built,$@,$(ECO_DIR)/6_final.def,eco-final)
	$(PYTHON) scripts/power_sources.py --def $(ECO_DIR)/6_final.def --out $(ECO_DIR)/power_sources.toml
	cmp $(ECO_DIR)/power_sources.toml $(POWER_SOURCES) || { echo "eco-power-sources: the grid differs from revision A's"; exit 1; }

eco-power-sources-fault: eco-power-sources
	$(call power_sources_fault,$@,$(ECO_DIR)/6_final.def,$(POWER_SOURCES),$(ECO_CHECKS_DIR)/power_sources_fault)

# CLOCK FIGURES
eco-clock-report:
	$(call layout_built,$@,$(ECO_DIR)/6_final.def,eco-final)
	mkdir -p $(ECO_DIR)/clock
	CLOCK_DEF=$(ECO_DIR)/6_final.def CLOCK_OUT=$(ECO_DIR)/clock CLOCK_SDC=$(ECO_FUNC_SDC) SRAM_VIEWS=$(SRAM_VIEWS) \
		CLOCK_MAX_LATENCY=$(CLOCK_MAX_LATENCY) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
		bash -o pipefail -c '$(PNR) scripts/clock_report.tcl 2>&1 | tee $(ECO_DIR)/clock/clock_report.log'

eco-clock-report-fault: eco-clock-report
	$(call clock_report_fault,$@,$(ECO_DIR)/6_final.def,$(ECO_DIR)/clock,$(ECO_FUNC_SDC),$(ECO_CHECKS_DIR)/clock_fault)

# FLOORPLAN AND SCAN CHECK
# Revision B's pin order comes from a patched copy of the check: the fuse group in the last slots
# of the south row, and every other south pin at its place in revision A's final layout.
ECO_CHECK_FLOORPLAN_SCRIPT = $(ECO_CHECKS_DIR)/check_floorplan.py
ECO_CHECK_FLOORPLAN = $(PYTHON) $(ECO_CHECK_FLOORPLAN_SCRIPT) --netlist $(SYNTH_NETLIST) --reference-def $(BUILD)/6_final.def

$(ECO_CHECK_FLOORPLAN_SCRIPT): scripts/check_floorplan.py eco/check_floorplan_revb.patch
	mkdir -p $(@D)
	patch --quiet -o - scripts/check_floorplan.py eco/check_floorplan_revb.patch > $@

eco-check-floorplan: $(ECO_CHECK_FLOORPLAN_SCRIPT)
	$(call layout_built,$@,$(ECO_DIR)/6_final.def $(BUILD)/6_final.def,eco-final)
	$(ECO_CHECK_FLOORPLAN) --def $(ECO_DIR)/6_final.def

# A copy of revision B's layout with the fuse group in reverse order must fail the pin-order check.
ECO_FAULT_DIR = $(ECO_CHECKS_DIR)/floorplan_fault
eco-check-floorplan-fault: $(ECO_CHECK_FLOORPLAN_SCRIPT)
	rm -rf $(ECO_FAULT_DIR)
	mkdir -p $(ECO_FAULT_DIR)
	$(PYTHON) eco/reverse_fuse_pins.py --def $(ECO_DIR)/6_final.def --out $(ECO_FAULT_DIR)/fuse_reversed.def
	@if $(ECO_CHECK_FLOORPLAN) --def $(ECO_FAULT_DIR)/fuse_reversed.def > $(ECO_FAULT_DIR)/fuse_reversed.log; then \
		echo "eco-check-floorplan-fault: the reversed fuse group was not caught"; exit 1; \
	fi
	@grep -q "FAIL: south pins differ from the hub's order" $(ECO_FAULT_DIR)/fuse_reversed.log || \
		{ echo "eco-check-floorplan-fault: failed for another reason"; cat $(ECO_FAULT_DIR)/fuse_reversed.log; exit 1; }
	@echo "eco-check-floorplan-fault: caught: $$(grep -m1 'FAIL: south pins' $(ECO_FAULT_DIR)/fuse_reversed.log)"

# SCAN SHIFT AND RESET CHECK ON THE FINAL NETLIST
eco-check-scan:
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_DIR)/6_final.v CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-check-xprop:
	$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$(ECO_DIR)/6_final.v CHECKS_DIR=$(ECO_CHECKS_DIR)

# DESIGN FILE
# design.json names revision A's functional constraints, so revision B's sign-off reads a copy that
# names its own.
ECO_DESIGN = build/designs/$(TOP)_revb.json
$(ECO_DESIGN): design.json scripts/level_design.py
	$(PYTHON) scripts/level_design.py --design design.json --sdc $(ECO_FUNC_SDC) --out $@

# PATH GROUPS BEFORE AND AFTER
# Worst setup and hold of the test-port and fuse-link paths in both revisions, one corner a
# session, on the parasitics of each revision's last sign-off run.
PATH_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
PATHS_DIR = $(ECO_DIR)/paths
paths_a = PATHS_DEF=$(BUILD)/6_final.def PATHS_SDC=$(FUNC_SDC) PATHS_SPEF=$(SIGNOFF_OUT)/parasitics/$(1).spef
paths_b = PATHS_DEF=$(ECO_DIR)/6_final.def PATHS_SDC=$(ECO_FUNC_SDC) PATHS_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/$(1).spef

.PHONY: eco-path-groups
eco-path-groups:
	mkdir -p $(PATHS_DIR)
	$(foreach revision,a b,$(foreach corner,$(PATH_CORNERS),\
		$(call paths_$(revision),$(corner)) PATHS_CORNER=$(corner) PATHS_OUT=$(PATHS_DIR)/$(revision)_$(corner).txt \
		SRAM_VIEWS=$(SRAM_VIEWS) $(PNR) scripts/path_groups.tcl > $(PATHS_DIR)/$(revision)_$(corner).log 2>&1 || \
		{ tail -5 $(PATHS_DIR)/$(revision)_$(corner).log; exit 1; }$(newline)))
	@for revision in a b; do echo "revision $$revision"; cat $(PATHS_DIR)/$${revision}_*.txt | awk '{print "  " $$1, $$2, "setup", $$4, "hold", $$8}'; done

# ROUTED PICTURE
.PHONY: eco-picture
eco-picture: eco-final
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_DIR)/6_final.def PICTURE_PNG=$(ECO_DIR)/6_final.png PICTURE_PIXELS=600 \
		openroad -no_init -exit scripts/layout_picture.tcl
