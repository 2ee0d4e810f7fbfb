# Power grid checks on the routed layouts

# The layouts and sign-off's last whole runs are read where the builds leave them. Point these at copies to judge
# a layout that the build folder no longer holds.
POWER_TOP_DEF ?= build/top/final/event_reconstructor.def
POWER_PARTITION_DEF ?= build/book_partition/final/book_partition.def
POWER_PARTITION_LEF ?= build/book_partition/views/book_partition.lef
IR_PEAK_TOP_SIGNOFF ?= build/signoff/event_reconstructor
IR_PEAK_PARTITION_SIGNOFF ?= build/signoff/book_partition

# Static IR at peak power
# Peak is the bench's workload run, in which every partition is busy, and the check takes 1.25 times its power.
IR_PEAK_SCALE ?= 1.25
IR_PEAK_BUILD ?= build/ir_peak
IR_PEAK_SRAMS := $(shell sed -n 's/^set macro_masters {\(.*\)}/\1/p' flow/partition/settings.tcl)

# Map of one level and rail
# $(1) level, $(2) rail, $(3) output folder
ir_peak_map = python3 flow/power/ir_map.py --voltage $(IR_PEAK_BUILD)/$(1)/$(2).voltage.csv \
	--rail $(if $(filter vdd,$(2)),VDD,VSS) --title "$(1) $(2) $(IR_PEAK_SCALE)x peak" \
	--output $(3)/ir_peak_$(1)_$(2).png \
	$(if $(filter top,$(1)),--def $(POWER_TOP_DEF) --lef $(POWER_PARTITION_LEF) --block book_partition, \
	--def $(POWER_PARTITION_DEF) --um-per-pixel 0.5 \
	$(foreach sram,$(IR_PEAK_SRAMS),--lef $(FLOW_HOME)/platforms/asap7/lef/$(sram).lef --block $(sram)))
ir_peak_maps = $(foreach level,top partition,$(foreach rail,vdd vss,$(call ir_peak_map,$(level),$(rail),$(1)) &&)) true

# Solve one level
# $(1) level, $(2) layout
ir_peak_level = IR_LEVEL=$(1) IR_DIR=$(IR_PEAK_BUILD)/$(1) IR_DEF=$(2) IR_LOADS=$(IR_PEAK_BUILD)/inputs/$(1).loads \
	IR_VSRC_DIR=$(IR_PEAK_BUILD)/inputs IR_PARTITION_LEF=$(POWER_PARTITION_LEF) \
	$(call layout_stage,flow/power/ir_peak.tcl,$(IR_PEAK_BUILD)/$(1)/run.log)

.PHONY: ir-peak ir-peak-images ir-peak-broken grid-tracks
ir-peak:
	@rm -rf $(IR_PEAK_BUILD) && mkdir -p $(IR_PEAK_BUILD)/top $(IR_PEAK_BUILD)/partition $(IR_PEAK_BUILD)/maps
	@echo "ir_peak: $(IR_PEAK_SCALE) times the workload's power, top $(POWER_TOP_DEF), partition $(POWER_PARTITION_DEF)"
	python3 flow/power/ir_peak_loads.py --scale $(IR_PEAK_SCALE) \
		--top-power $(IR_PEAK_TOP_SIGNOFF)/power --top-report $(IR_PEAK_TOP_SIGNOFF)/report.json \
		--partition-power $(IR_PEAK_PARTITION_SIGNOFF)/power \
		--partition-report $(IR_PEAK_PARTITION_SIGNOFF)/report.json \
		--partition-config signoff/book_partition.limits.toml --sources signoff/event_reconstructor.power.toml \
		--output-dir $(IR_PEAK_BUILD)/inputs
	$(call ir_peak_level,partition,$(POWER_PARTITION_DEF))
	$(call ir_peak_level,top,$(POWER_TOP_DEF))
	@$(call ir_peak_maps,$(IR_PEAK_BUILD)/maps)
	python3 flow/power/ir_peak_report.py --run-dir $(IR_PEAK_BUILD) --scale $(IR_PEAK_SCALE) \
		--top-limits signoff/event_reconstructor.limits.toml \
		--partition-limits signoff/book_partition.limits.toml | tee $(IR_PEAK_BUILD)/report.txt

# Committed maps, drawn again from the last run
ir-peak-images:
	@$(call ir_peak_maps,doc/images)

# Refusals of a bad input
# Five times the power puts both sums far over the budget, and a missing power table must stop the run.
IR_PEAK_BROKEN = $(IR_PEAK_BUILD)_broken

ir-peak-broken:
	@mkdir -p $(IR_PEAK_BROKEN)
	@echo "ir_peak: five times the workload's power, which the check must refuse"
	@if $(MAKE) --no-print-directory ir-peak IR_PEAK_SCALE=5 IR_PEAK_BUILD=$(IR_PEAK_BROKEN)/scaled \
		> $(IR_PEAK_BROKEN)/scaled.log 2>&1; then \
		echo "ir_peak: FAIL, five times the power passed"; exit 1; \
	elif grep "ir_peak: FAIL VDD sum over the limit, VSS sum over the limit" $(IR_PEAK_BROKEN)/scaled.log; then \
		grep "sum" $(IR_PEAK_BROKEN)/scaled.log | grep -v FAIL; \
		echo "ir_peak: five times the power was refused, as it must be"; \
	else \
		echo "ir_peak: FAIL, the scaled run failed for another reason, see $(IR_PEAK_BROKEN)/scaled.log"; exit 1; \
	fi
	@echo "ir_peak: the top's power table missing, which the check must refuse"
	@if $(MAKE) --no-print-directory ir-peak IR_PEAK_BUILD=$(IR_PEAK_BROKEN)/missing \
		IR_PEAK_TOP_SIGNOFF=$(IR_PEAK_BROKEN)/no_signoff > $(IR_PEAK_BROKEN)/missing.log 2>&1; then \
		echo "ir_peak: FAIL, the run passed without the top's power"; exit 1; \
	elif grep "loads: FAIL .*no_signoff/power/instances.tsv" $(IR_PEAK_BROKEN)/missing.log; then \
		echo "ir_peak: the missing power table was refused, as it must be"; \
	else \
		echo "ir_peak: FAIL, the run without power failed for another reason, see $(IR_PEAK_BROKEN)/missing.log"; exit 1; \
	fi

# Tracks that the grid takes on each layer of both levels
GRID_TRACKS_BUILD ?= build/grid_tracks

grid-tracks:
	@mkdir -p $(GRID_TRACKS_BUILD)
	TRACKS_LEVEL=partition TRACKS_DEF=$(POWER_PARTITION_DEF) \
		$(call layout_stage,flow/power/grid_tracks.tcl,$(GRID_TRACKS_BUILD)/partition.log)
	TRACKS_LEVEL=top TRACKS_DEF=$(POWER_TOP_DEF) TRACKS_PARTITION_LEF=$(POWER_PARTITION_LEF) \
		$(call layout_stage,flow/power/grid_tracks.tcl,$(GRID_TRACKS_BUILD)/top.log)
