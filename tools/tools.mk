# SYNTHESIS
SYNTH = gatesyn tools/synth.tcl
SYNTH_ENV = SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) \
	SLOW_LIB=$(SLOW_LIB) SRAM_LIBS="$(SRAM_LIBS)" \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEFS="$(SRAM_LEFS)" \
	SYNTH_PARAMETERS="$(PARAMETERS)" SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC)

# PLACE AND ROUTE
PNR_HOOKS = tools/pnr_hooks.tcl
PNR = PNR_HOOKS=$(PNR_HOOKS) laypnr -no_splash -threads $(THREADS) -exit

# SIMULATION
SIM = poppy sim

# Four-state runs with the kit's functional cell models and no timing, for the project's own checks.
# $(call check_sim,top,cell libraries,sources,plusargs)
check_sim = $(SIM) --threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
	--top $(1) $(foreach library,$(2),-v $(library)) $(3) $(4)

# EQUIVALENCE
# The reference is read with the SRAM views as boxes, so the macros are compared at their pins.
EQUIV = python3 tools/equiv.py --top $(TOP) --threads $(THREADS) --wall $(EQUIV_WALL) \
	--lib $(SLOW_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
	$(foreach setting,$(PARAMETERS),--parameter $(setting)) \
	$(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) \
	$(foreach setting,$(EQUIV_CONSTANTS),--const $(setting)) \
	$(foreach clock,$(EQUIV_CLOCKS),--clock $(clock))

# LINT
# The kit's SRAM models drive their outputs from two blocks, so they are read as black boxes.
LINT = gatesyn lint --top $(TOP) --rules chip --ours $(SC_MODELS) \
	$(foreach model,$(SRAM_MODELS),--ours $(model)) $(foreach sram,$(SRAMS),--blackbox $(sram))

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# FUNCTIONAL ECO
# Synthesis of the frozen or the changed RTL with the operator choices of a given run, and the
# patch derivation that proves each round on the netlist.
SYNTH_LIKE = gatesyn tools/synth_like.tcl
ECO_PATCH = python3 tools/eco_patch.py --top $(TOP) --threads $(THREADS) --wall $(EQUIV_WALL) \
	--lib $(SLOW_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
	$(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) \
	$(foreach setting,$(EQUIV_CONSTANTS),--const $(setting)) \
	$(foreach clock,$(EQUIV_CLOCKS),--clock $(clock))
