# REVISIONS
# Revision A comes from the final database of the flow and revision B from the ECO on it. Each has
# its own constraints and its own folder of views, and make handoff builds both.
HANDOFF_LAYOUT_a ?= $(BUILD)
HANDOFF_LAYOUT_b ?= $(ECO_BUILD)
HANDOFF_DIR_a ?= $(BUILD)/handoff
HANDOFF_DIR_b ?= $(ECO_BUILD)/handoff
HANDOFF_SDC_a_func ?= $(FUNC_SDC)
HANDOFF_SDC_a_shift ?= $(SHIFT_SDC)
HANDOFF_SDC_b_func ?= eco/constraints/$(TOP)_revb_func.sdc
HANDOFF_SDC_b_shift ?= eco/constraints/$(TOP)_revb_shift.sdc

# The default layouts are brought up to date first, revision A by the flow and B by the ECO.
HANDOFF_BUILDS_a = $(if $(filter $(BUILD),$(HANDOFF_LAYOUT_a)),gds)
HANDOFF_BUILDS_b = $(if $(filter $(ECO_BUILD),$(HANDOFF_LAYOUT_b)),eco)

# Revision B's abstract is held to revision A's, in which only the fuse group moves.
HANDOFF_REFERENCE_b = a

HANDOFF_REVISION ?= a
HANDOFF_LAYOUT = $(HANDOFF_LAYOUT_$(HANDOFF_REVISION))
HANDOFF_DIR = $(HANDOFF_DIR_$(HANDOFF_REVISION))
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_DB = $(HANDOFF_LAYOUT)/6_final.odb
HANDOFF_DEF = $(HANDOFF_LAYOUT)/6_final.def
HANDOFF_NETLIST = $(HANDOFF_LAYOUT)/6_final.v
HANDOFF_GDS = $(HANDOFF_LAYOUT)/6_final.gds
HANDOFF_SYNTH ?= $(SYNTH_NETLIST)
HANDOFF_MODES = func shift
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_$(HANDOFF_REVISION)_$(mode)))
HANDOFF_REFERENCE = $(HANDOFF_REFERENCE_$(HANDOFF_REVISION))
HANDOFF_REFERENCE_LEF = $(HANDOFF_DIR_$(HANDOFF_REFERENCE))/$(TOP).lef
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

HANDOFF_BLOCK_VIEWS = $(addprefix $(HANDOFF_DIR)/,$(TOP).lef $(TOP).v $(TOP)_pg.v)
HANDOFF_CORNER_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib \
	$(HANDOFF_DIR)/$(TOP)_$(corner).spef $(HANDOFF_WORK)/flat_arrival_$(corner).txt $(HANDOFF_WORK)/flat_slack_$(corner).txt)
HANDOFF_READS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)-$(corner)))
HANDOFF_ENV = HANDOFF_DB=$(HANDOFF_DB) SRAM_VIEWS=$(SRAM_VIEWS) THREADS=$(THREADS)
HANDOFF_SCRIPT_INPUTS = flow/mbisr/handoff.tcl flow/lib/checks.tcl

# $(call handoff_session,views folder,log,more environment)
handoff_session = bash -o pipefail -c '$(HANDOFF_ENV) HANDOFF_DIR=$(1) $(3) $(PNR) flow/mbisr/handoff.tcl 2>&1 | tee $(2)'

# $(call handoff_stage,name,inputs,outputs,command)
define handoff_stage
	mkdir -p $(HANDOFF_WORK)
	$(STAGE) --name handoff_$(HANDOFF_REVISION)_$(1) --stamp $(HANDOFF_WORK)/$(1).key \
		$(foreach file,$(2),--input $(file)) $(foreach file,$(3),--output $(file)) -- $(4)
endef

# READ-BACKS
# Each takes the folder of views that it reads, so that the fault test can point it at a copy.
HANDOFF_CHECK = $(PYTHON) scripts/handoff_check.py
HANDOFF_CELL_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)

# $(call handoff_read_lef,views folder,report)
handoff_read_lef = $(HANDOFF_CHECK) lef --lef $(1)/$(TOP).lef --def $(HANDOFF_DEF) --settings flow/mbisr/setup.tcl --report $(2)
# $(call handoff_read_revision,views folder,report)
handoff_read_revision = $(HANDOFF_CHECK) revision --lef $(1)/$(TOP).lef --reference $(HANDOFF_REFERENCE_LEF) \
	--settings flow/mbisr/setup.tcl --report $(2)
