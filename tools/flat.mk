# Flat timing across the partitions

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ifndef layout_stage
include tools/tools.mk
endif

FLAT_BUILD ?= build/flat_timing
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_COPIES ?= $(foreach n,0 1 2 3 4 5 6 7,u_partition_$(n))

# Inputs, the flows' final netlists and extracted layouts, and a folder with one SDC a mode
# A % in a path stands for the corner, so that sign-off's parasitics/SS.spef and FF.spef can be given.
FLAT_TOP_NETLIST ?= build/top/final/event_reconstructor.v
FLAT_TOP_SPEF ?= build/top/11_final.spef
FLAT_PARTITION_NETLIST ?= build/book_partition/final/book_partition.v
FLAT_PARTITION_SPEF ?= build/book_partition/14_final.spef
FLAT_CONSTRAINTS ?= constraints/event_reconstructor

# Pair each copy with its parasitics
# $(1) corner, $(2) a copy to give other parasitics, $(3) the file for it
flat_spefs = $(foreach copy,$(FLAT_COPIES),$(copy) $(if $(filter $(copy),$(2)),$(3),$(subst %,$(1),$(FLAT_PARTITION_SPEF))))

# Time one mode at one corner
# $(1) mode, $(2) corner, $(3) reports folder, $(4) copies and their parasitics, $(5) another constraints folder
flat_run = FLOW_RESULTS=$(FLAT_BUILD) FLOW_SETTINGS=flow/partition/settings.tcl FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	FLAT_REPORTS=$(3) FLAT_TOP=event_reconstructor FLAT_PARTITION=book_partition \
	FLAT_SDC=$(or $(5),$(FLAT_CONSTRAINTS))/$(1).sdc \
	FLAT_TOP_NETLIST=$(subst %,$(2),$(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(subst %,$(2),$(FLAT_TOP_SPEF)) \
	FLAT_PARTITION_NETLIST=$(subst %,$(2),$(FLAT_PARTITION_NETLIST)) FLAT_PARTITION_SPEFS="$(4)" \
	$(call layout_stage,checks/flat_timing.tcl,$(3)/$(1)_$(2).log)

# The partition's views against the flat design, pin by pin
# The top signs off on the partition's views of each corner, so through each pin of each copy the views may read at
# most VIEW_OPTIMISM more slack than the flat design, and differ from it by at most 1% of the 888.9 ps period either
# way, as the specification's hand-off section asks of a timing view. The tenth of a picosecond above the hand-off
# check's half covers the top's RC load at each output, which the view's driver takes as a table of lumped loads.
FLAT_VIEWS ?= build/book_partition/views/book_partition_%.lib
VIEW_OPTIMISM := 0.6
VIEW_WINDOW := 8.9

# Time one mode at one corner on the views and compare each pin with the flat session's
# $(1) mode, $(2) corner, $(3) reports folder, $(4) view, $(5) another constraints folder
view_pins_run = FLOW_RESULTS=$(FLAT_BUILD) FLOW_SETTINGS=flow/partition/settings.tcl FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	FLAT_REPORTS=$(3) FLAT_TOP=event_reconstructor FLAT_PARTITION=book_partition \
	FLAT_SDC=$(or $(5),$(FLAT_CONSTRAINTS))/$(1).sdc \
	FLAT_TOP_NETLIST=$(subst %,$(2),$(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(subst %,$(2),$(FLAT_TOP_SPEF)) \
	FLAT_VIEW=$(subst %,$(2),$(4)) $(call layout_stage,checks/view_pins.tcl,$(3)/$(1)_$(2)_views.log) && \
	python3 checks/view_pins.py --flat $(3)/$(1)_$(2)_pins.txt --views $(3)/$(1)_$(2)_view_pins.txt --tag "$(1) $(2)" \
		--optimism $(VIEW_OPTIMISM) --window $(VIEW_WINDOW) | tee $(3)/$(1)_$(2)_compare.log

# Lines of a session's log that its summary keeps
FLAT_FIGURES := ^(flat: ([a-z]+ [A-Z]+ ([0-9]+ of [0-9]+ drivers|clock mean|((into|out of) partitions |between registers )?setup WNS|done)|FAIL)|views: ([a-z]+ [A-Z]+ (inputs|outputs|[0-9]+ checks)|FAIL))

.PHONY: flat-timing flat-timing-broken

# Every mode at every corner, one session each, then the figures of all and a verdict
# A session fails on negative setup or hold slack anywhere in the design, after writing all its reports, so every
# session runs whatever the others gave.
flat-timing:
	@mkdir -p $(FLAT_BUILD)/reports
	@failed=""; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
		echo "flat: $(mode) at $(corner)"; \
		rm -f $(addprefix $(FLAT_BUILD)/reports/$(mode)_$(corner)_,pins.txt view_pins.txt compare.log); \
		$(call flat_run,$(mode),$(corner),$(FLAT_BUILD)/reports,$(call flat_spefs,$(corner))) || failed="$$failed $(mode)_$(corner)"; \
		echo "flat: $(mode) at $(corner) on the partition's views"; \
		$(call view_pins_run,$(mode),$(corner),$(FLAT_BUILD)/reports,$(FLAT_VIEWS)) || failed="$$failed $(mode)_$(corner)_views";)) \
	echo "flat: summary"; \
	{ $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
		grep -h -E '$(FLAT_FIGURES)' $(FLAT_BUILD)/reports/$(mode)_$(corner).log $(FLAT_BUILD)/reports/$(mode)_$(corner)_views.log \
			$(FLAT_BUILD)/reports/$(mode)_$(corner)_compare.log;)) } > $(FLAT_BUILD)/summary.txt; \
	for session in $$failed; do \
		case $$session in *_views) \
			grep -q -E '^views: ([a-z]+ [A-Z]+ [0-9]+ checks|FAIL)' $(FLAT_BUILD)/reports/$${session%_views}_compare.log 2>/dev/null || \
				echo "flat: FAIL $$session stopped before its comparison, see $(FLAT_BUILD)/reports/$${session%_views}_views.log" \
				>> $(FLAT_BUILD)/summary.txt; \
			continue;; \
		esac; \
		if ! grep -q -E '^flat: [a-z]+ [A-Z]+ done in .*, failed$$' $(FLAT_BUILD)/reports/$$session.log; then \
			echo "flat: FAIL $$session stopped before its verdict on slack, see $(FLAT_BUILD)/reports/$$session.log" >> $(FLAT_BUILD)/summary.txt; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then \
		echo "flat: FAIL in$$failed" >> $(FLAT_BUILD)/summary.txt; \
	else \
		echo "flat: PASS, setup and hold met in every mode at every corner, and the partition's views agree at every pin" \
			>> $(FLAT_BUILD)/summary.txt; \
	fi; \
	cat $(FLAT_BUILD)/summary.txt; \
	[ -z "$$failed" ]

