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

# Inputs, the flows' final netlists and extracted layouts
# A % in a path stands for the corner, so that sign-off's parasitics/SS.spef and FF.spef can be given.
FLAT_TOP_NETLIST ?= build/top/final/event_reconstructor.v
FLAT_TOP_SPEF ?= build/top/11_final.spef
FLAT_PARTITION_NETLIST ?= build/book_partition/final/book_partition.v
FLAT_PARTITION_SPEF ?= build/book_partition/14_final.spef

# Pair each copy with its parasitics
# $(1) corner, $(2) a copy to give other parasitics, $(3) the file for it
flat_spefs = $(foreach copy,$(FLAT_COPIES),$(copy) $(if $(filter $(copy),$(2)),$(3),$(subst %,$(1),$(FLAT_PARTITION_SPEF))))

# Time one mode at one corner
# $(1) mode, $(2) corner, $(3) reports folder, $(4) copies and their parasitics
flat_run = FLOW_RESULTS=$(FLAT_BUILD) FLOW_SETTINGS=flow/partition/settings.tcl FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	FLAT_REPORTS=$(3) FLAT_TOP=event_reconstructor FLAT_PARTITION=book_partition \
	FLAT_TOP_NETLIST=$(subst %,$(2),$(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(subst %,$(2),$(FLAT_TOP_SPEF)) \
	FLAT_PARTITION_NETLIST=$(subst %,$(2),$(FLAT_PARTITION_NETLIST)) FLAT_PARTITION_SPEFS="$(4)" \
	$(call layout_stage,checks/flat_timing.tcl,$(3)/$(1)_$(2).log)

.PHONY: flat-timing flat-timing-broken

# Every mode at every corner, one session each
flat-timing:
	@mkdir -p $(FLAT_BUILD)/reports
	@failed=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
		echo "flat: $(mode) at $(corner)"; \
		$(call flat_run,$(mode),$(corner),$(FLAT_BUILD)/reports,$(call flat_spefs,$(corner))) || failed=1;)) \
	grep -h -E '^flat: ([a-z]+ [A-Z]+ ((into|out of) partitions |between registers )?setup WNS|FAIL)' $(FLAT_BUILD)/reports/*.log | tee $(FLAT_BUILD)/summary.txt; \
	if [ $$failed -ne 0 ]; then echo "flat: FAIL, a session did not finish, see $(FLAT_BUILD)/reports"; fi; \
	exit $$failed

# Refuse a copy without parasitics, and a copy whose parasitics were cut short
BROKEN := $(FLAT_BUILD)/broken
BROKEN_COPY := $(lastword $(FLAT_COPIES))

flat-timing-broken:
	@rm -rf $(BROKEN) && mkdir -p $(BROKEN)/missing $(BROKEN)/truncated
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
	@grep -q '^flat: FAIL .*annotates too few nets of $(BROKEN_COPY)' $(BROKEN)/truncated/func_SS.log
	@echo "flat: the parasitics cut short were refused, as they must be"