# $(call handoff_read_netlist,views folder,report)
handoff_read_netlist = $(HANDOFF_CHECK) netlist --netlist $(1)/$(TOP).v --physical $(1)/$(TOP)_pg.v \
	--final $(HANDOFF_NETLIST) --synthesized $(HANDOFF_SYNTH) --def $(HANDOFF_DEF) \
	$(foreach lef,$(HANDOFF_CELL_LEFS),--lef $(lef)) --report $(2)
# $(call handoff_read_models,views folder,log)
handoff_read_models = $(call handoff_session,$(1),$(2),HANDOFF_STEP=models HANDOFF_CORNERS="$(HANDOFF_CORNERS)")
# $(call handoff_read_sdc,views folder,log,mode,corner)
handoff_read_sdc = $(call handoff_session,$(1),$(2),HANDOFF_STEP=sdc HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) \
	HANDOFF_LIB=$(call handoff_lib,$(4)))

.PHONY: handoff handoff-a handoff-b handoff-views handoff-inputs handoff-block handoff-check handoff-gds \
	handoff-reference handoff-check-fault handoff-check-fault-a handoff-check-fault-b handoff-faults \
	$(addprefix handoff-constraints-,$(HANDOFF_MODES)) $(addprefix handoff-corner-,$(HANDOFF_CORNERS)) \
	$(addprefix handoff-read-,$(HANDOFF_READS))

# Both revisions are tried, so that one report shows both.
handoff:
	status=0; $(MAKE) --no-print-directory handoff-a || status=1; $(MAKE) --no-print-directory handoff-b || status=1; exit $$status

handoff-a: $(HANDOFF_BUILDS_a)
handoff-b: $(HANDOFF_BUILDS_b)
handoff-a handoff-b: handoff-%: $(SRAM_LIBS)
	$(MAKE) --no-print-directory -j 1 handoff-views HANDOFF_REVISION=$* THREADS=$(HANDOFF_THREADS)

handoff-views: handoff-check handoff-gds

handoff-inputs:
	@for file in $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(HANDOFF_GDS) $(HANDOFF_SDCS) $(HANDOFF_SYNTH); do \
		test -f $$file || { echo "handoff-$(HANDOFF_REVISION): $$file is missing"; exit 1; }; \
	done

# VIEWS
$(addprefix handoff-constraints-,$(HANDOFF_MODES)): handoff-constraints-%: handoff-inputs $(SRAM_LIBS)
	$(call handoff_stage,constraints_$*,$(HANDOFF_SCRIPT_INPUTS) $(HANDOFF_DB) $(HANDOFF_SDC_$(HANDOFF_REVISION)_$*) \
		$(sort constraints $(dir $(HANDOFF_SDCS))) flow/mbisr/setup.tcl $(FLOW_LIBRARY) $(PNR_HOOKS) $(SRAM_LIBS),\
		$(HANDOFF_DIR)/$(TOP)_$*.sdc $(HANDOFF_WORK)/views_$*.sdc,\
		$(call handoff_session,$(HANDOFF_DIR),$(HANDOFF_WORK)/constraints_$*.log,\
			HANDOFF_STEP=constraints HANDOFF_MODE=$* HANDOFF_SDC=$(HANDOFF_SDC_$(HANDOFF_REVISION)_$*)))

handoff-block: handoff-inputs $(SRAM_LIBS)
	$(call handoff_stage,block,$(HANDOFF_SCRIPT_INPUTS) $(HANDOFF_DB) flow/mbisr/setup.tcl $(FLOW_LIBRARY) $(PNR_HOOKS) $(SRAM_LIBS),\
		$(HANDOFF_BLOCK_VIEWS),$(call handoff_session,$(HANDOFF_DIR),$(HANDOFF_WORK)/block.log,HANDOFF_STEP=block))

# One corner a session, so that no view takes another corner's delays.
$(addprefix handoff-corner-,$(HANDOFF_CORNERS)): handoff-corner-%: handoff-constraints-func
	$(call handoff_stage,$*,$(HANDOFF_SCRIPT_INPUTS) $(HANDOFF_DB) $(HANDOFF_WORK)/views_func.sdc $(SRAM_LIBS) \
		$(call handoff_lib,$*) $(call handoff_rules,$*),\
		$(HANDOFF_DIR)/$(TOP)_$*.lib $(HANDOFF_DIR)/$(TOP)_$*.spef $(HANDOFF_WORK)/flat_arrival_$*.txt $(HANDOFF_WORK)/flat_slack_$*.txt,\
		$(call handoff_session,$(HANDOFF_DIR),$(HANDOFF_WORK)/$*.log,HANDOFF_STEP=corner HANDOFF_CORNER=$* \
			HANDOFF_LIB=$(call handoff_lib,$*) HANDOFF_RC_RULES=$(call handoff_rules,$*)))

