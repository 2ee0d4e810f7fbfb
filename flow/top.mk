# Top level

TOP_BUILD ?= build/top
T := $(TOP_BUILD)
GRID_IR_BUILD = $(T)/grid_ir

# Grid-only static IR
.PHONY: top-grid-ir
top-grid-ir:
	@mkdir -p $(GRID_IR_BUILD)
	@echo "top: grid-only IR in $(GRID_IR_BUILD)"
	GRID_IR_DIR=$(abspath $(GRID_IR_BUILD)) $(call layout_stage,flow/power/grid_only_ir.tcl,$(GRID_IR_BUILD)/run.log)

# SRAM views without power
# Sign-off's power run reads these copies, so that each SRAM counts at its specified figure alone.
SRAM_VIEW_BUILD = $(T)/sram_power

.PHONY: top-sram-views
top-sram-views:
	python3 flow/power/strip_sram_power.py --output-dir $(SRAM_VIEW_BUILD)

# Bump sources for sign-off's IR check
# The grid is drawn once, so any DEF from the grid stage on serves, and a DEF without it must be refused.
TOP_POWER_SOURCES := signoff/event_reconstructor.power.toml

.PHONY: top-power-sources top-power-sources-broken
top-power-sources: $(T)/6_scan_stitch.def flow/power/bump_sources.py
	python3 flow/power/bump_sources.py --def $< --output $(TOP_POWER_SOURCES)

top-power-sources-broken: $(T)/2_floorplan.def flow/power/bump_sources.py
	@echo "top: bump sources from the floorplan, which has no grid"
	@if python3 flow/power/bump_sources.py --def $< --output $(T)/broken_power.toml; then \
		echo "top: bump sources were written without a grid"; exit 1; \
	else \
		echo "top: the generator refused a DEF without M9 straps, as it must"; \
	fi

# Scratch partition abstract
# Drawn from the specification's port table, for floorplan studies before the partition has a placement.
$(T)/abstract/book_partition.lef: doc/specification.rst flow/top/partition_abstract.py flow/partition/settings.tcl
	@mkdir -p $(@D)
	python3 flow/top/partition_abstract.py --output $@

# Partition views
# The partition's own views win once it writes them. Until then each corner's view and the abstract come from the
# partition's placed database, with ideal clocks inside.
PARTITION_VIEW_DIR := build/book_partition/views
PARTITION_PLACED := build/book_partition/6_scan_stitch.odb
INTERIM_VIEWS := $(T)/interim_views
TOP_VIEWS := $(if $(wildcard $(PARTITION_VIEW_DIR)/book_partition.lef),$(PARTITION_VIEW_DIR),$(INTERIM_VIEWS))
TOP_PARTITION_LEF := $(TOP_VIEWS)/book_partition.lef
TOP_PARTITION_LIB := $(TOP_VIEWS)/book_partition_SS.lib

