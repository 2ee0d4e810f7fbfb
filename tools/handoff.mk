# Views for chip integration

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ifndef layout_stage
include tools/tools.mk
endif

HANDOFF_DIR ?= build/handoff
HANDOFF_TOP_RESULTS ?= build/top
HANDOFF_PARTITION_RESULTS ?= build/book_partition
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

HT := $(HANDOFF_DIR)/event_reconstructor
HP := $(HANDOFF_DIR)/book_partition
HW := $(HANDOFF_DIR)/work
HC := $(HANDOFF_DIR)/checks

# Inputs, the flows' routed layouts and the partition's own views
HANDOFF_TOP_DB := $(HANDOFF_TOP_RESULTS)/11_final.odb
HANDOFF_TOP_SPEF := $(HANDOFF_TOP_RESULTS)/11_final.spef
HANDOFF_TOP_FINAL := $(HANDOFF_TOP_RESULTS)/final
HANDOFF_TOP_DEF := $(HANDOFF_TOP_FINAL)/event_reconstructor.def
HANDOFF_PARTITION_VIEWS := $(HANDOFF_PARTITION_RESULTS)/views
HANDOFF_PARTITION_FINAL := $(HANDOFF_PARTITION_RESULTS)/final
HANDOFF_PARTITION_DEF := $(HANDOFF_PARTITION_FINAL)/book_partition.def

TOP_HANDOFF_VIEWS := $(HT)/event_reconstructor.gds $(HT)/event_reconstructor.lef $(HT)/event_reconstructor.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HT)/event_reconstructor_$(corner).lib $(HT)/event_reconstructor_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HT)/event_reconstructor_$(mode).sdc)
PARTITION_HANDOFF_VIEWS := $(HP)/book_partition.gds $(HP)/book_partition.lef $(HP)/book_partition.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HP)/book_partition_$(corner).lib $(HP)/book_partition_$(corner).spef)

# Session settings of each level
# The top's sessions read the partition's views from the handoff, so that both levels hand over one set.
TOP_HANDOFF_ENV = FLOW_RESULTS=$(HW) FLOW_SETTINGS=flow/top/settings.tcl HANDOFF_WORK=$(HW) \
	HANDOFF_BLOCK_VIEWS=$(HP)/book_partition_%.lib
PARTITION_HANDOFF_ENV = FLOW_RESULTS=$(HW) FLOW_SETTINGS=flow/partition/settings.tcl HANDOFF_WORK=$(HW) \
	HANDOFF_BLOCK_VIEWS=
TOP_LEF_RULES := --supply-layers M8 M9 --closed-layers M1 M2 M3 M4 M5 M6 M7 --bumps
PARTITION_LEF_RULES := --supply-layers M6 --closed-layers M1 M2 M3 M4 M5

.PHONY: handoff handoff-views handoff-checks handoff-broken handoff-check-top-gds handoff-check-top-lef \
	handoff-check-top-model handoff-check-top-sdc handoff-check-top-spef handoff-check-partition-gds \
	handoff-check-partition-lef handoff-check-partition-lib handoff-check-partition-spef

handoff: handoff-checks
	@echo "handoff: PASS, every view in $(HANDOFF_DIR) read back"

handoff-views: $(PARTITION_HANDOFF_VIEWS) $(TOP_HANDOFF_VIEWS)

handoff-checks: handoff-check-partition-lef handoff-check-partition-lib handoff-check-partition-spef \
	handoff-check-partition-gds handoff-check-top-lef handoff-check-top-model handoff-check-top-sdc \
	handoff-check-top-spef handoff-check-top-gds

