# Partition flow

PARTITION_BUILD := build/book_partition
PARTITION_FILE_LIST ?= rtl/partition.f
PARTITION_SETTINGS := flow/partition/settings.tcl
PARTITION_SDC := constraints/book_partition/flow.sdc
PARTITION_SDCS := $(wildcard constraints/book_partition/*.sdc)
PARTITION_SOURCES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(PARTITION_FILE_LIST) 2>/dev/null)
PARTITION_COMMON := flow/common/open_stage.tcl $(PARTITION_SETTINGS) $(PARTITION_SDCS)
PARTITION_ENV := FLOW_RESULTS=$(PARTITION_BUILD) FLOW_SETTINGS=$(PARTITION_SETTINGS) FLOW_SDC=$(PARTITION_SDC)
PARTITION_LEFS := $(FLOW_HOME)/platforms/asap7/lef
PARTITION_TIMED = $(PARTITION_COMMON) flow/partition/corners.tcl tools/layout_hooks.tcl flow/common/scan_links.tcl \
	flow/partition/gate_enables.tcl flow/partition/port_buffers.tcl flow/partition/clock_straps.tcl

P := $(PARTITION_BUILD)

all: partition-ci

.PHONY: partition-synth partition-floorplan partition-scan-swap partition-grid partition-place partition-stitch \
	partition-report partition-image partition-check partition-check-broken equiv-partition partition-ci \
	partition-detail-place partition-tree partition-tree-repair partition-global-route partition-route partition-eco partition-final \
	partition-gds partition-views partition-early-views partition-layout partition-views-broken partition-routed-image

partition-synth: $(P)/1_synth.v
partition-floorplan: $(P)/2_floorplan.odb
partition-scan-swap: $(P)/3_scan_swap.odb
partition-grid: $(P)/4_power_grid.odb
partition-place: $(P)/5_global_place.odb
partition-stitch: $(P)/6_scan_stitch.odb
partition-report: $(P)/7_placed_report.txt
partition-image: $(P)/6_scan_stitch.png
partition-detail-place: $(P)/8_detail_place.odb
partition-tree: $(P)/9_clock_tree.odb
partition-tree-repair: $(P)/10_tree_repair.odb
partition-global-route: $(P)/11_global_route.odb
partition-route: $(P)/12_detail_route.odb
partition-eco: $(P)/13_eco.odb
partition-final: $(P)/14_final.odb
partition-gds: $(P)/final/book_partition.gds

# Route the partition, stream it and write its views for the top
partition-layout: partition-gds partition-views

# Run the flow through placement, check it and prove its netlist
partition-ci: partition-report equiv-partition partition-image partition-check-broken partition-check

# Synthesis
$(P)/1_synth.stamp: $(PARTITION_FILE_LIST) $(PARTITION_SOURCES) $(PARTITION_SETTINGS) $(PARTITION_SDCS) tools/synthesis.tcl FORCE
	$(refresh_stamp)

$(P)/1_synth.v: $(P)/1_synth.stamp
	@echo "partition: synthesis of $(PARTITION_FILE_LIST)"
	@rm -rf $(P)/stages
	$(call synthesize,$(PARTITION_FILE_LIST),$(P),$(PARTITION_SETTINGS),$(PARTITION_SDC))

# Layout stages, each from the database of the one before
$(P)/2_floorplan.stamp: $(P)/1_synth.v flow/partition/2_floorplan.tcl $(PARTITION_COMMON) FORCE
	$(refresh_stamp)

$(P)/3_scan_swap.stamp: $(P)/2_floorplan.odb flow/partition/3_scan_swap.tcl $(PARTITION_COMMON) FORCE
	$(refresh_stamp)

$(P)/4_power_grid.stamp: $(P)/3_scan_swap.odb flow/partition/4_power_grid.tcl $(PARTITION_COMMON) FORCE
	$(refresh_stamp)

$(P)/5_global_place.stamp: $(P)/4_power_grid.odb flow/partition/5_global_place.tcl $(PARTITION_COMMON) FORCE
	$(refresh_stamp)

$(P)/6_scan_stitch.stamp: $(P)/5_global_place.odb flow/partition/6_scan_stitch.tcl $(PARTITION_COMMON) FORCE
	$(refresh_stamp)

$(P)/7_placed_report.stamp: $(P)/6_scan_stitch.odb flow/partition/7_placed_report.tcl $(PARTITION_COMMON) FORCE
	$(refresh_stamp)

$(P)/8_detail_place.stamp: $(P)/6_scan_stitch.odb flow/partition/8_detail_place.tcl $(PARTITION_TIMED) FORCE
	$(refresh_stamp)

$(P)/9_clock_tree.stamp: $(P)/8_detail_place.odb flow/partition/9_clock_tree.tcl $(PARTITION_TIMED) FORCE
	$(refresh_stamp)

$(P)/10_tree_repair.stamp: $(P)/9_clock_tree.odb flow/partition/10_tree_repair.tcl $(PARTITION_TIMED) FORCE
	$(refresh_stamp)

$(P)/11_global_route.stamp: $(P)/10_tree_repair.odb flow/partition/11_global_route.tcl $(PARTITION_TIMED) FORCE
	$(refresh_stamp)

$(P)/12_detail_route.stamp: $(P)/11_global_route.odb flow/partition/12_detail_route.tcl $(PARTITION_TIMED) FORCE
	$(refresh_stamp)

$(P)/13_eco.stamp: $(P)/12_detail_route.odb flow/partition/13_eco.tcl $(PARTITION_TIMED) FORCE
	$(refresh_stamp)

$(P)/14_final.stamp: $(P)/13_eco.odb flow/partition/14_final.tcl $(PARTITION_TIMED) FORCE
	$(refresh_stamp)

# Detailed routing is the long stage, and alone takes eight threads
$(P)/12_detail_route.odb $(P)/13_eco.odb: private THREADS = 8

$(P)/%.odb: $(P)/%.stamp
	@echo "partition: stage $*"
	$(PARTITION_ENV) $(call layout_stage,flow/partition/$*.tcl,$(P)/$*.log)

$(P)/6_scan_stitch.def $(P)/6_scan_stitch.noscan.v $(P)/6_scan_stitch.v: $(P)/6_scan_stitch.odb ;

$(P)/7_placed_report.txt: $(P)/7_placed_report.stamp
	@echo "partition: timing after placement"
	$(PARTITION_ENV) $(call layout_stage,flow/partition/7_placed_report.tcl,$(P)/7_placed_report.log)

# Picture of the placed partition
$(P)/6_scan_stitch.png: $(P)/6_scan_stitch.def flow/partition/image.tcl
	@echo "partition: picture"
	QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(P) FLOW_SETTINGS=$(PARTITION_SETTINGS) \
		openroad -no_init -no_splash -exit flow/partition/image.tcl > $(P)/image.log 2>&1

# Floorplan and scan targets, and a broken copy that the check must refuse
PARTITION_CHECK = FLOW_SETTINGS=$(PARTITION_SETTINGS) openroad -no_init -no_splash -exit checks/floorplan_check.tcl

partition-check: $(P)/2_floorplan.def $(P)/6_scan_stitch.def
	@echo "partition: floorplan check"
	CHECK_STAGE=floorplan CHECK_DEF=$(P)/2_floorplan.def $(PARTITION_CHECK) 2>&1 | tee $(P)/floorplan_check.log | grep '^check:'
	CHECK_STAGE=placed CHECK_DEF=$(P)/6_scan_stitch.def $(PARTITION_CHECK) 2>&1 | tee $(P)/placed_check.log | grep '^check:'

partition-check-broken: $(P)/6_scan_stitch.def
	@echo "partition: floorplan check on a copy with one bank turned a quarter turn"
	awk '!done && /fakeram7_128x64/ && / FN ;/ { sub(/ FN ;/, " E ;"); done = 1 } { print }' $(P)/6_scan_stitch.def > $(P)/broken.def
	@if cmp -s $(P)/broken.def $(P)/6_scan_stitch.def; then echo "partition: the broken copy is unchanged"; exit 1; fi
	@if CHECK_STAGE=placed CHECK_DEF=$(P)/broken.def $(PARTITION_CHECK) > $(P)/broken_check.log 2>&1; then \
		echo "partition: the check passed a macro turned a quarter turn"; exit 1; \
	else \
		grep '^check: FAIL macro .*turned' $(P)/broken_check.log && echo "partition: the check refused the broken copy, as it must"; \
	fi

$(P)/2_floorplan.def: $(P)/2_floorplan.odb ;

# Equivalence of the stitched netlist with the RTL
equiv-partition: $(P)/6_scan_stitch.noscan.v
	@echo "partition: equivalence"
	$(call equivalence,$(P)/equivalence,$(PARTITION_FILE_LIST),$(P)/6_scan_stitch.noscan.v,$(P)/stages,$(PARTITION_SETTINGS))

# The final stage writes these beside its database, and the empty recipe has make look at their times again
$(P)/final/book_partition.def $(P)/final/book_partition.v: $(P)/14_final.odb ;

# Stream the final layout with the kit's cell layouts
# The run-time technology file names its LEFs relative to the DEF's folder, where it is written, or the stream loses
# its vias. The SRAMs have no layout and stay empty cells.
PLATFORM := $(FLOW_HOME)/platforms/asap7
PARTITION_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PARTITION_STREAM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM)/lef/$(macro).lef)

$(P)/final/klayout.lyt: $(P)/final/book_partition.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
		--output $@ --lef-files $(PARTITION_STREAM_LEFS) --reference-dir $(P)/final

$(P)/final/book_partition.gds: $(P)/final/book_partition.def $(P)/final/klayout.lyt
	@echo "partition: stream of the final layout"
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=book_partition -rd in_def=$(P)/final/book_partition.def \
		-rd in_files="$(PARTITION_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(P)/final/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(P)/final/stream.log 2>&1 || \
		{ grep -E 'ERROR|Error' $(P)/final/stream.log; rm -f $@; exit 1; }
	@grep -E '^\[(INFO|WARNING)\] (All|No|LEF Cell)' $(P)/final/stream.log | sort | uniq -c | sed 's/^/stream: /'
	@ls -l $@ | awk '{ print "stream: " $$5 " bytes in " $$9 }'

# Views for the top: an abstract and one timing view a corner, each corner in a session of its own
# VIEW_SOURCE picks the database; the placed one with its tree gives early views until the routed one exists.
VIEW_SOURCE ?= $(P)/14_final.odb
VIEW_DIR := $(P)/views
PARTITION_VIEWS := $(VIEW_DIR)/book_partition.lef $(foreach corner,SS TT FF,$(VIEW_DIR)/book_partition_$(corner).lib)

partition-views: $(P)/14_final.odb
	@$(MAKE) --no-print-directory write-partition-views VIEW_SOURCE=$(P)/14_final.odb

partition-early-views: $(P)/10_tree_repair.odb
	@$(MAKE) --no-print-directory write-partition-views VIEW_SOURCE=$(P)/10_tree_repair.odb

# One corner's timing view: the writer's model, its checks' growth with the port slew taken from the layout, and
# the checks placed behind the budgeted driver as the top reads the view
# $(1) corner
VIEW_WORK = $(VIEW_DIR)/characterization/book_partition_$(1)
VIEW_ENV = VIEW_SOURCE=$(VIEW_SOURCE) VIEW_CORNER=$(1) VIEW_DIR=$(VIEW_DIR) $(PARTITION_ENV)
write_partition_view = $(VIEW_ENV) $(call layout_stage,flow/partition/views.tcl,$(VIEW_DIR)/views_$(1).log) && \
	python3 flow/partition/input_checks.py --view $(VIEW_WORK)_raw.lib --inputs $(VIEW_WORK)_inputs.txt --growth \
		--output $(VIEW_WORK)_slews.lib && \
	$(VIEW_ENV) $(call layout_stage,flow/partition/view_drivers.tcl,$(VIEW_DIR)/drivers_$(1).log) && \
	python3 flow/partition/input_checks.py --view $(VIEW_WORK)_slews.lib --inputs $(VIEW_WORK)_inputs.txt \
		--drivers $(VIEW_WORK)_drivers.txt --output $(VIEW_DIR)/book_partition_$(1).lib

.PHONY: write-partition-views
write-partition-views:
	@mkdir -p $(VIEW_DIR)
	@echo "partition: views of $(VIEW_SOURCE)"
	$(foreach corner,SS TT FF,$(call write_partition_view,$(corner)) &&) true
	VIEW_SOURCE=$(VIEW_SOURCE) VIEW_DIR=$(VIEW_DIR) $(PARTITION_ENV) \
		$(call layout_stage,flow/partition/abstract.tcl,$(VIEW_DIR)/abstract.log)
	python3 flow/partition/check_views.py --views $(VIEW_DIR) --settings $(PARTITION_SETTINGS)

# A copy whose fast view took the slow clock to output, which the view check must refuse
partition-views-broken:
	@rm -rf $(P)/views_broken && mkdir -p $(P)/views_broken
	@cp $(VIEW_DIR)/book_partition.lef $(VIEW_DIR)/book_partition_SS.lib $(VIEW_DIR)/book_partition_TT.lib $(P)/views_broken/
	@sed 's/^library (book_partition_SS)/library (book_partition_FF)/' $(VIEW_DIR)/book_partition_SS.lib > $(P)/views_broken/book_partition_FF.lib
	@echo "partition: view check on a copy whose fast view has the slow delays"
	@if python3 flow/partition/check_views.py --views $(P)/views_broken --settings $(PARTITION_SETTINGS) \
		> $(P)/views_broken/check.log 2>&1; then \
		echo "partition: the view check passed a fast view with slow delays"; exit 1; \
	else \
		grep 'views: FAIL clock to output' $(P)/views_broken/check.log && echo "partition: the view check refused the copy, as it must"; \
	fi

# Picture of the routed partition for the documents
# The picture is drawn from the final layout at 0.4 um a pixel, which keeps it small enough to commit.
partition-routed-image: $(P)/final/book_partition.def flow/partition/image.tcl
	@echo "partition: picture of the routed layout"
	QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(P) FLOW_SETTINGS=$(PARTITION_SETTINGS) IMAGE_DEF=$(P)/final/book_partition.def \
		IMAGE_PNG=$(P)/final/book_partition.png IMAGE_RESOLUTION=0.4 \
		openroad -no_init -no_splash -exit flow/partition/image.tcl > $(P)/final/image.log 2>&1
	@ls -l $(P)/final/book_partition.png | awk '{ print "partition: " $$5 " bytes in " $$9 }'