# The partition's database is hashed here rather than named as a prerequisite, so that this flow never runs the
# partition's stages.
$(INTERIM_VIEWS)/views.stamp: flow/top/partition_views.tcl $(wildcard constraints/book_partition/*.sdc) FORCE
	@test -f $(PARTITION_PLACED) || { echo "top: $(PARTITION_PLACED) is missing, so no interim view"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(PARTITION_PLACED) $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi

$(INTERIM_VIEWS)/book_partition_%.lib: $(INTERIM_VIEWS)/views.stamp
	@echo "top: interim partition view, $* corner"
	VIEW_CORNER=$* VIEW_DIR=$(INTERIM_VIEWS) VIEW_SOURCE=$(PARTITION_PLACED) \
		$(call layout_stage,flow/top/partition_views.tcl,$(INTERIM_VIEWS)/$*.log)

$(INTERIM_VIEWS)/book_partition.lef: $(INTERIM_VIEWS)/book_partition_SS.lib

.PHONY: top-views
top-views: $(TOP_VIEWS)/book_partition.lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/book_partition_$(corner).lib)

# Synthesis of the top's own logic, the partitions kept as black boxes
TOP_DESIGN := designs/event_reconstructor.json
TOP_SETTINGS := flow/top/settings.tcl
TOP_SDC := constraints/event_reconstructor/flow.sdc
TOP_SDCS := $(wildcard constraints/event_reconstructor/*.sdc)
TOP_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: top-synth
top-synth: $(T)/1_synth.v

$(T)/synth.f: $(TOP_DESIGN)
	@mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("$<"))["files"]))' > $@

$(T)/1_synth.stamp: $(T)/synth.f $(TOP_SOURCES) $(TOP_SETTINGS) $(TOP_SDCS) $(TOP_PARTITION_LIB) tools/synthesis.tcl FORCE
	$(refresh_stamp)

$(T)/1_synth.v: $(T)/1_synth.stamp
	@echo "top: synthesis of the top's own logic"
	@rm -rf $(T)/stages
	SYNTH_BLOCK_VIEWS=$(TOP_PARTITION_LIB) $(call synthesize,$(T)/synth.f,$(T),$(TOP_SETTINGS),$(TOP_SDC))
	@awk '/^cells / { if ($$2 > 28000) { print "top: " $$2 " cells, over twice the plan of 14,000"; exit 1 } \
		else print "top: " $$2 " cells against the plan of 14,000" }' $(T)/synth_results.txt

# Layout stages, each from the database of the one before
TOP_COMMON := flow/common/open_stage.tcl flow/top/open_top.tcl flow/top/partition_outputs.tcl $(TOP_SETTINGS) $(TOP_SDCS) $(TOP_PARTITION_LIB)
TOP_ENV = FLOW_RESULTS=$(T) FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_SDC=$(TOP_SDC) \
	TOP_PARTITION_LEF=$(TOP_PARTITION_LEF) TOP_PARTITION_LIB=$(TOP_PARTITION_LIB)
TOP_STAGES := 2_floorplan 3_scan_swap 4_power_grid 5_global_place 6_scan_stitch 8_cts 9_global_route 10_detail_route \
	10_route_repair

.PHONY: top-floorplan top-scan-swap top-grid top-place top-stitch top-placed-report top-cts top-global-route \
	top-route top-route-repair top-final top-image
top-floorplan: $(T)/2_floorplan.odb
top-scan-swap: $(T)/3_scan_swap.odb
top-grid: $(T)/4_power_grid.odb
top-place: $(T)/5_global_place.odb
top-stitch: $(T)/6_scan_stitch.odb
top-placed-report: $(T)/7_placed_report.txt
top-cts: $(T)/8_cts.odb
top-global-route: $(T)/9_global_route.odb
top-route: $(T)/10_detail_route.odb
top-route-repair: $(T)/10_route_repair.odb
top-final: $(T)/final/event_reconstructor.gds
top-image: doc/images/top_routed.png

$(T)/2_floorplan.stamp: $(T)/1_synth.v $(TOP_PARTITION_LEF) flow/top/2_floorplan.tcl flow/top/partition_tracks.tcl \
	$(TOP_COMMON) FORCE
	$(refresh_stamp)

$(T)/3_scan_swap.stamp: $(T)/2_floorplan.odb flow/top/3_scan_swap.tcl $(TOP_COMMON) FORCE
	$(refresh_stamp)

$(T)/4_power_grid.stamp: $(T)/3_scan_swap.odb flow/top/4_power_grid.tcl flow/top/grid.tcl $(TOP_COMMON) FORCE
	$(refresh_stamp)

$(T)/5_global_place.stamp: $(T)/4_power_grid.odb flow/top/5_global_place.tcl $(TOP_COMMON) FORCE
	$(refresh_stamp)

$(T)/6_scan_stitch.stamp: $(T)/5_global_place.odb flow/top/6_scan_stitch.tcl $(TOP_COMMON) FORCE
	$(refresh_stamp)

$(T)/7_placed_report.stamp: $(T)/6_scan_stitch.odb flow/top/7_placed_report.tcl $(TOP_COMMON) FORCE
	$(refresh_stamp)

$(T)/8_cts.stamp: $(T)/6_scan_stitch.odb flow/top/8_cts.tcl flow/top/clock_trunk.tcl flow/top/scan_order.tcl \
	flow/common/scan_links.tcl tools/top_hooks.tcl $(TOP_COMMON) FORCE
	$(refresh_stamp)

$(T)/9_global_route.stamp: $(T)/8_cts.odb flow/top/9_global_route.tcl flow/top/clock_trunk.tcl tools/top_hooks.tcl \
	$(TOP_COMMON) FORCE
	$(refresh_stamp)

$(T)/10_detail_route.stamp: $(T)/9_global_route.odb flow/top/10_detail_route.tcl $(TOP_COMMON) FORCE
	$(refresh_stamp)

$(T)/10_route_repair.stamp: $(T)/10_detail_route.odb flow/top/10_route_repair.tcl flow/top/extract_def.tcl \
	tools/layout_hooks.tcl $(TOP_COMMON) FORCE
	$(refresh_stamp)

$(T)/11_final.stamp: $(T)/10_route_repair.odb flow/top/11_final.tcl flow/top/extract_def.tcl $(TOP_COMMON) FORCE
	$(refresh_stamp)

$(foreach stage,$(TOP_STAGES),$(T)/$(stage).odb): $(T)/%.odb: $(T)/%.stamp
	@echo "top: stage $*"
	$(TOP_ENV) $(call layout_stage,flow/top/$*.tcl,$(T)/$*.log)

$(T)/2_floorplan.def: $(T)/2_floorplan.odb
$(T)/6_scan_stitch.def: $(T)/6_scan_stitch.odb

$(T)/7_placed_report.txt: $(T)/7_placed_report.stamp
	@echo "top: timing after placement"
	$(TOP_ENV) $(call layout_stage,flow/top/7_placed_report.tcl,$(T)/7_placed_report.log)

# Final database, DEF and netlist, then the GDS merged by KLayout
$(T)/final/event_reconstructor.def: $(T)/11_final.stamp
	@echo "top: final views"
	$(TOP_ENV) $(call layout_stage,flow/top/11_final.tcl,$(T)/11_final.log)

$(T)/final/event_reconstructor.gds: $(T)/final/event_reconstructor.def flow/top/stream_gds.sh
	@echo "top: GDS"
	FLOW_RESULTS=$(T) PARTITION_GDS=build/book_partition/final/book_partition.gds \
		TOP_PARTITION_LEF=$(TOP_PARTITION_LEF) bash flow/top/stream_gds.sh

# Refusal of a partition output buffer moved off its pin
.PHONY: top-output-buffers-broken
top-output-buffers-broken: $(T)/final/event_reconstructor.def
	@echo "top: a partition output buffer moved 10 um off its pin must be refused"
	$(TOP_ENV) $(call layout_stage,flow/top/output_buffers_broken.tcl,$(T)/output_buffers_broken.log)
	@grep -q "^broken: the output buffer of .* was refused" $(T)/output_buffers_broken.log

# Picture of the routed top
TOP_CELL_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

doc/images/top_routed.png: $(T)/final/event_reconstructor.def flow/top/image.py
	@echo "top: picture"
	python3 flow/top/image.py --def $< $(addprefix --lef ,$(TOP_CELL_LEFS) $(TOP_PARTITION_LEF)) --output $@