# Partition views as the partition flow writes them
$(HP)/book_partition.lef $(foreach corner,$(HANDOFF_CORNERS),$(HP)/book_partition_$(corner).lib \
	$(HP)/book_partition_$(corner).spef): $(HP)/%: $(HANDOFF_PARTITION_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HP)/book_partition.gds $(HP)/book_partition.v: $(HP)/%: $(HANDOFF_PARTITION_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

# Top layout, netlist and parasitics as the top flow writes them
# The kit has one set of extraction rules, so each corner's file holds the one extraction.
$(HT)/event_reconstructor.gds $(HT)/event_reconstructor.v: $(HT)/%: $(HANDOFF_TOP_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(HANDOFF_CORNERS),$(HT)/event_reconstructor_$(corner).spef): $(HANDOFF_TOP_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# Top timing model, one corner a session
$(foreach corner,$(HANDOFF_CORNERS),$(HT)/event_reconstructor_$(corner).lib): $(HT)/event_reconstructor_%.lib: \
	$(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) $(HP)/book_partition_%.lib flow/handoff/model.tcl flow/handoff/corner.tcl \
	$(wildcard constraints/event_reconstructor/*.sdc)
	@mkdir -p $(@D) $(HW)
	@echo "handoff: timing model of the top at $*"
	$(TOP_HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_SPEF=$(HANDOFF_TOP_SPEF) HANDOFF_LIB=$@ \
		$(call layout_stage,flow/handoff/model.tcl,$(HW)/model_$*.log)

# Top constraints, one file a mode
$(foreach mode,$(HANDOFF_MODES),$(HT)/event_reconstructor_$(mode).sdc): $(HT)/event_reconstructor_%.sdc: \
	$(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) $(foreach corner,$(HANDOFF_CORNERS),$(HP)/book_partition_$(corner).lib) \
	flow/handoff/constraints.tcl flow/handoff/corner.tcl $(wildcard constraints/event_reconstructor/*.sdc)
	@mkdir -p $(@D) $(HW)
	@echo "handoff: $* constraints of the top"
	$(TOP_HANDOFF_ENV) HANDOFF_MODE=$* HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_SPEF=$(HANDOFF_TOP_SPEF) HANDOFF_SDC=$@ \
		$(call layout_stage,flow/handoff/constraints.tcl,$(HW)/constraints_$*.log)

# Top abstract with its supply stripes and bumps
$(HT)/event_reconstructor.lef: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_DEF) flow/handoff/abstract.tcl flow/handoff/corner.tcl \
	flow/handoff/supply_pins.py flow/power/bump_sources.py
	@mkdir -p $(@D) $(HW)
	@echo "handoff: abstract of the top"
	$(TOP_HANDOFF_ENV) HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_ABSTRACT=$(HW)/event_reconstructor_abstract.lef \
		$(call layout_stage,flow/handoff/abstract.tcl,$(HW)/abstract.log)
	python3 flow/handoff/supply_pins.py --abstract $(HW)/event_reconstructor_abstract.lef --def $(HANDOFF_TOP_DEF) \
		--output $@

# Checks, each given the view to read so that a broken copy can take its place
# $(1) LEF, $(2) netlist, $(3) DEF, $(4) level, $(5) rules
handoff_lef_check = python3 checks/handoff_lef.py --lef $(1) --netlist $(2) --def $(3) --top $(4) $(5)

# $(1) GDS, $(2) DEF, $(3) level
handoff_gds_check = $(PYTHON_EXE) checks/handoff_gds.py --gds $(1) --def $(2) --top $(3) --allow-empty 'fake.*'

# $(1) session settings, $(2) corner, $(3) netlist, $(4) SPEF, $(5) log
handoff_spef_check = $(1) HANDOFF_CORNER=$(strip $(2)) HANDOFF_NETLIST=$(strip $(3)) HANDOFF_SPEF=$(strip $(4)) \
	$(call layout_stage,checks/handoff_spef.tcl,$(strip $(5)))

# $(1) mode's constraints, $(2) 1 for a written file read alone, $(3) the project's own figures, $(4) log
handoff_sdc_check = $(TOP_HANDOFF_ENV) HANDOFF_NETLIST=$(HT)/event_reconstructor.v \
	HANDOFF_SPEF=$(HT)/event_reconstructor_SS.spef HANDOFF_SDC=$(strip $(1)) HANDOFF_SDC_ALONE=$(strip $(2)) \
	HANDOFF_FIGURES=$(strip $(3)) $(call layout_stage,checks/handoff_sdc.tcl,$(strip $(4)))

# $(1) session settings, $(2) corner, $(3) model, $(4) LEF, $(5) netlist, $(6) the level's own port timing, or
# nothing, $(7) log
handoff_model_check = $(1) HANDOFF_CORNER=$(strip $(2)) HANDOFF_MODEL=$(strip $(3)) HANDOFF_LEF=$(strip $(4)) \
	HANDOFF_NETLIST=$(strip $(5)) HANDOFF_REPORT=$(strip $(6)) HANDOFF_FLAT_SDC=$(basename $(strip $(6))).sdc \
	HANDOFF_CLOCK=clk $(call layout_stage,checks/handoff_model.tcl,$(strip $(7)))

# The top's own port timing at one corner, from its netlist and parasitics
# $(1) corner
handoff_level_timing = $(TOP_HANDOFF_ENV) HANDOFF_CORNER=$(1) HANDOFF_NETLIST=$(HT)/event_reconstructor.v \
	HANDOFF_SPEF=$(HT)/event_reconstructor_$(1).spef HANDOFF_SDC=constraints/event_reconstructor/func.sdc \
	HANDOFF_FLAT_SDC=$(HC)/top/level_$(1).sdc HANDOFF_REPORT=$(HC)/top/level_$(1).txt \
	$(call layout_stage,checks/handoff_reference.tcl,$(HC)/top/level_$(1).log)

handoff-check-top-lef: $(HT)/event_reconstructor.lef $(HT)/event_reconstructor.v
	@echo "handoff: top abstract against the netlist and $(HANDOFF_TOP_DEF)"
	$(call handoff_lef_check,$<,$(HT)/event_reconstructor.v,$(HANDOFF_TOP_DEF),event_reconstructor,$(TOP_LEF_RULES))

handoff-check-top-gds: $(HT)/event_reconstructor.gds
	@echo "handoff: top GDS against $(HANDOFF_TOP_DEF)"
	$(call handoff_gds_check,$<,$(HANDOFF_TOP_DEF),event_reconstructor)

handoff-check-top-model: $(TOP_HANDOFF_VIEWS)
	@mkdir -p $(HC)/top
	@$(foreach corner,$(HANDOFF_CORNERS),\
		echo "handoff: top's own port timing at $(corner)" && \
		$(call handoff_level_timing,$(corner)) && \
		echo "handoff: top's model and abstract in a wrapper at $(corner)" && \
		$(call handoff_model_check,$(TOP_HANDOFF_ENV),$(corner),$(HT)/event_reconstructor_$(corner).lib,\
			$(HT)/event_reconstructor.lef,$(HT)/event_reconstructor.v,$(HC)/top/level_$(corner).txt,\
			$(HC)/top/model_$(corner).log) &&) true

handoff-check-top-sdc: $(TOP_HANDOFF_VIEWS)
	@mkdir -p $(HC)/top
	@$(foreach mode,$(HANDOFF_MODES),\
		echo "handoff: $(mode) constraints as the project reads them" && \
		$(call handoff_sdc_check,constraints/event_reconstructor/$(mode).sdc,0,$(HC)/top/sdc_$(mode).figures,\
			$(HC)/top/sdc_$(mode).log) && \
		echo "handoff: $(mode) constraints read alone" && \
		$(call handoff_sdc_check,$(HT)/event_reconstructor_$(mode).sdc,1,$(HC)/top/sdc_$(mode).figures,\
			$(HC)/top/sdc_$(mode)_alone.log) &&) true

handoff-check-top-spef: $(TOP_HANDOFF_VIEWS)
	@mkdir -p $(HC)/top
	@$(foreach corner,$(HANDOFF_CORNERS),\
		echo "handoff: top parasitics at $(corner)" && \
		$(call handoff_spef_check,$(TOP_HANDOFF_ENV),$(corner),$(HT)/event_reconstructor.v,\
			$(HT)/event_reconstructor_$(corner).spef,$(HC)/top/spef_$(corner).log) &&) true

handoff-check-partition-lef: $(PARTITION_HANDOFF_VIEWS)
	@echo "handoff: partition abstract against the netlist and $(HANDOFF_PARTITION_DEF)"
	$(call handoff_lef_check,$(HP)/book_partition.lef,$(HP)/book_partition.v,$(HANDOFF_PARTITION_DEF),book_partition,\
		$(PARTITION_LEF_RULES))
	python3 flow/partition/check_views.py --views $(HP) --settings flow/partition/settings.tcl

# The partition's own port timing at one corner, from its netlist and parasitics
# $(1) corner
handoff_partition_timing = $(PARTITION_HANDOFF_ENV) HANDOFF_CORNER=$(1) HANDOFF_NETLIST=$(HP)/book_partition.v \
	HANDOFF_SPEF=$(HP)/book_partition_$(1).spef HANDOFF_SDC=constraints/book_partition/func.sdc \
	HANDOFF_FLAT_SDC=$(HC)/partition/level_$(1).sdc HANDOFF_REPORT=$(HC)/partition/level_$(1).txt \
	$(call layout_stage,checks/handoff_reference.tcl,$(HC)/partition/level_$(1).log)

# The top signs off on the partition's views, so a view may read no port more than this much more slack than the
# partition itself. The half picosecond covers the tables' linear interpolation and the clock pin's own wire.
PARTITION_OPTIMISM := 0.5

# $(1) corner, $(2) view, $(3) log
handoff_partition_lib_check = $(call handoff_model_check,$(PARTITION_HANDOFF_ENV) HANDOFF_OPTIMISM=$(PARTITION_OPTIMISM),\
	$(1),$(2),$(HP)/book_partition.lef,$(HP)/book_partition.v,$(HC)/partition/level_$(strip $(1)).txt,$(3))

handoff-check-partition-lib: $(PARTITION_HANDOFF_VIEWS)
	@mkdir -p $(HC)/partition
	@$(foreach corner,$(HANDOFF_CORNERS),\
		echo "handoff: partition's own port timing at $(corner)" && \
		$(call handoff_partition_timing,$(corner)) && \
		echo "handoff: partition view and abstract in a wrapper at $(corner)" && \
		$(call handoff_partition_lib_check,$(corner),$(HP)/book_partition_$(corner).lib,\
			$(HC)/partition/lib_$(corner).log) &&) true

# A partition view at SS whose hold at img_levels[475] reads 3 ps too much slack, inside the 1% but optimistic
.PHONY: handoff-partition-lib-broken
handoff-partition-lib-broken: $(PARTITION_HANDOFF_VIEWS)
	@rm -rf $(HB)/partition_lib && mkdir -p $(HB)/partition_lib $(HC)/partition
	@python3 checks/handoff_lib_break.py --source $(HP)/book_partition_SS.lib \
		--output $(HB)/partition_lib/book_partition_SS.lib --pin 'img_levels[475]' --check hold_rising --by -3
	@test -s $(HC)/partition/level_SS.txt || $(call handoff_partition_timing,SS)
	@$(call handoff_refuse,a partition view at SS with 3 ps of hold slack too many at img_levels[475],\
		$(call handoff_partition_lib_check,SS,$(HB)/partition_lib/book_partition_SS.lib,\
			$(HB)/partition_lib/lib_SS.log),$(HB)/partition_lib/lib.log,\
		FAIL hold of img_levels\[475\] .* more than in the level)

handoff-check-partition-spef: $(PARTITION_HANDOFF_VIEWS)
	@mkdir -p $(HC)/partition
	@$(foreach corner,$(HANDOFF_CORNERS),\
		echo "handoff: partition parasitics at $(corner)" && \
		$(call handoff_spef_check,$(PARTITION_HANDOFF_ENV),$(corner),$(HP)/book_partition.v,\
			$(HP)/book_partition_$(corner).spef,$(HC)/partition/spef_$(corner).log) &&) true

handoff-check-partition-gds: $(HP)/book_partition.gds
	@echo "handoff: partition GDS against $(HANDOFF_PARTITION_DEF)"
	$(call handoff_gds_check,$<,$(HANDOFF_PARTITION_DEF),book_partition)

# Broken copies, each of which its check must refuse
# $(1) what is broken, $(2) check, $(3) log, $(4) the finding that the check must print
HB := $(HANDOFF_DIR)/broken
handoff_refuse = \
	echo "handoff: $(strip $(1)), which the check must refuse"; \
	if ( $(2) ) > $(3) 2>&1; then \
		echo "handoff: FAIL, the check passed $(strip $(1))"; exit 1; \
	elif grep -E -m 3 '$(strip $(4))' $(3); then \
		echo "handoff: $(strip $(1)) refused, as it must be"; \
	else \
		tail -n 5 $(3); echo "handoff: FAIL, $(strip $(1)) failed for another reason, see $(strip $(3))"; exit 1; \
	fi

handoff-broken: $(TOP_HANDOFF_VIEWS) $(PARTITION_HANDOFF_VIEWS)
	@rm -rf $(HB) && mkdir -p $(HB)/top $(HB)/partition $(HC)/top $(HC)/partition
	@echo "handoff: broken copies in $(HB)"
	@python3 checks/handoff_break.py --source $(HT)/event_reconstructor.lef --output $(HB)/top/event_reconstructor.lef \
		--move-pin evt_valid
	@$(call handoff_refuse,a top abstract with evt_valid off the edge,\
		$(call handoff_lef_check,$(HB)/top/event_reconstructor.lef,$(HT)/event_reconstructor.v,$(HANDOFF_TOP_DEF),\
			event_reconstructor,$(TOP_LEF_RULES)),$(HB)/top/lef.log,FAIL pin evt_valid has a shape off the die edge)
	@sed '/^ *input evt_ready;$$/d' $(HT)/event_reconstructor.v > $(HB)/top/event_reconstructor.v
	@$(call handoff_refuse,a top netlist without the port evt_ready,\
		$(call handoff_lef_check,$(HT)/event_reconstructor.lef,$(HB)/top/event_reconstructor.v,$(HANDOFF_TOP_DEF),\
			event_reconstructor,$(TOP_LEF_RULES)),$(HB)/top/netlist.log,FAIL pin evt_ready is no port of the netlist)
	@cp $(HT)/event_reconstructor_FF.lib $(HB)/top/event_reconstructor_SS.lib
	@test -s $(HC)/top/level_SS.txt || $(call handoff_level_timing,SS)
	@$(call handoff_refuse,a top model at SS that holds the FF delays,\
		$(call handoff_model_check,$(TOP_HANDOFF_ENV),SS,$(HB)/top/event_reconstructor_SS.lib,\
			$(HT)/event_reconstructor.lef,$(HT)/event_reconstructor.v,$(HC)/top/level_SS.txt,$(HB)/top/model_SS.log),\
		$(HB)/top/model.log,FAIL [0-9]+ port checks of .* disagree)
	@awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' $(HT)/event_reconstructor_TT.spef \
		> $(HB)/top/event_reconstructor_TT.spef
	@$(call handoff_refuse,top parasitics at TT cut after 1000 nets,\
		$(call handoff_spef_check,$(TOP_HANDOFF_ENV),TT,$(HT)/event_reconstructor.v,\
			$(HB)/top/event_reconstructor_TT.spef,$(HB)/top/spef_TT.log),$(HB)/top/spef.log,\
		FAIL .* drives a load but has no parasitics)
	@$(foreach mode,$(HANDOFF_MODES),\
		sed '/^create_clock -name clk /d' $(HT)/event_reconstructor_$(mode).sdc > $(HB)/top/event_reconstructor_$(mode).sdc && \
		{ test -s $(HC)/top/sdc_$(mode).figures || $(call handoff_sdc_check,constraints/event_reconstructor/$(mode).sdc,0,\
			$(HC)/top/sdc_$(mode).figures,$(HC)/top/sdc_$(mode).log); } && \
		$(call handoff_refuse,$(mode) constraints without the core clock,\
			$(call handoff_sdc_check,$(HB)/top/event_reconstructor_$(mode).sdc,1,$(HC)/top/sdc_$(mode).figures,\
				$(HB)/top/sdc_$(mode)_alone.log),$(HB)/top/sdc_$(mode).log,\
			FAIL .* does not read: .*get_clocks clk matches nothing) &&) true
	@$(PYTHON_EXE) checks/handoff_break.py --source $(HT)/event_reconstructor.gds --output $(HB)/top/event_reconstructor.gds \
		--top event_reconstructor --drop-instance DECAPx10_ASAP7_75t_L
	@$(call handoff_refuse,a top GDS short of one DECAPx10,\
		$(call handoff_gds_check,$(HB)/top/event_reconstructor.gds,$(HANDOFF_TOP_DEF),event_reconstructor),\
		$(HB)/top/gds.log,FAIL DECAPx10_ASAP7_75t_L placed [0-9]+ times against)
	@awk '/^  SIZE / { width = $$2; height = $$4 } { print } \
		/^  OBS$$/ { print "    LAYER M6 ;"; print "     RECT  0 0 " width " " height " ;" }' \
		$(HP)/book_partition.lef > $(HB)/partition/book_partition.lef
	@$(call handoff_refuse,a partition abstract with M6 closed over the die,\
		$(call handoff_lef_check,$(HB)/partition/book_partition.lef,$(HP)/book_partition.v,$(HANDOFF_PARTITION_DEF),\
			book_partition,$(PARTITION_LEF_RULES)),$(HB)/partition/lef.log,FAIL M6 is closed over the die)
	@sed '/^ *input cfg_enable;$$/d' $(HP)/book_partition.v > $(HB)/partition/book_partition.v
	@$(call handoff_refuse,a partition netlist without the port cfg_enable,\
		$(call handoff_lef_check,$(HP)/book_partition.lef,$(HB)/partition/book_partition.v,$(HANDOFF_PARTITION_DEF),\
			book_partition,$(PARTITION_LEF_RULES)),$(HB)/partition/netlist.log,FAIL pin cfg_enable is no port of the netlist)
	@mkdir -p $(HB)/partition/views
	@cp $(HP)/book_partition.lef $(HP)/book_partition_SS.lib $(HP)/book_partition_TT.lib $(HB)/partition/views/
	@sed 's/^library (book_partition_SS)/library (book_partition_FF)/' $(HP)/book_partition_SS.lib \
		> $(HB)/partition/views/book_partition_FF.lib
	@$(call handoff_refuse,a partition view at FF that holds the SS delays,\
		python3 flow/partition/check_views.py --views $(HB)/partition/views --settings flow/partition/settings.tcl,\
		$(HB)/partition/lib.log,views: FAIL clock to output does not fall)
	@awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' $(HP)/book_partition_FF.spef > $(HB)/partition/book_partition_FF.spef
	@$(call handoff_refuse,partition parasitics at FF cut after 1000 nets,\
		$(call handoff_spef_check,$(PARTITION_HANDOFF_ENV),FF,$(HP)/book_partition.v,\
			$(HB)/partition/book_partition_FF.spef,$(HB)/partition/spef_FF.log),$(HB)/partition/spef.log,\
		FAIL .* drives a load but has no parasitics)
	@$(PYTHON_EXE) checks/handoff_break.py --source $(HP)/book_partition.gds --output $(HB)/partition/book_partition.gds \
		--top book_partition --drop-instance SDFHx1_ASAP7_75t_L
	@$(call handoff_refuse,a partition GDS short of one scan flop,\
		$(call handoff_gds_check,$(HB)/partition/book_partition.gds,$(HANDOFF_PARTITION_DEF),book_partition),\
		$(HB)/partition/gds.log,FAIL SDFHx1_ASAP7_75t_L placed [0-9]+ times against)
	@echo "handoff: every broken copy refused"
