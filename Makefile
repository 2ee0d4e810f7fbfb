# Event reconstructor build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/checks.mk
include tools/flat.mk
include tools/handoff.mk
# flow/top_eco.mk, release 1.3's ECO on release 1.2's routed top, runs at the commit that the README names and is
# left out of the build
-include $(filter-out flow/top_eco.mk,$(wildcard flow/*.mk))

# Rewrite a stamp of its prerequisites' contents only when the contents change
# A stage then runs again when its inputs change, not when they are merely touched.
define refresh_stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

.PHONY: all FORCE
FORCE:

# Continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh

# Layout targets that sign-off does not measure
TARGET_PARTITION_DEF ?= build/book_partition/final/book_partition.def
TARGET_TOP_DEF ?= build/top/final/event_reconstructor.def
TARGET_TOP_NAME ?= event_reconstructor
TARGET_ARGS = --partition-def $(TARGET_PARTITION_DEF) --top-def $(TARGET_TOP_DEF) \
	--census partition $(CENSUS_BUILD)/partition.txt --census top $(CENSUS_BUILD)/top.txt --record runs/signoff.csv \
	--top-record-name $(TARGET_TOP_NAME) --pending signoff/pending

.PHONY: targets targets-broken
targets: hold-census
	python3 checks/targets.py $(TARGET_ARGS)

# Move one partition 5 um north, which widens a channel past 12 um, and expect a refusal
targets-broken:
	@mkdir -p build/checks/targets
	@perl -pe 's/^( *- u_partition_0 book_partition \+ FIXED \( \d+ )(\d+)/$$1.($$2 + 5000)/e' \
		$(TARGET_TOP_DEF) > build/checks/targets/moved.def
	@if python3 checks/targets.py --partition-def $(TARGET_PARTITION_DEF) --top-def build/checks/targets/moved.def \
		> build/checks/targets/moved.log 2>&1; then \
		echo "targets: FAIL, a 15 um channel passed"; exit 1; \
	elif grep -q "FAIL, channel u_partition_2 to u_partition_0" build/checks/targets/moved.log; then \
		grep "FAIL, channel" build/checks/targets/moved.log; echo "targets: the moved partition was refused, as it must be"; \
	else \
		cat build/checks/targets/moved.log; echo "targets: FAIL, the moved partition failed for another reason"; exit 1; \
	fi

# Rebuild every level from a clean checkout and sign it off
.PHONY: signoff
signoff:
	bash scripts/signoff.sh
