# RELEASE 1.1
# The functional ECO on both released layouts: revision A1 from revision A's final database and
# revision B1 from revision B's. The changed RTL and bench are patches applied to a copy in
# build/release_1_1/src (rtl.mk); the frozen files are not touched.
R11 = build/release_1_1
R11_SRC = $(RELEASE11_SRC)
R11_RTL_FILES = $(addprefix $(R11_SRC)/,$(RTL_FILES))
R11_FROZEN_SYNTH = $(R11)/synth_frozen
R11_SYNTH = $(R11)/synth
R11_LEFS = $(SC_LEF) $(SRAM_LEFS)
R11_NEW_REGISTERS = ^u_port[0-3]\.peak_fill|^u_ring\.release_count

r11_synth_env = SYNTH_DIR=$(1) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) SLOW_LIB=$(SLOW_LIB) SRAM_LIBS="$(SRAM_LIBS)" \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEFS="$(SRAM_LEFS)" SYNTH_FILES="$(2)" SYNTH_SDC=$(FUNC_SDC) SYNTH_LIKE=$(3)

.PHONY: r11-synth-frozen r11-synth r11-patch

# The frozen RTL again, to record the operator choices of the released netlist. The netlist must
# come out equal to the released one, byte for byte.
r11-synth-frozen: synth
	$(STAGE) --name r11_synth_frozen --stamp $(R11_FROZEN_SYNTH)/stage.key \
		$(foreach file,$(RTL_FILES) constraints tools/synth_like.tcl $(SLOW_LIB) $(SRAM_LIBS) $(SC_LEF) $(SRAM_LEFS),--input $(file)) \
		--output $(R11_FROZEN_SYNTH)/$(TOP).v --output $(R11_FROZEN_SYNTH)/choices.txt \
		-- bash -o pipefail -c 'mkdir -p $(R11_FROZEN_SYNTH) && $(call r11_synth_env,$(R11_FROZEN_SYNTH),$(RTL_FILES),) \
		$(SYNTH_LIKE) > $(R11_FROZEN_SYNTH)/synth.log 2>&1'
	cmp $(R11_FROZEN_SYNTH)/$(TOP).v $(SYNTH_NETLIST)

# The changed RTL, built as the released run built its operators.
r11-synth: r11-synth-frozen release11-src
	$(STAGE) --name r11_synth --stamp $(R11_SYNTH)/stage.key \
		$(foreach file,$(R11_RTL_FILES) constraints tools/synth_like.tcl $(R11_FROZEN_SYNTH)/choices.txt $(SLOW_LIB) $(SRAM_LIBS),--input $(file)) \
		--output $(R11_SYNTH)/$(TOP).v \
		-- bash -o pipefail -c 'mkdir -p $(R11_SYNTH) && $(call r11_synth_env,$(R11_SYNTH),$(R11_RTL_FILES),$(R11_FROZEN_SYNTH)/choices.txt) \
		$(SYNTH_LIKE) > $(R11_SYNTH)/synth.log 2>&1'
	grep -h "FLOW-063" $(R11_SYNTH)/synth.log || true

