HANDOFF_DB ?= $(BUILD)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_DB:.odb=.gds)
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4

# CORNERS
# Each timing view pairs a cell library with the kit's RC rules: maximum at the slow corner, minimum at
# the fast one, nominal at the typical one. The check expects them slowest first.
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_RC_ss_100C_1v60 = max
HANDOFF_RC_tt_025C_1v80 = nom
HANDOFF_RC_ff_n40C_1v95 = min
handoff_lib = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib
handoff_rules = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(HANDOFF_RC_$(1)).calibre

HANDOFF_BLOCK_VIEWS = $(addprefix $(HANDOFF_DIR)/,mbisr.lef mbisr.v mbisr_pg.v mbisr.sdc) $(HANDOFF_WORK)/views.sdc
HANDOFF_CORNER_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mbisr_$(corner).lib \
	$(HANDOFF_DIR)/mbisr_$(corner).spef $(HANDOFF_WORK)/flat_arrival_$(corner).txt)
HANDOFF_ENV = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	SDC_FUNC=$(FUNC_SDC) SRAM_VIEWS=$(SRAM_VIEWS) THREADS=$(THREADS)

# $(call handoff_stage,name,inputs,outputs,more environment)
define handoff_stage
	mkdir -p $(HANDOFF_WORK)
	$(STAGE) --name handoff_$(1) --stamp $(HANDOFF_WORK)/$(1).key \
		$(foreach file,flow/mbisr/handoff.tcl $(2),--input $(file)) $(foreach file,$(3),--output $(file)) \
		-- bash -o pipefail -c '$(HANDOFF_ENV) $(4) $(PNR) flow/mbisr/handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1).log'
endef

.PHONY: handoff handoff-views handoff-block handoff-check handoff-gds $(addprefix handoff-corner-,$(HANDOFF_CORNERS))

# The views come from the final database, so the default input brings the layout up to date first.
handoff: $(SRAM_LIBS) $(if $(filter $(BUILD)/6_final.odb,$(HANDOFF_DB)),gds)
	$(MAKE) --no-print-directory -j 1 handoff-views THREADS=$(HANDOFF_THREADS)

handoff-views: handoff-check handoff-gds

handoff-block: $(SRAM_LIBS)
	test -f $(HANDOFF_DB) || { echo "handoff: $(HANDOFF_DB) is missing"; exit 1; }
	$(call handoff_stage,block,$(HANDOFF_DB) $(SYNTH_NETLIST) flow/mbisr/setup.tcl $(wildcard flow/lib/*.tcl) $(PNR_HOOKS) constraints $(SRAM_LIBS),\
		$(HANDOFF_BLOCK_VIEWS),HANDOFF_STEP=block)

$(addprefix handoff-corner-,$(HANDOFF_CORNERS)): handoff-corner-%: handoff-block
	$(call handoff_stage,$*,$(HANDOFF_DB) flow/lib/checks.tcl $(HANDOFF_WORK)/views.sdc $(SRAM_LIBS) $(call handoff_lib,$*) $(call handoff_rules,$*),\
		$(HANDOFF_DIR)/mbisr_$*.lib $(HANDOFF_DIR)/mbisr_$*.spef $(HANDOFF_WORK)/flat_arrival_$*.txt,\
		HANDOFF_STEP=corner HANDOFF_CORNER=$* HANDOFF_LIB=$(call handoff_lib,$*) HANDOFF_RC_RULES=$(call handoff_rules,$*))

handoff-check: $(addprefix handoff-corner-,$(HANDOFF_CORNERS))
	$(call handoff_stage,check,flow/lib/checks.tcl $(HANDOFF_BLOCK_VIEWS) $(HANDOFF_CORNER_VIEWS),$(HANDOFF_WORK)/checks.txt,\
		HANDOFF_STEP=check HANDOFF_CORNERS="$(HANDOFF_CORNERS)")

handoff-gds:
	test -f $(HANDOFF_GDS) || { echo "handoff: $(HANDOFF_GDS) is missing"; exit 1; }
	$(STAGE) --name handoff_gds --stamp $(HANDOFF_WORK)/gds.key --input $(HANDOFF_GDS) --output $(HANDOFF_DIR)/mbisr.gds \
		-- cp $(HANDOFF_GDS) $(HANDOFF_DIR)/mbisr.gds
