# RELEASE 1.6
# The ring channel keeps a held result for its owner (keep.patch), made as a functional ECO on the
# routed layout of every level. The RTL of each level is patched in a copy; the frozen RTL, the
# release 1.1 and 1.5 copies and every earlier layout stay as they are.
R16 = build/release_1_6
R16_RTL_PATCH = eco/release_1_6/keep.patch
R16_LEFS = $(SC_LEF) $(SRAM_LEFS)
# The channel registers that read whether a frame starts a new access. That changes only for a frame
# to this node while a result is kept, which random values almost never give, so signatures would
# miss it and take nets for equal that differ there. These cones are taken as endpoints, and every
# cone is cut only where cells match one by one.
R16_ENDPOINTS = u_ring.req\$$$$_DFF_PP0_ u_ring.held\$$$$_DFFE_PP0P_ u_ring.aborted\$$$$_DFF_PP0_ \
	u_ring.ring_out_resp[0]\$$$$_DFF_PP0_ u_ring.ring_out_resp[1]\$$$$_DFF_PP0_

# SOURCES
# Three RTL bases take the same patch: the frozen RTL (A and B), the release 1.1 RTL (A1, B1 and the
# compact derivative) and the speed grade's release 1.5 RTL. Each bench takes its own patch.
# $(call r16_source,name,base folder,base design file,bench patch,base stamp)
define r16_source
R16_SRC_$(1) = $(R16)/src_$(1)
R16_RTL_FILES_$(1) = $$(addprefix $(R16)/src_$(1)/,$$(RTL_FILES))

$(R16)/src_$(1)/.patched: $(5) $(R16_RTL_PATCH) $(wildcard $(4)) eco/release_1_1/copy_design.py
	rm -rf $(R16)/src_$(1)
	mkdir -p $(R16)/src_$(1)
	cp -r $(2)/rtl $(2)/tb $(R16)/src_$(1)/
	sed 's#"$(subst .,\.,$(2))/#"#g' $(3) > $(R16)/src_$(1)/design.json
	for patch in $(abspath $(R16_RTL_PATCH) $(wildcard $(4))); do \
		patch --quiet --batch --no-backup-if-mismatch -p1 -d $(R16)/src_$(1) -i $$$$patch || exit 1; done
	$(PYTHON) eco/release_1_1/copy_design.py --design $(R16)/src_$(1)/design.json --prefix $(R16)/src_$(1)
	touch $$@
endef