# The patch: cones of the changed registers, proved on the released netlist before layout.
r11-patch: r11-synth
	$(STAGE) --name r11_patch --stamp $(R11)/patch/stage.key \
		$(foreach file,$(R11_RTL_FILES) $(SYNTH_NETLIST) $(R11_SYNTH)/$(TOP).v tools/eco_patch.py tools/equiv.py $(wildcard eco/release_1_1/*.py),--input $(file)) \
		--output $(R11)/patch/patch.json \
		-- bash -o pipefail -c 'mkdir -p $(R11)/patch && $(ECO_PATCH) --old $(SYNTH_NETLIST) --new $(R11_SYNTH)/$(TOP).v --work $(R11)/patch \
		--out $(R11)/patch/patch.json --liberty $(SLOW_LIB) $(foreach lef,$(R11_LEFS),--lef $(lef)) $(R11_RTL_FILES) 2>&1 | tee $(R11)/patch/patch.log'

# LAYOUT ECO, ONCE FOR EACH REVISION
# $(call r11_revision,name,start database,func sdc,shift sdc,target that builds the start)
define r11_revision
$(1)_DIR = build/$(TOP)_$(1)
$(1)_ENV = LAYOUT_DIR=build/$(TOP)_$(1) ECO_START=$(2) ECO_PATCH=build/$(TOP)_$(1)/patch.tcl SDC_FUNC=$(3) SDC_SHIFT=$(4) \
	SRAM_VIEWS=$(SRAM_VIEWS) THREADS=$(THREADS)

.PHONY: $(1)-map $(1)-edit $(1)-route $(1)-final $(1)-gds $(1) $(1)-equiv
# The patch's released nets, found in the start layout's netlist.
$(1)-map: $(5) r11-patch
	mkdir -p build/$(TOP)_$(1)/stamps
	$(STAGE) --name $(1)_map --stamp build/$(TOP)_$(1)/stamps/map.key \
		$$(foreach file,$(R11)/patch/patch.json $(SYNTH_NETLIST) $(patsubst %.odb,%.v,$(2)) $(wildcard eco/release_1_1/*.py),--input $$(file)) \
		--output build/$(TOP)_$(1)/patch.tcl -- $(PYTHON) eco/release_1_1/layout_map.py --patch $(R11)/patch/patch.json \
		--old $(SYNTH_NETLIST) --layout $(patsubst %.odb,%.v,$(2)) --liberty $(SLOW_LIB) $$(foreach lef,$(R11_LEFS),--lef $$(lef)) \
		--out build/$(TOP)_$(1)/patch.tcl

$(1)-edit: $(1)-map $(SRAM_ANTENNA_LEFS)
	$$(call r11_stage,$(1),edit,eco/release_1_1/functional.tcl,$(2) build/$(TOP)_$(1)/patch.tcl constraints eco/constraints $(SRAM_ANTENNA_LEFS),\
		build/$(TOP)_$(1)/4_eco_edit.odb build/$(TOP)_$(1)/reports/eco_edit_touched.txt)

$(1)-route: $(1)-edit
	$$(call r11_stage,$(1),route,eco/route.tcl,build/$(TOP)_$(1)/4_eco_edit.odb constraints eco/constraints $(SRAM_ANTENNA_LEFS),\
		build/$(TOP)_$(1)/5_route.odb build/$(TOP)_$(1)/5_route.def)

$(1)-final: $(1)-route
	$$(call r11_stage,$(1),final,flow/mbisr/finish.tcl,build/$(TOP)_$(1)/5_route.odb,\
		build/$(TOP)_$(1)/6_final.odb build/$(TOP)_$(1)/6_final.def build/$(TOP)_$(1)/6_final.v)

$(1)-gds: $(1)-final
	$(STAGE) --name $(1)_gds --stamp build/$(TOP)_$(1)/stamps/gds.key \
		$$(foreach file,scripts/gds_merge.py build/$(TOP)_$(1)/6_final.def $(GDS_LEFS) $(GDS_CELLS) $(PLATFORM_DIR)/sky130hd.lyt,--input $$(file)) \
		--output build/$(TOP)_$(1)/6_final.gds -- bash -o pipefail -c '$(KLAYOUT_PYTHON) scripts/gds_merge.py \
		--def build/$(TOP)_$(1)/6_final.def --tech $(PLATFORM_DIR)/sky130hd.lyt $$(foreach lef,$(GDS_LEFS),--lef $$(lef)) \
		$$(foreach gds,$(GDS_CELLS),--gds $$(gds)) --out build/$(TOP)_$(1)/6_final.gds 2>&1 | tee build/$(TOP)_$(1)/logs/gds.log'

$(1): $(1)-gds

# The final netlist against the changed RTL.
$(1)-equiv:
	$$(call layout_built,$$@,build/$(TOP)_$(1)/6_final.v,$(1)-final)
	$(EQUIV) --netlist build/$(TOP)_$(1)/6_final.v --stages $(R11_SYNTH)/stages --work build/$(TOP)_$(1)/equiv $(R11_RTL_FILES)

# The routed picture with the cells that the ECO added (group 0) or resized and moved (group 1)
# highlighted against the released start, and a small copy for the README.
.PHONY: $(1)-picture
$(1)-picture: $(1)-final
	$(PYTHON) scripts/eco_cells.py --start $(2:.odb=.def) --final build/$(TOP)_$(1)/6_final.def \
		--out build/$(TOP)_$(1)/eco_cells.txt
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/$(TOP)_$(1)/6_final.def PICTURE_PNG=build/$(TOP)_$(1)/6_final_eco.png \
		PICTURE_PIXELS=600 PICTURE_HIGHLIGHT=build/$(TOP)_$(1)/eco_cells.txt openroad -no_init -exit scripts/layout_picture.tcl
	convert build/$(TOP)_$(1)/6_final_eco.png -resize 420x -colors 64 PNG8:runs/route_$(1).png
endef

# $(call r11_stage,revision,name,script,inputs,outputs)
define r11_stage
	mkdir -p build/$(TOP)_$(1)/logs build/$(TOP)_$(1)/stamps
	$(STAGE) --name $(1)_$(2) --stamp build/$(TOP)_$(1)/stamps/$(2).key \
		$(foreach file,flow/mbisr/setup.tcl $(FLOW_LIBRARY) $(PNR_HOOKS) $(SRAM_LIBS) eco/eco_lib.tcl $(3) $(4),--input $(file)) \
		$(foreach file,$(5),--output $(file)) \
		-- bash -o pipefail -c '$($(1)_ENV) $(PNR) $(3) 2>&1 | tee build/$(TOP)_$(1)/logs/$(2).log'
endef

$(eval $(call r11_revision,a1,$(BUILD)/6_final.odb,$(FUNC_SDC),$(SHIFT_SDC),final))
$(eval $(call r11_revision,b1,$(ECO_BUILD)/6_final.odb,$(ECO_FUNC_SDC),$(ECO_SHIFT_SDC),eco-final))

# CHECKS OF A NEW REVISION
# The project's own checks of the release 1.1 layout: scan shift and the reset check on the final
# netlist against the changed RTL, the clock report, the floorplan and scan check, and the grid's
# feed points, which the ECO must leave as they were.
# $(call r11_signoff,name,floorplan check command,power sources of the start[,design file])
define r11_signoff
.PHONY: $(1)-checks $(1)-power-sources $(1)-power-sources-fault $(1)-clock-report $(1)-clock-report-fault
$(1)-power-sources:
	$$(call layout_built,$$@,build/$(TOP)_$(1)/6_final.def,$(1)-final)
	$(PYTHON) scripts/power_sources.py --def build/$(TOP)_$(1)/6_final.def --out build/$(TOP)_$(1)/power_sources.toml
	cmp build/$(TOP)_$(1)/power_sources.toml $$(POWER_SOURCES) || { echo "$(1)-power-sources: the grid differs from the start's"; exit 1; }

$(1)-power-sources-fault: $(1)-power-sources
	$$(call power_sources_fault,$$@,build/$(TOP)_$(1)/6_final.def,$$(POWER_SOURCES),build/checks_$(1)/power_sources_fault)

$(1)-clock-report:
	$$(call layout_built,$$@,build/$(TOP)_$(1)/6_final.def,$(1)-final)
	mkdir -p build/$(TOP)_$(1)/clock
	CLOCK_DEF=build/$(TOP)_$(1)/6_final.def CLOCK_OUT=build/$(TOP)_$(1)/clock CLOCK_SDC=$(3) SRAM_VIEWS=$(SRAM_VIEWS) \
		CLOCK_GROUP_PATTERN='$(R11_NEW_REGISTERS)' CLOCK_GROUP_LABEL=new \
		CLOCK_MAX_LATENCY=$$(CLOCK_MAX_LATENCY) CLOCK_MAX_SKEW=$$(CLOCK_MAX_SKEW) \
		bash -o pipefail -c '$(PNR) scripts/clock_report.tcl 2>&1 | tee build/$(TOP)_$(1)/clock/clock_report.log'

$(1)-clock-report-fault: $(1)-clock-report
	$$(call clock_report_fault,$$@,build/$(TOP)_$(1)/6_final.def,build/$(TOP)_$(1)/clock,$(3),build/checks_$(1)/clock_fault)

$(1)-checks:
	status=0; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=build/$(TOP)_$(1)/6_final.v CHECKS_DIR=build/checks_$(1) || status=1; \
	$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=build/$(TOP)_$(1)/6_final.v CHECKS_DIR=build/checks_$(1) \
		RTL_FILES="$(R11_RTL_FILES)" || status=1; \
	$(MAKE) --no-print-directory $(1)-clock-report || status=1; \
	$(2) --def build/$(TOP)_$(1)/6_final.def || status=1; \
	$(MAKE) --no-print-directory release11-check-mutant19 || status=1; \
	exit $$$$status

endef

# DESIGN FILE OF B1
# The release copy's design file names revision A's functional constraints, which are revision
# A1's as well. Revision B1 signs off with a copy that names revision B's.
R11_DESIGN_b1 = build/designs/$(TOP)_b1.json
$(R11_DESIGN_b1): $(R11_SRC)/.patched scripts/level_design.py
	$(PYTHON) scripts/level_design.py --design $(R11_SRC)/design.json --sdc $(ECO_FUNC_SDC) \
		--bench-define FLAG_HOLD_CYCLES=16 --bench-define RING_PERIOD_LOW_NS=25.0 --bench-define RING_PERIOD_HIGH_NS=50.0 --out $@

$(eval $(call r11_signoff,a1,$(CHECK_FLOORPLAN),$(FUNC_SDC)))
$(eval $(call r11_signoff,b1,$(ECO_CHECK_FLOORPLAN),$(ECO_FUNC_SDC),$(R11_DESIGN_b1)))

# HAND-OFF VIEWS OF A1 AND B1
# The same views and read-backs as for revisions A and B, against the changed RTL's synthesis.
# Revision B1's abstract is held to revision A's like revision B's; revision A1 has no reference.
HANDOFF_LAYOUT_a1 = build/$(TOP)_a1
HANDOFF_LAYOUT_b1 = build/$(TOP)_b1
HANDOFF_DIR_a1 = build/$(TOP)_a1/handoff
HANDOFF_DIR_b1 = build/$(TOP)_b1/handoff
HANDOFF_SDC_a1_func = $(FUNC_SDC)
HANDOFF_SDC_a1_shift = $(SHIFT_SDC)
HANDOFF_SDC_b1_func = $(ECO_FUNC_SDC)
HANDOFF_SDC_b1_shift = $(ECO_SHIFT_SDC)
HANDOFF_REFERENCE_b1 = a

.PHONY: handoff-11 handoff-a1 handoff-b1 handoff-check-fault-11 handoff-check-fault-a1 handoff-check-fault-b1
handoff-11:
	status=0; $(MAKE) --no-print-directory handoff-a1 || status=1; $(MAKE) --no-print-directory handoff-b1 || status=1; exit $$status

handoff-a1: a1-gds
handoff-b1: b1-gds
handoff-a1 handoff-b1: handoff-%: $(SRAM_LIBS)
	$(MAKE) --no-print-directory -j 1 handoff-views HANDOFF_REVISION=$* THREADS=$(HANDOFF_THREADS) HANDOFF_SYNTH=$(R11_SYNTH)/$(TOP).v

handoff-check-fault-11:
	status=0; $(MAKE) --no-print-directory handoff-check-fault-a1 || status=1; \
		$(MAKE) --no-print-directory handoff-check-fault-b1 || status=1; exit $$status

handoff-check-fault-a1 handoff-check-fault-b1: handoff-check-fault-%: $(SRAM_LIBS)
	$(MAKE) --no-print-directory -j 1 handoff-faults HANDOFF_REVISION=$* THREADS=$(HANDOFF_THREADS) HANDOFF_SYNTH=$(R11_SYNTH)/$(TOP).v

# TESTS OF RELEASE 1.1
# The changed bench on the changed RTL, as the test command runs release 1.0's.
.PHONY: release11-test
release11-test: release11-src
	signoff run signoff/$(TOP)_a1.toml --only lock,design,bench -j $(THREADS) --out build/signoff-bench-11

# Mutant 19 of the sign-off's draw, proved on the changed RTL as flow/checks.mk does on the frozen.
.PHONY: release11-check-mutant19 release11-check-mutant19-fault
release11-check-mutant19: release11-src $(SRAM_LIBS)
	$(call mutant19_check,$@,$(R11)/mutant19,$(R11_RTL_FILES))

release11-check-mutant19-fault: release11-src $(SRAM_LIBS)
	$(call mutant19_fault,$@,$(R11)/mutant19_fault,$(R11_RTL_FILES))