handoff-gds: handoff-inputs
	$(call handoff_stage,gds,$(HANDOFF_GDS),$(HANDOFF_DIR)/$(TOP).gds,cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(TOP).gds)

# READ BACK
# Every integration SDC is read with each corner's library alone.
$(addprefix handoff-read-,$(HANDOFF_READS)): handoff-read-%: $(addprefix handoff-constraints-,$(HANDOFF_MODES))
	$(call handoff_stage,read_$*,$(HANDOFF_SCRIPT_INPUTS) $(HANDOFF_DB) $(HANDOFF_DIR)/$(TOP)_$(word 1,$(subst -, ,$*)).sdc $(SRAM_LIBS) \
		$(call handoff_lib,$(word 2,$(subst -, ,$*))),\
		$(HANDOFF_WORK)/sdc_$(subst -,_,$*).txt,\
		$(call handoff_read_sdc,$(HANDOFF_DIR),$(HANDOFF_WORK)/read_$*.log,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))))

# The reference revision's abstract, for the comparison of pins.
handoff-reference:
	$(if $(HANDOFF_REFERENCE),$(MAKE) --no-print-directory handoff-block HANDOFF_REVISION=$(HANDOFF_REFERENCE))

HANDOFF_REPORTS = $(addprefix $(HANDOFF_WORK)/,$(foreach mode,$(HANDOFF_MODES),constraints_$(mode).txt) block.txt \
	$(foreach corner,$(HANDOFF_CORNERS),corner_$(corner).txt) lef.txt netlist.txt $(if $(HANDOFF_REFERENCE),revision.txt) \
	models.txt $(foreach read,$(HANDOFF_READS),sdc_$(subst -,_,$(read)).txt))

handoff-check: handoff-block $(addprefix handoff-corner-,$(HANDOFF_CORNERS)) $(addprefix handoff-read-,$(HANDOFF_READS)) \
		$(if $(HANDOFF_REFERENCE),handoff-reference)
	$(call handoff_stage,lef,scripts/handoff_check.py flow/mbisr/setup.tcl $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DEF),\
		$(HANDOFF_WORK)/lef.txt,$(call handoff_read_lef,$(HANDOFF_DIR),$(HANDOFF_WORK)/lef.txt))
	$(call handoff_stage,netlist,scripts/handoff_check.py $(HANDOFF_BLOCK_VIEWS) $(HANDOFF_NETLIST) $(HANDOFF_SYNTH) \
		$(HANDOFF_DEF) $(HANDOFF_CELL_LEFS),$(HANDOFF_WORK)/netlist.txt,\
		$(call handoff_read_netlist,$(HANDOFF_DIR),$(HANDOFF_WORK)/netlist.txt))
	$(if $(HANDOFF_REFERENCE),$(call handoff_stage,revision,scripts/handoff_check.py flow/mbisr/setup.tcl \
		$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_REFERENCE_LEF),$(HANDOFF_WORK)/revision.txt,\
		$(call handoff_read_revision,$(HANDOFF_DIR),$(HANDOFF_WORK)/revision.txt)))
	$(call handoff_stage,models,$(HANDOFF_SCRIPT_INPUTS) $(HANDOFF_BLOCK_VIEWS) $(HANDOFF_CORNER_VIEWS) $(HANDOFF_WORK)/views_func.sdc,\
		$(HANDOFF_WORK)/models.txt,$(call handoff_read_models,$(HANDOFF_DIR),$(HANDOFF_WORK)/models.log))
	cat $(HANDOFF_REPORTS) > $(HANDOFF_WORK)/checks.txt
	@if grep -q "^FAIL" $(HANDOFF_WORK)/checks.txt; then grep "^FAIL" $(HANDOFF_WORK)/checks.txt; exit 1; fi
	echo "HANDOFF revision $(HANDOFF_REVISION) PASS" >> $(HANDOFF_WORK)/checks.txt
	@grep "^HANDOFF" $(HANDOFF_WORK)/checks.txt