$(eval $(call r16_source,10,.,design.json,eco/release_1_6/tb_frozen.patch,$(RTL_FILES) $(wildcard tb/* tb/models/*) design.json))
$(eval $(call r16_source,11,$(RELEASE11_SRC),$(RELEASE11_SRC)/design.json,eco/release_1_6/tb_11.patch,$(RELEASE11_SRC)/.patched))
$(eval $(call r16_source,15,$(FAST15_SRC),$(FAST15_SRC)/design.json,eco/release_1_6/tb_11.patch,$(FAST15_SRC)/.patched))

.PHONY: r16-src
r16-src: $(R16)/src_10/.patched $(R16)/src_11/.patched $(R16)/src_15/.patched

# SYNTHESIS AND PATCH
# Each changed RTL is built with the operator choices of the netlist whose names the start layout
# carries, and the patch is proved on that netlist. The compact derivative's netlist was not built
# with recorded choices, so its synthesis is repeated first and must come out byte for byte. The
# layouts of A1 and B1 carry revision A's netlist with the release 1.1 patch, whose ring logic is
# built otherwise than in the release 1.1 synthesis, so their patch starts from that patched netlist.
# $(call r16_synth_env,folder,sources,choices,functional SDC,SDC folders)
r16_synth_env = SYNTH_DIR=$(1) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) SLOW_LIB=$(SLOW_LIB) SRAM_LIBS="$(SRAM_LIBS)" \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEFS="$(SRAM_LEFS)" SYNTH_FILES="$(2)" SYNTH_SDC=$(4) \
	SYNTH_SDC_DIRS="$(5)" SYNTH_LIKE=$(3)

R16_COMPACT_FROZEN = $(R16)/synth_compact_frozen
.PHONY: r16-synth-compact-frozen
r16-synth-compact-frozen: $(SRAM_LIBS) compact-synth
	$(STAGE) --name r16_synth_compact_frozen --stamp $(R16_COMPACT_FROZEN)/stage.key \
		$(foreach file,$(COMPACT_RTL_FILES) $(COMPACT_CONSTRAINTS) tools/synth_like_dirs.tcl $(SLOW_LIB) $(SRAM_LIBS) $(SC_LEF) $(SRAM_LEFS),--input $(file)) \
		--output $(R16_COMPACT_FROZEN)/$(TOP).v --output $(R16_COMPACT_FROZEN)/choices.txt \
		-- bash -o pipefail -c 'mkdir -p $(R16_COMPACT_FROZEN) && $(call r16_synth_env,$(R16_COMPACT_FROZEN),$(COMPACT_RTL_FILES),,$(COMPACT_FUNC_SDC),) \
		$(SYNTH_LIKE_DIRS) > $(R16_COMPACT_FROZEN)/synth.log 2>&1'
	cmp $(R16_COMPACT_FROZEN)/$(TOP).v $(COMPACT_SYNTH)

# $(call r16_netlist,name,source,old netlist,choices,functional SDC,SDC folders,prerequisites)
define r16_netlist
R16_SYNTH_$(1) = $(R16)/synth_$(1)/$(TOP).v
R16_STAGES_$(1) = $(R16)/synth_$(1)/stages
R16_OLD_$(1) = $(3)
R16_RTL_OF_$(1) = $$(R16_RTL_FILES_$(2))

.PHONY: r16-synth-$(1) r16-patch-$(1)
r16-synth-$(1): $(R16)/src_$(2)/.patched $(7)
	$(STAGE) --name r16_synth_$(1) --stamp $(R16)/synth_$(1)/stage.key \
		$$(foreach file,$$(R16_RTL_FILES_$(2)) constraints eco/constraints tools/synth_like_dirs.tcl $(4) $(SLOW_LIB) $(SRAM_LIBS),--input $$(file)) \
		--output $(R16)/synth_$(1)/$(TOP).v \
		-- bash -o pipefail -c 'mkdir -p $(R16)/synth_$(1) && $$(call r16_synth_env,$(R16)/synth_$(1),$$(R16_RTL_FILES_$(2)),$(4),$(5),$(6)) \
		$(SYNTH_LIKE_DIRS) > $(R16)/synth_$(1)/synth.log 2>&1'

r16-patch-$(1): r16-synth-$(1)
	$(STAGE) --name r16_patch_$(1) --stamp $(R16)/patch_$(1)/stage.key \
		$$(foreach file,$$(R16_RTL_FILES_$(2)) $(3) $(R16)/synth_$(1)/$(TOP).v tools/eco_patch.py tools/equiv.py $(wildcard eco/release_1_1/*.py),--input $$(file)) \
		--output $(R16)/patch_$(1)/patch.json \
		-- bash -o pipefail -c 'mkdir -p $(R16)/patch_$(1) && $(ECO_PATCH) --old $(3) --new $(R16)/synth_$(1)/$(TOP).v \
		--work $(R16)/patch_$(1) --out $(R16)/patch_$(1)/patch.json --liberty $(SLOW_LIB) $(foreach lef,$(R16_LEFS),--lef $(lef)) \
		--cells-only $(foreach register,$(R16_ENDPOINTS),--endpoint $(register)) \
		$$(R16_RTL_FILES_$(2)) 2>&1 | tee $(R16)/patch_$(1)/patch.log'
endef

$(eval $(call r16_netlist,10,10,$(SYNTH_NETLIST),$(R11_FROZEN_SYNTH)/choices.txt,$(FUNC_SDC),,r11-synth-frozen))
$(eval $(call r16_netlist,11,11,$(R11)/patch/patched.v,$(R11_SYNTH)/choices.txt,$(FUNC_SDC),,r11-patch))
$(eval $(call r16_netlist,compact,11,$(COMPACT_SYNTH),$(R16_COMPACT_FROZEN)/choices.txt,$(COMPACT_FUNC_SDC),,r16-synth-compact-frozen))
$(eval $(call r16_netlist,15,15,$(FAST15_SYNTH),$(FAST15_SYNTH_DIR)/choices.txt,$(FAST_FUNC_SDC),eco/constraints,fast15-synth))

# LAYOUT ECO, ONCE FOR EACH LEVEL
# The start layout must have been built; these stages build it from committed files when it is
# missing and find it current when it exists. The new registers take their resets from the leaf that
# drives the channel request register's reset pin. A, B, A1 and B1 are repaired on extracted wires
# by revision B's routed repair and finished by revision A's script; the compact derivative and the
# speed grade by their own repair and finish.
# $(call r16_level,name,start folder,start target,netlist,func sdc,shift sdc,flow folder,repair script,repair input,repair output)
define r16_level
R16_DIR_$(1) = build/$(TOP)_16$(1)
R16_START_$(1) = $(2)
R16_ENV_$(1) = LAYOUT_DIR=build/$(TOP)_16$(1) ECO_START=$(2)/6_final.odb ECO_PATCH=build/$(TOP)_16$(1)/patch.tcl \
	SDC_FUNC=$(5) SDC_SHIFT=$(6) SRAM_VIEWS=$(SRAM_VIEWS) THREADS=$(THREADS)

.PHONY: r16-$(1)-map r16-$(1)-edit r16-$(1)-repair r16-$(1)-final r16-$(1)-gds r16-$(1) r16-$(1)-equiv \
	r16-$(1)-clock-report-start r16-$(1)-picture
r16-$(1)-map: r16-patch-$(4) $(3)
	mkdir -p build/$(TOP)_16$(1)/stamps
	$(STAGE) --name r16_$(1)_map --stamp build/$(TOP)_16$(1)/stamps/map.key \
		$$(foreach file,$(R16)/patch_$(4)/patch.json $$(R16_OLD_$(4)) $(2)/6_final.v $(wildcard eco/release_1_1/*.py) eco/release_1_6/reset_leaves.py,--input $$(file)) \
		--output build/$(TOP)_16$(1)/patch.tcl -- bash -o pipefail -c '$(PYTHON) eco/release_1_6/reset_leaves.py \
		--patch $(R16)/patch_$(4)/patch.json --layout $(2)/6_final.v --reference u_ring.req \
		--out build/$(TOP)_16$(1)/patch_leaves.json && \
		$(PYTHON) eco/release_1_1/layout_map.py --patch build/$(TOP)_16$(1)/patch_leaves.json \
		--old $$(R16_OLD_$(4)) --layout $(2)/6_final.v --liberty $(SLOW_LIB) $(foreach lef,$(R16_LEFS),--lef $(lef)) \
		--out build/$(TOP)_16$(1)/patch.tcl'

r16-$(1)-edit: r16-$(1)-map $(SRAM_ANTENNA_LEFS)
	$$(call r16_stage,$(1),edit,eco/release_1_6/functional.tcl,$(7)/setup.tcl eco/release_1_5/functional.tcl \
		eco/release_1_1/functional.tcl $(2)/6_final.odb build/$(TOP)_16$(1)/patch.tcl constraints eco/constraints $(SRAM_ANTENNA_LEFS),\
		build/$(TOP)_16$(1)/4_eco_edit.odb build/$(TOP)_16$(1)/5_route.odb build/$(TOP)_16$(1)/reports/eco_edit_touched.txt)

r16-$(1)-repair: r16-$(1)-edit
	$$(call r16_stage,$(1),repair,$(8),$(7)/setup.tcl build/$(TOP)_16$(1)/$(9).odb constraints eco/constraints $(SRAM_ANTENNA_LEFS),\
		build/$(TOP)_16$(1)/$(10).odb)

r16-$(1)-final: r16-$(1)-repair
	$$(call r16_stage,$(1),final,$(7)/finish.tcl,$(7)/setup.tcl build/$(TOP)_16$(1)/$(10).odb,\
		build/$(TOP)_16$(1)/6_final.odb build/$(TOP)_16$(1)/6_final.def build/$(TOP)_16$(1)/6_final.v)

r16-$(1)-gds: r16-$(1)-final
	$(STAGE) --name r16_$(1)_gds --stamp build/$(TOP)_16$(1)/stamps/gds.key \
		$$(foreach file,scripts/gds_merge.py build/$(TOP)_16$(1)/6_final.def $(GDS_LEFS) $(GDS_CELLS) $(PLATFORM_DIR)/sky130hd.lyt,--input $$(file)) \
		--output build/$(TOP)_16$(1)/6_final.gds -- bash -o pipefail -c '$(KLAYOUT_PYTHON) scripts/gds_merge.py \
		--def build/$(TOP)_16$(1)/6_final.def --tech $(PLATFORM_DIR)/sky130hd.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
		$(foreach gds,$(GDS_CELLS),--gds $(gds)) --out build/$(TOP)_16$(1)/6_final.gds 2>&1 | tee build/$(TOP)_16$(1)/logs/gds.log'

r16-$(1): r16-$(1)-gds

# The final netlist against the changed RTL. This check reads the ECO's final layout as built.
r16-$(1)-equiv: $(SRAM_LIBS) r16-synth-$(4)
	$$(call layout_built,$$@,build/$(TOP)_16$(1)/6_final.v,r16-$(1)-final)
	$(EQUIV) --netlist build/$(TOP)_16$(1)/6_final.v --stages $$(R16_STAGES_$(4)) --work build/$(TOP)_16$(1)/equiv \
		$$(R16_RTL_OF_$(4))

# Clock figures of the start. The report covers the core clock, which the ECO leaves as it was; the new
# registers are on the ring clock, whose tree the sign-off's clock check reports.
r16-$(1)-clock-report-start:
	$$(call layout_built,$$@,$(2)/6_final.def,$(3))
	mkdir -p build/$(TOP)_16$(1)/clock_start
	CLOCK_DEF=$(2)/6_final.def CLOCK_OUT=build/$(TOP)_16$(1)/clock_start CLOCK_SDC=$(5) SRAM_VIEWS=$(SRAM_VIEWS) \
		CLOCK_MAX_LATENCY=$$(CLOCK_MAX_LATENCY) CLOCK_MAX_SKEW=$$(CLOCK_MAX_SKEW) \
		bash -o pipefail -c '$(PNR) scripts/clock_report.tcl 2>&1 | tee build/$(TOP)_16$(1)/clock_start/clock_report.log'

# The routed layout with the cells that the ECO added (group 0) or resized and moved (group 1), and a
# small copy (runs/route_16a.png is revision A's).
r16-$(1)-picture:
	$$(call layout_built,$$@,build/$(TOP)_16$(1)/6_final.def,r16-$(1)-final)
	$(PYTHON) scripts/eco_cells.py --start $(2)/6_final.def --final build/$(TOP)_16$(1)/6_final.def \
		--out build/$(TOP)_16$(1)/eco_cells.txt
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/$(TOP)_16$(1)/6_final.def PICTURE_PNG=build/$(TOP)_16$(1)/6_final_eco.png \
		PICTURE_PIXELS=600 PICTURE_HIGHLIGHT=build/$(TOP)_16$(1)/eco_cells.txt openroad -no_init -exit scripts/layout_picture.tcl
	convert build/$(TOP)_16$(1)/6_final_eco.png -resize 420x -colors 64 PNG8:build/$(TOP)_16$(1)/route_small.png
endef

# $(call r16_stage,level,name,script,inputs,outputs)
define r16_stage
	mkdir -p build/$(TOP)_16$(1)/logs build/$(TOP)_16$(1)/stamps
	$(STAGE) --name r16_$(1)_$(2) --stamp build/$(TOP)_16$(1)/stamps/$(2).key \
		$(foreach file,flow/mbisr/setup.tcl $(FLOW_LIBRARY) $(PNR_HOOKS) $(SRAM_LIBS) eco/eco_lib.tcl $(3) $(4),--input $(file)) \
		--setting THREADS=$(THREADS) $(foreach file,$(5),--output $(file)) \
		-- bash -o pipefail -c '$(R16_ENV_$(1)) $(PNR) $(3) 2>&1 | tee build/$(TOP)_16$(1)/logs/$(2).log'
endef

$(eval $(call r16_level,a,$(BUILD),final,10,$(FUNC_SDC),$(SHIFT_SDC),flow/mbisr,eco/route.tcl,4_eco_edit,5_route))
$(eval $(call r16_level,b,$(ECO_BUILD),eco-final,10,$(ECO_FUNC_SDC),$(ECO_SHIFT_SDC),flow/mbisr,eco/route.tcl,4_eco_edit,5_route))
$(eval $(call r16_level,a1,build/$(TOP)_a1,a1-final,11,$(FUNC_SDC),$(SHIFT_SDC),flow/mbisr,eco/route.tcl,4_eco_edit,5_route))
$(eval $(call r16_level,b1,build/$(TOP)_b1,b1-final,11,$(ECO_FUNC_SDC),$(ECO_SHIFT_SDC),flow/mbisr,eco/route.tcl,4_eco_edit,5_route))
$(eval $(call r16_level,compact,$(COMPACT_BUILD),compact-final,compact,$(COMPACT_FUNC_SDC),$(COMPACT_SHIFT_SDC),$(COMPACT_FLOW),$(COMPACT_FLOW)/eco.tcl,5_route,5_eco))
$(eval $(call r16_level,fast,$(FAST15_BUILD),fast15-final,15,$(FAST_FUNC_SDC),$(FAST_SHIFT_SDC),$(FAST_FLOW),$(FAST_FLOW)/eco.tcl,5_route,5_eco))

R16_LEVELS = a b a1 b1 compact fast
.PHONY: r16 r16-equiv
r16: $(addprefix r16-,$(R16_LEVELS))
r16-equiv:
	status=0; for level in $(R16_LEVELS); do $(MAKE) --no-print-directory r16-$$level-equiv || status=1; done; exit $$status

# DESIGN FILES
# Each level signs off with a design file that names its own functional constraints and gives its
# bench the flag-hold window and ring clock range.
R16_RANGE_80 = --bench-define RING_PERIOD_LOW_NS=25.0 --bench-define RING_PERIOD_HIGH_NS=50.0
R16_RANGE_11 = --bench-define FLAG_HOLD_CYCLES=16 $(R16_RANGE_80)
R16_RANGE_15 = --period clk=$(FAST_PERIOD) --bench-define FLAG_HOLD_CYCLES=21 --bench-define RING_PERIOD_LOW_NS=20.0 \
	--bench-define RING_PERIOD_HIGH_NS=50.0

# $(call r16_design,level,source,functional SDC,bench settings)
define r16_design
R16_DESIGN_$(1) = build/designs/$(TOP)_16$(1).json
build/designs/$(TOP)_16$(1).json: $(R16)/src_$(2)/.patched scripts/level_design.py
	$(PYTHON) scripts/level_design.py --design $(R16)/src_$(2)/design.json --sdc $(3) $(4) --out $$@
endef

$(eval $(call r16_design,a,10,$(FUNC_SDC),$(R16_RANGE_80)))
$(eval $(call r16_design,b,10,$(ECO_FUNC_SDC),$(R16_RANGE_80)))
$(eval $(call r16_design,a1,11,$(FUNC_SDC),$(R16_RANGE_11)))
$(eval $(call r16_design,b1,11,$(ECO_FUNC_SDC),$(R16_RANGE_11)))
$(eval $(call r16_design,compact,11,$(COMPACT_FUNC_SDC),$(R16_RANGE_11)))
$(eval $(call r16_design,fast,15,$(FAST_FUNC_SDC),$(R16_RANGE_15)))

# BENCH OF EACH SOURCE
.PHONY: r16-test r16-test-a r16-test-a1 r16-test-fast
r16-test:
	status=0; for level in a a1 fast; do $(MAKE) --no-print-directory r16-test-$$level || status=1; done; exit $$status

r16-test-a: $(R16_DESIGN_a)
	signoff run signoff/$(TOP).toml --only lock,design,bench -j $(THREADS) --out build/signoff-bench-16a

r16-test-a1: $(R16_DESIGN_a1)
	signoff run signoff/$(TOP)_a1.toml --only lock,design,bench -j $(THREADS) --out build/signoff-bench-16a1

r16-test-fast: $(R16_DESIGN_fast)
	signoff run signoff/$(TOP)_fast.toml --only lock,design,bench -j $(THREADS) --out build/signoff-bench-16fast

# MUTANT 19 ON EACH CHANGED RTL
.PHONY: r16-check-mutant19-10 r16-check-mutant19-11 r16-check-mutant19-15
r16-check-mutant19-10 r16-check-mutant19-11 r16-check-mutant19-15: r16-check-mutant19-%: $(SRAM_LIBS) r16-src
	$(call mutant19_check,$@,$(R16)/mutant19_$*,$(R16_RTL_FILES_$*))

# SIGN-OFF OF EACH LEVEL
# The sign-off command on the ECO's layout, then the project's own checks on the same layout: scan
# shift and the reset check on the final netlist against the changed RTL, the core clock report, the
# floorplan and scan check, the grid's feed points, which the ECO must
# leave as they were, mutant 19 of the command's draw, and the final netlist's proof.
# $(call r16_signoff,level,configuration,source,feed points,functional SDC,floorplan check,prerequisites)
define r16_signoff
.PHONY: r16-$(1)-signoff r16-$(1)-checks r16-$(1)-power-sources r16-$(1)-clock-report r16-$(1)-clock-report-fault \
	r16-$(1)-check-floorplan
r16-$(1)-power-sources:
	$$(call layout_built,$$@,build/$(TOP)_16$(1)/6_final.def,r16-$(1)-final)
	mkdir -p build/checks_16$(1)
	$(PYTHON) scripts/power_sources.py --def build/$(TOP)_16$(1)/6_final.def --out build/checks_16$(1)/power_sources.toml
	cmp build/checks_16$(1)/power_sources.toml $(4) || { echo "$$@: the grid differs from the start's"; exit 1; }

r16-$(1)-clock-report:
	$$(call layout_built,$$@,build/$(TOP)_16$(1)/6_final.def,r16-$(1)-final)
	mkdir -p build/checks_16$(1)/clock
	CLOCK_DEF=build/$(TOP)_16$(1)/6_final.def CLOCK_OUT=build/checks_16$(1)/clock CLOCK_SDC=$(5) SRAM_VIEWS=$(SRAM_VIEWS) \
		CLOCK_MAX_LATENCY=$$(CLOCK_MAX_LATENCY) CLOCK_MAX_SKEW=$$(CLOCK_MAX_SKEW) \
		bash -o pipefail -c '$(PNR) scripts/clock_report.tcl 2>&1 | tee build/checks_16$(1)/clock/clock_report.log'

r16-$(1)-clock-report-fault: r16-$(1)-clock-report
	$$(call clock_report_fault,$$@,build/$(TOP)_16$(1)/6_final.def,build/checks_16$(1)/clock,$(5),build/checks_16$(1)/clock_fault)

r16-$(1)-check-floorplan: $(7)
	$$(call layout_built,$$@,build/$(TOP)_16$(1)/6_final.def,r16-$(1)-final)
	$(6) --def build/$(TOP)_16$(1)/6_final.def

r16-$(1)-checks: r16-src
	status=0; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=build/$(TOP)_16$(1)/6_final.v CHECKS_DIR=build/checks_16$(1) || status=1; \
	$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=build/$(TOP)_16$(1)/6_final.v CHECKS_DIR=build/checks_16$(1) \
		RTL_FILES="$$(R16_RTL_FILES_$(3))" || status=1; \
	$(MAKE) --no-print-directory r16-$(1)-clock-report || status=1; \
	$(MAKE) --no-print-directory r16-$(1)-check-floorplan || status=1; \
	$(MAKE) --no-print-directory r16-check-mutant19-$(3) || status=1; \
	$(MAKE) --no-print-directory r16-$(1)-equiv || status=1; \
	exit $$$$status

r16-$(1)-signoff: r16-$(1)-gds $$(R16_DESIGN_$(1)) $(7)
	$(MAKE) --no-print-directory r16-$(1)-power-sources
	mkdir -p build/signoff/$(TOP)_16$(1)
	status=0; \
	signoff run $(2) -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_16$(1) \
		> build/signoff_$(TOP)_16$(1).log 2>&1 || status=1; \
	tail -3 build/signoff_$(TOP)_16$(1).log; \
	tail -1 build/signoff_$(TOP)_16$(1).log | grep -q "^SIGNOFF PASS" || status=1; \
	$(MAKE) --no-print-directory r16-$(1)-checks || status=1; \
	exit $$$$status
endef

$(eval $(call r16_signoff,a,signoff/$(TOP).toml,10,$$(POWER_SOURCES),$(FUNC_SDC),$(CHECK_FLOORPLAN),))
$(eval $(call r16_signoff,b,signoff/$(TOP)_revb.toml,10,$$(POWER_SOURCES),$(ECO_FUNC_SDC),$(ECO_CHECK_FLOORPLAN),$(ECO_CHECK_FLOORPLAN_SCRIPT) final))
$(eval $(call r16_signoff,a1,signoff/$(TOP)_a1.toml,11,$$(POWER_SOURCES),$(FUNC_SDC),$(CHECK_FLOORPLAN),))
$(eval $(call r16_signoff,b1,signoff/$(TOP)_b1.toml,11,$$(POWER_SOURCES),$(ECO_FUNC_SDC),$(ECO_CHECK_FLOORPLAN),$(ECO_CHECK_FLOORPLAN_SCRIPT) final))
$(eval $(call r16_signoff,compact,$(COMPACT_CONFIG),11,$(COMPACT_POWER_SOURCES),$(COMPACT_FUNC_SDC),$(COMPACT_CHECK_FLOORPLAN) --settings $(COMPACT_FLOW)/setup.tcl,eco-final))
$(eval $(call r16_signoff,fast,$(FAST_CONFIG),15,$$(FAST_POWER_SOURCES),$(FAST_FUNC_SDC),$(FAST_CHECK_FLOORPLAN) --settings $(FAST_FLOW)/setup.tcl,eco-final))

# WHOLE SIGN-OFF OF RELEASE 1.6
.PHONY: r16-signoff
r16-signoff:
	status=0; for level in $(R16_LEVELS); do $(MAKE) --no-print-directory r16-$$level-signoff || status=1; done; exit $$status

# Targets that run a level's configuration read its design file.
test-bench test-mutants signoff-early: $(R16_DESIGN_a)
release11-test: $(R16_DESIGN_a1)
fast-test fast-signoff-early: $(R16_DESIGN_fast)
compact-signoff-early: $(R16_DESIGN_compact)

# HAND-OFF VIEWS OF RELEASE 1.6
# The views and read-backs of flow/handoff.mk, of each level's release 1.6 layout against its changed
# RTL's synthesis, into the layout's own handoff folder. B and B1 hold their abstract to A's of release
# 1.6, so A's views come first. None of these targets builds a layout.
R16_HANDOFF_DIRS = HANDOFF_LAYOUT_a=build/$(TOP)_16a HANDOFF_DIR_a=build/$(TOP)_16a/handoff
# $(call r16_handoff,level,netlist)
define r16_handoff
.PHONY: r16-handoff-$(1)
r16-handoff-$(1): $(SRAM_LIBS)
	$$(call layout_built,$$@,build/$(TOP)_16$(1)/6_final.gds,r16-$(1)-gds)
	$(MAKE) --no-print-directory -j 1 handoff-views HANDOFF_REVISION=$(1) THREADS=$(HANDOFF_THREADS) $(R16_HANDOFF_DIRS) \
		HANDOFF_LAYOUT_$(1)=build/$(TOP)_16$(1) HANDOFF_DIR_$(1)=build/$(TOP)_16$(1)/handoff HANDOFF_SYNTH=$$(R16_SYNTH_$(2)) \
		HANDOFF_SCRIPT_INPUTS="$(HANDOFF_SCRIPT_INPUTS) eco/constraints"
endef

$(eval $(call r16_handoff,a,10))
$(eval $(call r16_handoff,b,10))
$(eval $(call r16_handoff,a1,11))
$(eval $(call r16_handoff,b1,11))
$(eval $(call r16_handoff,compact,compact))
$(eval $(call r16_handoff,fast,15))

.PHONY: r16-handoff
r16-handoff:
	status=0; for level in $(R16_LEVELS); do $(MAKE) --no-print-directory r16-handoff-$$level || status=1; done; exit $$status