# Refuse inputs that the check must not pass
# Each case gives one session a fault and expects it to fail with its own message: no parasitics for a copy,
# parasitics cut short, 200 nets taken out of a copy's parasitics and a large input delay on one port. The last two
# are faults that a tolerance of 0.1% unannotated drivers, or a check without a slack verdict, would let through.
BROKEN := $(FLAT_BUILD)/broken
BROKEN_COPY := $(lastword $(FLAT_COPIES))

flat-timing-broken:
	@rm -rf $(BROKEN) && mkdir -p $(BROKEN)/missing $(BROKEN)/truncated $(BROKEN)/holes $(BROKEN)/slack $(BROKEN)/constraints
	@echo "flat: func at SS with no parasitics for $(BROKEN_COPY), which the check must refuse"
	@if $(call flat_run,func,SS,$(BROKEN)/missing,$(call flat_spefs,SS,$(BROKEN_COPY),$(BROKEN)/absent.spef)); then \
		echo "flat: FAIL, the check passed a copy without parasitics"; exit 1; \
	fi
	@grep -q '^flat: FAIL .*absent.spef is missing' $(BROKEN)/missing/func_SS.log
	@echo "flat: the missing parasitics were refused, as they must be"
	@echo "flat: func at SS with the parasitics of $(BROKEN_COPY) cut after 1,000 nets, which the check must refuse"
	awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' $(subst %,SS,$(FLAT_PARTITION_SPEF)) > $(BROKEN)/truncated.spef
	@if $(call flat_run,func,SS,$(BROKEN)/truncated,$(call flat_spefs,SS,$(BROKEN_COPY),$(BROKEN)/truncated.spef)); then \
		echo "flat: FAIL, the check passed a copy with parasitics cut short"; exit 1; \
	fi
	@grep -q -E '^flat: FAIL .* drivers with a load have no parasitics \($(BROKEN_COPY) [0-9]+\)' $(BROKEN)/truncated/func_SS.log
	@echo "flat: the parasitics cut short were refused, as they must be"
	@echo "flat: func at SS with nets 2,001 to 2,200 taken out of the parasitics of $(BROKEN_COPY), which the check must refuse"
	awk '/^\*D_NET/ { skip = ++nets > 2000 && nets <= 2200 } !skip { print } /^\*END/ { skip = 0 }' \
		$(subst %,SS,$(FLAT_PARTITION_SPEF)) > $(BROKEN)/holes.spef
	@if $(call flat_run,func,SS,$(BROKEN)/holes,$(call flat_spefs,SS,$(BROKEN_COPY),$(BROKEN)/holes.spef)); then \
		echo "flat: FAIL, the check passed a copy with 200 nets missing from its parasitics"; exit 1; \
	fi
	@grep -q -E '^flat: FAIL func SS 200 drivers with a load have no parasitics \($(BROKEN_COPY) 200\)' \
		$(BROKEN)/holes/func_SS.log
	@echo "flat: the parasitics with 200 nets missing were refused, as they must be"
	@echo "flat: func at FF with an input delay of 800 ps for setup and -300 ps for hold at evt_ready, which the check must refuse"
	{ cat $(FLAT_CONSTRAINTS)/func.sdc; \
		echo 'set_input_delay {*}$$core_outside -max 800 [get_ports evt_ready]'; \
		echo 'set_input_delay {*}$$core_outside -min -300 [get_ports evt_ready]'; } > $(BROKEN)/constraints/func.sdc
	@if $(call flat_run,func,FF,$(BROKEN)/slack,$(call flat_spefs,FF),$(BROKEN)/constraints); then \
		echo "flat: FAIL, the check passed negative slack"; exit 1; \
	fi
	@grep -q '^flat: FAIL func FF setup WNS -[0-9.]* ps, worst path from evt_ready to ' $(BROKEN)/slack/func_FF.log
	@grep -q '^flat: FAIL func FF hold WNS -[0-9.]* ps, worst path from evt_ready to ' $(BROKEN)/slack/func_FF.log
	@grep -q '^flat: func FF done in .*, failed$$' $(BROKEN)/slack/func_FF.log
	@test -s $(BROKEN)/slack/func_FF_setup.rpt && test -s $(BROKEN)/slack/func_FF_between_hold.rpt
	@echo "flat: the negative slack was refused after every report was written, as it must be"
	@echo "flat: func at SS on a partition view whose hold at img_levels[475] reads 3 ps too much slack, which the comparison must refuse"
	@mkdir -p $(BROKEN)/views
	@test -s $(FLAT_BUILD)/reports/func_SS_pins.txt || $(call flat_run,func,SS,$(FLAT_BUILD)/reports,$(call flat_spefs,SS))
	python3 checks/handoff_lib_break.py --source $(subst %,SS,$(FLAT_VIEWS)) --output $(BROKEN)/views/book_partition_SS.lib \
		--pin 'img_levels[475]' --check hold_rising --by -3
	@cp $(FLAT_BUILD)/reports/func_SS_pins.txt $(BROKEN)/views/func_SS_pins.txt
	@if $(call view_pins_run,func,SS,$(BROKEN)/views,$(BROKEN)/views/book_partition_%.lib) > $(BROKEN)/views/run.log 2>&1; then \
		echo "flat: FAIL, the comparison passed a view with optimistic hold"; exit 1; \
	fi
	@grep -m 3 -E '^views: FAIL func SS hold through u_partition_[0-7]/img_levels\[475\] reads \+[0-9.]+ ps on the views' $(BROKEN)/views/func_SS_compare.log
	@echo "flat: the optimistic view was refused, as it must be"
