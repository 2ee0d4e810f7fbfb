# Release 1.3 ECO on release 1.2's routed top

ECO_BUILD ?= build/eco
E := $(ECO_BUILD)
ECO_SOURCE := $(E)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS := $(sort $(wildcard rtl/*/*.sv rtl/*/*/*.sv rtl/*.f tb/*.sv model/*.sv tests/cases/*.sv))

.PHONY: eco-sources
eco-sources: $(ECO_SOURCE)/applied.txt

$(E)/sources.stamp: $(ECO_PATCHES) $(ECO_ORIGINALS) FORCE
	$(refresh_stamp)

# Copy the released sources and apply the change to the copy
# The committed RTL, testbench and model keep release 1.2's content, so that both released layouts still build
# from them and the locked files compare equal.
$(ECO_SOURCE)/applied.txt: $(E)/sources.stamp
	@echo "eco: applying $(notdir $(ECO_PATCHES)) to a copy of the sources"
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r --parents $(ECO_ORIGINALS) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SOURCE) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@for list in rtl/*.f; do sed 's#^rtl/#$(ECO_SOURCE)/rtl/#' $$list > $(ECO_SOURCE)/$$list; done
	@ls $(ECO_PATCHES) > $@

# Synthesis of the patched top with release 1.2's settings and constraints
ECO_DESIGN := designs/event_reconstructor_eco.json

.PHONY: eco-synth
eco-synth: $(E)/1_synth.v

$(E)/synth.f: $(ECO_DESIGN) $(ECO_SOURCE)/applied.txt
	python3 -c 'import json; print("\n".join(json.load(open("$<"))["files"]))' > $@

$(E)/1_synth.stamp: $(E)/synth.f $(ECO_SOURCE)/applied.txt $(TOP_SETTINGS) $(TOP_SDCS) $(TOP_PARTITION_LIB) \
	tools/synthesis.tcl FORCE
	$(refresh_stamp)

$(E)/1_synth.v: $(E)/1_synth.stamp
	@echo "eco: synthesis of the patched top"
	@rm -rf $(E)/stages
	SYNTH_BLOCK_VIEWS=$(TOP_PARTITION_LIB) $(call synthesize,$(E)/synth.f,$(E),$(TOP_SETTINGS),$(TOP_SDC))

# Patch from the patched netlist to the routed one
# The patched netlist's endpoints are compared with the routed netlist's by simulation, and the change must reach
# exactly the port register's valid bit and the 16 print-count stamp bits of the image side. The change keeps a
# print whose quantity has a bit set and whose off_book bit is clear, so the routed logic is gated by that where
# it enters, and the patched cones are copied only if no such gating gives the patched endpoints.
ECO_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
ECO_ENDPOINTS := 'reg:u_trade_steer.port_valid$$_DFF_P_' 'reg:u_image_steer.skid_stamp[[]*' \
	'reg:u_image_steer.launch_trade_count[[]*'
ECO_ENDPOINT_COUNT := 17
ECO_START_NETLIST := $(T)/final/event_reconstructor.v

.PHONY: eco-patch
eco-patch: $(E)/patch.tcl

$(E)/patch.stamp: $(E)/1_synth.v $(T)/final/event_reconstructor.def flow/eco/cone_patch.py FORCE
	$(refresh_stamp)

$(E)/patch.tcl: $(E)/patch.stamp
	@echo "eco: patch from $(ECO_START_NETLIST) to the patched netlist"
	python3 flow/eco/cone_patch.py --routed $(ECO_START_NETLIST) --patched $(E)/1_synth.v \
		$(addprefix --liberty ,$(ECO_LIBERTY) $(TOP_PARTITION_LIB)) --hold scan_en=0 --hold test_mode=0 \
		--inserted scan_out $(addprefix --expect ,$(ECO_ENDPOINTS)) --expect-count $(ECO_ENDPOINT_COUNT) \
		--gate-any 'trd_data[95:64]' --gate-clear 'trd_data[10]' --clear-pad HB2xp67_ASAP7_75t_R \
		--output $@ --report $(E)/patch.txt

# Layout stages on release 1.2's routed top, each from the database of the one before
ECO_START := $(T)/11_final.odb
ECO_COMMON := flow/eco/eco_cells.tcl $(TOP_COMMON) $(ECO_SDC)
# The stages time and repair on the functional sign-off constraints. The flow's constraints give the ports 40 ps
# less, which serves a whole block's placement and repair, while the ECO may change only the cells it adds.
ECO_SDC := constraints/event_reconstructor/func.sdc
ECO_ENV = $(TOP_ENV) FLOW_RESULTS=$(E) FLOW_SDC=$(ECO_SDC) ECO_START=$(ECO_START) ECO_PATCH=$(E)/patch.tcl
ECO_STAGES := 2_patch 3_route 4_repair

.PHONY: eco-place eco-route eco-repair eco-final
eco-place: $(E)/2_patch.odb
eco-route: $(E)/3_route.odb
eco-repair: $(E)/4_repair.odb
eco-final: $(E)/final/event_reconstructor.gds

$(E)/2_patch.stamp: $(E)/patch.tcl $(T)/final/event_reconstructor.def flow/eco/2_patch.tcl $(ECO_COMMON) FORCE
	$(refresh_stamp)

$(E)/3_route.stamp: $(E)/2_patch.odb flow/eco/3_route.tcl $(ECO_COMMON) FORCE
	$(refresh_stamp)

$(E)/4_repair.stamp: $(E)/3_route.odb flow/eco/4_repair.tcl flow/top/extract_def.tcl tools/layout_hooks.tcl \
	$(ECO_COMMON) FORCE
	$(refresh_stamp)

$(foreach stage,$(ECO_STAGES),$(E)/$(stage).odb): $(E)/%.odb: $(E)/%.stamp
	@echo "eco: stage $*"
	$(ECO_ENV) $(call layout_stage,flow/eco/$*.tcl,$(E)/$*.log)

# Final database, DEF and netlist, then the GDS merged with release 1.2's partition
$(E)/5_final.stamp: $(E)/4_repair.odb flow/eco/5_final.tcl flow/top/extract_def.tcl $(ECO_COMMON) FORCE
	$(refresh_stamp)

$(E)/final/event_reconstructor.def: $(E)/5_final.stamp
	@echo "eco: final views"
	$(ECO_ENV) $(call layout_stage,flow/eco/5_final.tcl,$(E)/5_final.log)

$(E)/final/event_reconstructor.gds: $(E)/final/event_reconstructor.def flow/top/stream_gds.sh
	@echo "eco: GDS"
	FLOW_RESULTS=$(E) PARTITION_GDS=build/book_partition/final/book_partition.gds \
		TOP_PARTITION_LEF=$(TOP_PARTITION_LEF) bash flow/top/stream_gds.sh

# The top's own checks on the ECO'd top, with release 1.2's partition
# Each runs the top's check with the ECO's layout, netlist and parasitics in place of the top's, in a folder of its
# own. The scan chains are release 1.2's, so the top's stitch record stands.
ECO_CHECKS := $(E)/checks
ECO_XCHECK_LISTS := $(addprefix $(ECO_SOURCE)/,rtl/partition_models.f rtl/partition.f rtl/top.f)

.PHONY: eco-flat-timing eco-scan-shift-top eco-xcheck eco-targets eco-handoff eco-ir-peak eco-clock-levels
eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(ECO_CHECKS)/flat_timing \
		FLAT_TOP_NETLIST=$(E)/final/event_reconstructor.v FLAT_TOP_SPEF=$(E)/11_final.spef

eco-scan-shift-top:
	$(MAKE) --no-print-directory scan-shift-top TOP_NETLIST=$(E)/final/event_reconstructor.v \
		SCAN_TOP_BUILD=$(ECO_CHECKS)/scan_top

eco-xcheck: $(ECO_SOURCE)/applied.txt
	$(MAKE) --no-print-directory xcheck XCHECK_LISTS="$(ECO_XCHECK_LISTS)" XCHECK_BUILD=$(ECO_CHECKS)/xcheck

eco-targets:
	$(MAKE) --no-print-directory targets TARGET_TOP_DEF=$(E)/final/event_reconstructor.def \
		CENSUS_BUILD=$(ECO_CHECKS)/census CENSUS_TOP_RESULTS=$(E) TARGET_TOP_NAME=event_reconstructor_eco

eco-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(E)/handoff HANDOFF_TOP_RESULTS=$(E)

eco-clock-levels:
	$(MAKE) --no-print-directory clock-levels CLOCK_BUILD=$(ECO_CHECKS)/clock_levels \
		CLOCK_TOP_NETLIST=$(E)/final/event_reconstructor.v CLOCK_TOP_SPEF=$(E)/11_final.spef

eco-ir-peak:
	$(MAKE) --no-print-directory ir-peak POWER_TOP_DEF=$(E)/final/event_reconstructor.def \
		IR_PEAK_TOP_SIGNOFF=build/signoff/event_reconstructor_eco IR_PEAK_BUILD=$(ECO_CHECKS)/ir_peak

# Picture of the changed window, the added cells red and the removed ones outlined blue
doc/images/eco_patch.png: $(E)/final/event_reconstructor.def $(T)/final/event_reconstructor.def flow/eco/image.py \
	flow/top/image.py
	@echo "eco: picture"
	python3 flow/eco/image.py --def $< --start $(T)/final/event_reconstructor.def \
		$(addprefix --lef ,$(TOP_CELL_LEFS) $(TOP_PARTITION_LEF)) --output $@

# Refusal of a change that reaches a register it must not
# The port register's valid bit is left off the list of endpoints that may change, so the patch stage must stop.
.PHONY: eco-patch-broken
eco-patch-broken: $(E)/1_synth.v
	@mkdir -p $(E)/broken
	@echo "eco: the patch stage must refuse a change that reaches u_trade_steer.port_valid unlisted"
	@if python3 flow/eco/cone_patch.py --routed $(ECO_START_NETLIST) --patched $(E)/1_synth.v \
		$(addprefix --liberty ,$(ECO_LIBERTY) $(TOP_PARTITION_LIB)) --hold scan_en=0 --hold test_mode=0 \
		--inserted scan_out $(addprefix --expect ,$(filter-out 'reg:u_trade_steer%,$(ECO_ENDPOINTS))) \
		--expect-count $(ECO_ENDPOINT_COUNT) --output $(E)/broken/patch.tcl --report $(E)/broken/patch.txt \
		> $(E)/broken/patch.log 2>&1; then \
		echo "eco: FAIL, the patch stage accepted an unlisted changed register"; exit 1; \
	elif grep -q "endpoint reg:u_trade_steer.port_valid.* changed, which the change must not reach" $(E)/broken/patch.log; then \
		grep "must not reach\|FAIL" $(E)/broken/patch.log; echo "eco: the unlisted register was refused, as it must be"; \
	else \
		tail -3 $(E)/broken/patch.log; echo "eco: FAIL, the patch stage failed for another reason"; exit 1; \
	fi