# FAULT TEST
# Each copy of the views carries one planted fault, and the read-back named beside it must reject
# it. Revision A has no reference, so its abstract is moved as revision B's must be: once in
# order, which the pin comparison must pass, and once reversed, which it must reject.
HANDOFF_FAULTS = $(HANDOFF_WORK)/faults
HANDOFF_FAULT_READS = lef_pin_moved:lef lef_strap_missing:lef lib_output_arc:models lib_setup_arc:models \
	netlist_missing_cell:netlist physical_missing_cell:netlist sdc_func_broken:sdc_func sdc_shift_broken:sdc_shift \
	$(if $(HANDOFF_REFERENCE),revision_reversed:revision revision_pin_moved:revision,revision_control_reversed:control)
HANDOFF_CONTROL_READS = $(if $(HANDOFF_REFERENCE),,revision_control_moved:control)

# $(call handoff_fault_KIND,fault folder)
handoff_fault_lef = $(call handoff_read_lef,$(1),$(1)/report.txt)
handoff_fault_netlist = $(call handoff_read_netlist,$(1),$(1)/report.txt)
handoff_fault_models = $(call handoff_read_models,$(1),$(1)/session.log)
handoff_fault_sdc_func = $(call handoff_read_sdc,$(1),$(1)/session.log,func,$(firstword $(HANDOFF_CORNERS)))
handoff_fault_sdc_shift = $(call handoff_read_sdc,$(1),$(1)/session.log,shift,$(firstword $(HANDOFF_CORNERS)))
handoff_fault_revision = $(HANDOFF_CHECK) revision --lef $(1)/$(TOP).lef --reference $(HANDOFF_REFERENCE_LEF) \
	--settings flow/mbisr/setup.tcl --report $(1)/report.txt
handoff_fault_control = $(HANDOFF_CHECK) revision --lef $(1)/$(TOP).lef --reference $(HANDOFF_DIR)/$(TOP).lef \
	--settings flow/mbisr/setup.tcl --report $(1)/report.txt

# $(call handoff_fault,name,kind)
define handoff_fault
	@if $(call handoff_fault_$(2),$(HANDOFF_FAULTS)/$(1)) > $(HANDOFF_FAULTS)/$(1)/log 2>&1; then \
		echo "handoff-check-fault: $(1) was not caught"; exit 1; fi; \
	grep -qE "FAIL: .*$$(cat $(HANDOFF_FAULTS)/$(1)/expect)" $(HANDOFF_FAULTS)/$(1)/log || \
		{ echo "handoff-check-fault: $(1) failed for another reason"; grep -v WARNING $(HANDOFF_FAULTS)/$(1)/log | tail -20; exit 1; }; \
	echo "handoff-check-fault: $(1) caught: $$(grep -m1 -E "FAIL: .*$$(cat $(HANDOFF_FAULTS)/$(1)/expect)" $(HANDOFF_FAULTS)/$(1)/log)"

endef

# $(call handoff_control,name,kind)
define handoff_control
	@$(call handoff_fault_$(2),$(HANDOFF_FAULTS)/$(1)) > $(HANDOFF_FAULTS)/$(1)/log 2>&1 || \
		{ echo "handoff-check-fault: the control $(1) was rejected"; tail -20 $(HANDOFF_FAULTS)/$(1)/log; exit 1; }; \
	echo "handoff-check-fault: the control $(1) passed: $$(grep -m1 '^pins:' $(HANDOFF_FAULTS)/$(1)/log)"

endef

handoff_pairs = $(foreach pair,$(1),$(call $(2),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))

handoff-check-fault:
	status=0; $(MAKE) --no-print-directory handoff-check-fault-a || status=1; \
		$(MAKE) --no-print-directory handoff-check-fault-b || status=1; exit $$status

handoff-check-fault-a handoff-check-fault-b: handoff-check-fault-%: $(SRAM_LIBS)
	$(MAKE) --no-print-directory -j 1 handoff-faults HANDOFF_REVISION=$* THREADS=$(HANDOFF_THREADS)

handoff-faults: handoff-views
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(HANDOFF_FAULTS)
	$(PYTHON) tests/cases/handoff_faults.py --views $(HANDOFF_DIR) --settings flow/mbisr/setup.tcl --out $(HANDOFF_FAULTS) \
		--corner $(firstword $(HANDOFF_CORNERS)) $(foreach pair,$(HANDOFF_FAULT_READS) $(HANDOFF_CONTROL_READS),--fault $(word 1,$(subst :, ,$(pair))))
	$(call handoff_pairs,$(HANDOFF_FAULT_READS),handoff_fault)
	$(call handoff_pairs,$(HANDOFF_CONTROL_READS),handoff_control)
