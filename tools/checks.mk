# Reset and scan checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
THREADS ?= 4

CHECKS_BUILD := build/checks
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_FILES = $(sort $(wildcard $(KIT_CELLS)/asap7sc7p5t_*_RVT_*.v))
KIT_SEQUENTIAL = $(wildcard $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_*.v)
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MEMORY_MODELS = $(shell grep -v '^\s*\(#\|//\|$$\)' rtl/partition_models.f)

.PHONY: xcheck xcheck-broken scan-shift-partition scan-shift-partition-broken scan-shift-top scan-shift-top-broken

# Kit model guard
define require_kit_cells
@if [ -z "$(KIT_SEQUENTIAL)" ] || [ $(words $(KIT_CELL_FILES)) -lt 5 ]; then \
	echo "checks: FAIL, the kit's cell models are missing from $(KIT_CELLS)"; exit 1; \
fi
endef

# Four-state reset check
XCHECK_BUILD := $(CHECKS_BUILD)/xcheck
XCHECK_LISTS ?= rtl/partition_models.f rtl/partition.f rtl/top.f
xcheck_run = poppy sim $(addprefix -f ,$(XCHECK_LISTS)) -v $(KIT_SEQUENTIAL) \
	tests/xcheck/xcheck_tb.sv -nospecify --top xcheck_tb --threads $(THREADS) --build-threads $(THREADS) \
	--cache $(XCHECK_BUILD)/cache $(1)

# Refusal of a bad input
# $(1) log name, $(2) what is wrong, $(3) plusargs
xcheck_refuse = \
	echo "xcheck: $(2), which the check must refuse"; \
	if $(call xcheck_run,$(3)) > $(XCHECK_BUILD)/$(1).log 2>&1; then \
		echo "xcheck: FAIL, the check passed $(2)"; exit 1; \
	elif grep -m 3 'xcheck: unknown control output' $(XCHECK_BUILD)/$(1).log; then \
		grep '^ERROR: .*xcheck: FAIL' $(XCHECK_BUILD)/$(1).log; \
		echo "xcheck: $(2) refused, as it must be"; \
	else \
		echo "xcheck: FAIL, $(2) failed without an unknown output, see $(XCHECK_BUILD)/$(1).log"; exit 1; \
	fi

xcheck:
	$(require_kit_cells)
	@mkdir -p $(XCHECK_BUILD)
	@echo "xcheck: event_reconstructor from an all-X start, both resets at their minimum length"
	$(call xcheck_run) 2>&1 | tee $(XCHECK_BUILD)/xcheck.log | grep -E '^xcheck:|ERROR'
	@grep -q '^xcheck: PASS' $(XCHECK_BUILD)/xcheck.log

xcheck-broken:
	$(require_kit_cells)
	@mkdir -p $(XCHECK_BUILD)
	@$(call xcheck_refuse,short_reset,a one-cycle core reset,+reset_cycles=1)
	@$(call xcheck_refuse,no_ring_reset,a run without a ring reset,+ring_reset_cycles=0)

# Scan shift of a stitched netlist
# $(1) build folder, $(2) netlists, $(3) top module, $(4) more options of the trace
scan_prepare = \
	mkdir -p $(1) && \
	python3 tests/scan/cell_flavors.py $(addprefix --netlist ,$(2)) --kit-verilog $(KIT_CELLS) \
		--liberty $(KIT_LIBERTY) --output $(1)/flavor_cells.v && \
	python3 tests/scan/scan_chains.py $(addprefix --netlist ,$(2)) --top $(3) \
		$(addprefix --cells ,$(KIT_CELL_FILES) $(1)/flavor_cells.v $(MEMORY_MODELS)) \
		--report $(1)/chains.txt --parameters $(1)/scan_chains.svh --instance $(1)/scan_dut.svh $(4)

# $(1) folder of the traced chains, $(2) netlists, $(3) log, $(4) cache folder when not the chains' own
scan_run = poppy sim $(MEMORY_MODELS) $(1)/flavor_cells.v $(addprefix -v ,$(KIT_CELL_FILES)) $(2) \
	tests/scan/scan_shift_tb.sv +incdir+$(1) -nospecify --top scan_shift_tb --threads $(THREADS) \
	--build-threads $(THREADS) --cache $(or $(4),$(1)/cache) > $(3) 2>&1

PARTITION_SCAN_NETLIST ?= build/book_partition/6_scan_stitch.v
SCAN_PARTITION_BUILD := $(CHECKS_BUILD)/scan_partition

scan-shift-partition:
	$(require_kit_cells)
	@if [ ! -s $(PARTITION_SCAN_NETLIST) ]; then \
		echo "scan: FAIL, no stitched netlist $(PARTITION_SCAN_NETLIST); run make partition-stitch"; exit 1; \
	fi
	@echo "scan: chains of $(PARTITION_SCAN_NETLIST)"
	@$(call scan_prepare,$(SCAN_PARTITION_BUILD),$(PARTITION_SCAN_NETLIST),book_partition)
	@echo "scan: shift simulation, log in $(SCAN_PARTITION_BUILD)/shift.log"
	@$(call scan_run,$(SCAN_PARTITION_BUILD),$(PARTITION_SCAN_NETLIST),$(SCAN_PARTITION_BUILD)/shift.log); \
		status=$$?; \
		grep -E '^scan:|^ERROR' $(SCAN_PARTITION_BUILD)/shift.log | head -n 40; \
		[ $$status -eq 0 ] && grep -q '^scan: PASS' $(SCAN_PARTITION_BUILD)/shift.log

# Bad copies for the scan check
# A cut chain must stop the trace, and a flop whose scan enable is tied low must fail the shift simulation.
SCAN_BROKEN_BUILD := $(CHECKS_BUILD)/scan_partition_broken

scan-shift-partition-broken:
	$(require_kit_cells)
	@mkdir -p $(SCAN_BROKEN_BUILD)
	@echo "scan: a copy with one chain cut, which the trace must refuse"
	@python3 tests/scan/break_netlist.py --netlist $(PARTITION_SCAN_NETLIST) --pin SI --output $(SCAN_BROKEN_BUILD)/cut.v
	@if ( $(call scan_prepare,$(SCAN_BROKEN_BUILD)/cut,$(SCAN_BROKEN_BUILD)/cut.v,book_partition) ) \
		> $(SCAN_BROKEN_BUILD)/cut.log 2>&1; then \
		echo "scan: FAIL, the trace passed a cut chain"; exit 1; \
	elif grep '^scan chains: FAIL.*tied to' $(SCAN_BROKEN_BUILD)/cut.log; then \
		echo "scan: the cut chain refused, as it must be"; \
	else \
		echo "scan: FAIL, the trace failed for another reason, see $(SCAN_BROKEN_BUILD)/cut.log"; exit 1; \
	fi
	@echo "scan: a copy with one scan enable tied low, which the shift simulation must refuse"
	@python3 tests/scan/break_netlist.py --netlist $(PARTITION_SCAN_NETLIST) --pin SE \
		--output $(SCAN_BROKEN_BUILD)/enable.v
	@( $(call scan_prepare,$(SCAN_BROKEN_BUILD)/enable,$(SCAN_BROKEN_BUILD)/enable.v,book_partition) ) \
		> $(SCAN_BROKEN_BUILD)/enable.log 2>&1
	@if $(call scan_run,$(SCAN_BROKEN_BUILD)/enable,$(SCAN_BROKEN_BUILD)/enable.v,\
		$(SCAN_BROKEN_BUILD)/enable_shift.log); then \
		echo "scan: FAIL, the simulation passed a flop that does not shift"; exit 1; \
	elif grep '^ERROR: .*scan: FAIL' $(SCAN_BROKEN_BUILD)/enable_shift.log; then \
		grep -m 3 '^scan: chain .* [1-9][0-9]* mismatches' $(SCAN_BROKEN_BUILD)/enable_shift.log; \
		echo "scan: the stuck flop refused, as it must be"; \
	else \
		echo "scan: FAIL, the simulation failed for another reason, see $(SCAN_BROKEN_BUILD)/enable_shift.log"; exit 1; \
	fi

# Scan shift of the routed top
# Both clocks shift together, and the resets stay released on their test bypass. The chains through the partition
# copies are held against the partition's stitch record, since the top's record lists only the top's own chains.
TOP_NETLIST := build/top/final/event_reconstructor.v
PARTITION_NETLIST := build/book_partition/final/book_partition.v
TOP_STITCH_LOG := build/top/8_cts.log
PARTITION_STITCH_LOG := build/book_partition/9_clock_tree.log
SCAN_TOP_BUILD := $(CHECKS_BUILD)/scan_top
TOP_SHIFT_OPTIONS := --clock clk --clock ring_clk --tie test_mode=1 --tie rst_n=1 --tie ring_rst_n=1
top_stitch_records = --stitch-log event_reconstructor=$(1) --stitch-log book_partition=$(PARTITION_STITCH_LOG)

# Required inputs
define require_top_scan_inputs
@for file in $(TOP_NETLIST):top-final $(PARTITION_NETLIST):partition-final \
	$(TOP_STITCH_LOG):top-cts $(PARTITION_STITCH_LOG):partition-tree; do \
	if [ ! -s "$${file%%:*}" ]; then \
		echo "scan: FAIL, $${file%%:*} is missing; run make $${file##*:}"; exit 1; \
	fi; \
done
endef

# $(1) folder, $(2) top netlist, $(3) top's stitch record
scan_top_prepare = ( $(call scan_prepare,$(1),$(2) $(PARTITION_NETLIST),event_reconstructor,\
	$(TOP_SHIFT_OPTIONS) $(call top_stitch_records,$(3))) ) > $(1).trace.log 2>&1

scan-shift-top:
	$(require_kit_cells)
	$(require_top_scan_inputs)
	@mkdir -p $(SCAN_TOP_BUILD)
	@echo "scan: chains of $(TOP_NETLIST) with $(PARTITION_NETLIST) in each copy"
	@start=$$SECONDS; \
	if ! $(call scan_top_prepare,$(SCAN_TOP_BUILD)/chains,$(TOP_NETLIST),$(TOP_STITCH_LOG)); then \
		grep -v '^scan chains: chain ' $(SCAN_TOP_BUILD)/chains.trace.log | tail -n 5; \
		if grep -q '^scan chains: FAIL, .*the stitch recorded' $(SCAN_TOP_BUILD)/chains.trace.log; then \
			echo "scan: the netlist differs from its stitch record, as it does while the level is rebuilt"; \
		fi; \
		exit 1; \
	fi; \
	grep -v '^scan chains: chain ' $(SCAN_TOP_BUILD)/chains.trace.log; \
	echo "scan: shift simulation in shift mode, log in $(SCAN_TOP_BUILD)/shift.log"; \
	$(call scan_run,$(SCAN_TOP_BUILD)/chains,$(TOP_NETLIST) $(PARTITION_NETLIST),$(SCAN_TOP_BUILD)/shift.log); \
	status=$$?; \
	grep -E '^scan:|^ERROR' $(SCAN_TOP_BUILD)/shift.log | grep -v -E '^scan: chain .* 0 mismatches$$' | head -n 40; \
	echo "scan: $$(grep -c '^scan: chain .* 0 mismatches$$' $(SCAN_TOP_BUILD)/shift.log) chains without a mismatch, \
	$$((SECONDS - start)) s"; \
	[ $$status -eq 0 ] && grep -q '^scan: PASS' $(SCAN_TOP_BUILD)/shift.log

# Bad copies for the top's scan check
# Each cut link must stop the trace, and the shift of the cut copy against the intact chains must fail on the cut
# chain alone. A stitch record that disagrees with the netlist must stop the trace too, and a chain length that
# disagrees must fail the shift.
SCAN_TOP_BROKEN_BUILD := $(CHECKS_BUILD)/scan_top_broken
LONG_RECORD := $(SCAN_TOP_BROKEN_BUILD)/long_record.log
SHORT_CHAIN := $(SCAN_TOP_BROKEN_BUILD)/short_chain

# $(1) case, $(2) what is cut, $(3) options of the cut
scan_top_refuse = \
	echo "scan: $(2), which the trace and the shift must refuse"; \
	python3 tests/scan/break_netlist.py --netlist $(TOP_NETLIST) $(3) \
		--output $(SCAN_TOP_BROKEN_BUILD)/$(1).v || exit 1; \
	if $(call scan_top_prepare,$(SCAN_TOP_BROKEN_BUILD)/$(1),$(SCAN_TOP_BROKEN_BUILD)/$(1).v,$(TOP_STITCH_LOG)); then \
		echo "scan: FAIL, the trace passed $(2)"; exit 1; \
	fi; \
	chain=$$(sed -n 's/^scan chains: FAIL, event_reconstructor chain \([0-9]*\): .* tied to 0$$/\1/p' \
		$(SCAN_TOP_BROKEN_BUILD)/$(1).trace.log); \
	if [ -z "$$chain" ]; then \
		echo "scan: FAIL, the trace failed for another reason, see $(SCAN_TOP_BROKEN_BUILD)/$(1).trace.log"; exit 1; \
	fi; \
	grep '^scan chains: FAIL' $(SCAN_TOP_BROKEN_BUILD)/$(1).trace.log; \
	if $(call scan_run,$(SCAN_TOP_BROKEN_BUILD)/intact,$(SCAN_TOP_BROKEN_BUILD)/$(1).v $(PARTITION_NETLIST),\
		$(SCAN_TOP_BROKEN_BUILD)/$(1).shift.log,$(SCAN_TOP_BROKEN_BUILD)/$(1).cache); then \
		echo "scan: FAIL, the shift passed $(2)"; exit 1; \
	elif grep '^ERROR: .*scan: FAIL, 1 of ' $(SCAN_TOP_BROKEN_BUILD)/$(1).shift.log && \
		grep -E "^scan: chain $$chain (from .* [1-9][0-9]* mismatches|gives out no pattern)" \
			$(SCAN_TOP_BROKEN_BUILD)/$(1).shift.log; then \
		echo "scan: $(2) refused by the trace and the shift, as it must be"; \
	else \
		echo "scan: FAIL, the shift did not fail on chain $$chain alone, see $(SCAN_TOP_BROKEN_BUILD)/$(1).shift.log"; \
		exit 1; \
	fi

scan-shift-top-broken:
	$(require_kit_cells)
	$(require_top_scan_inputs)
	@mkdir -p $(SCAN_TOP_BROKEN_BUILD)
	@echo "scan: chains of the intact $(TOP_NETLIST)"
	@if ! $(call scan_top_prepare,$(SCAN_TOP_BROKEN_BUILD)/intact,$(TOP_NETLIST),$(TOP_STITCH_LOG)); then \
		echo "scan: FAIL, the intact netlist does not trace, see $(SCAN_TOP_BROKEN_BUILD)/intact.trace.log"; exit 1; \
	fi
	@$(call scan_top_refuse,partition_link,the link into u_partition_5 scan_in[5],\
		--instance u_partition_5 --pin scan_in --bit 5)
	@$(call scan_top_refuse,top_link,a link between two of the top's own flops,--pin SI --flop 1000)
	@echo "scan: a stitch record one chain of which is longer than the netlist's, which the trace must refuse"
	@sed -E '0,/^scan: chain [0-9]+ on \S+ holds [0-9]+ flops/s/holds ([0-9]+) flops/holds 1\1 flops/' \
		$(TOP_STITCH_LOG) > $(LONG_RECORD)
	@if $(call scan_top_prepare,$(SCAN_TOP_BROKEN_BUILD)/long_record,$(TOP_NETLIST),$(LONG_RECORD)); then \
		echo "scan: FAIL, the trace passed a stitch record that disagrees"; exit 1; \
	elif grep '^scan chains: FAIL, .* the stitch recorded' $(SCAN_TOP_BROKEN_BUILD)/long_record.trace.log; then \
		echo "scan: the disagreeing record refused, as it must be"; \
	else \
		echo "scan: FAIL, the trace failed for another reason, see $(SCAN_TOP_BROKEN_BUILD)/long_record.trace.log"; \
		exit 1; \
	fi
	@echo "scan: chain 0 one flop shorter in the bench than in the netlist, which the shift must refuse"
	@mkdir -p $(SHORT_CHAIN)
	@cp $(SCAN_TOP_BROKEN_BUILD)/intact/flavor_cells.v $(SCAN_TOP_BROKEN_BUILD)/intact/scan_dut.svh $(SHORT_CHAIN)/
	@perl -pe 's/(CHAIN_LENGTH \[CHAIN_COUNT\] = .\{)(\d+)/$$1 . ($$2 - 1)/e' \
		$(SCAN_TOP_BROKEN_BUILD)/intact/scan_chains.svh > $(SHORT_CHAIN)/scan_chains.svh
	@if $(call scan_run,$(SHORT_CHAIN),$(TOP_NETLIST) $(PARTITION_NETLIST),$(SHORT_CHAIN).shift.log); then \
		echo "scan: FAIL, the shift passed a chain length that disagrees"; exit 1; \
	elif grep '^ERROR: .*scan: FAIL, 1 of ' $(SHORT_CHAIN).shift.log && \
		grep '^scan: chain 0 shifts through [0-9]* flops, .* where the netlist traces ' $(SHORT_CHAIN).shift.log; then \
		echo "scan: the disagreeing length refused, as it must be"; \
	else \
		echo "scan: FAIL, the shift did not fail on chain 0 alone, see $(SHORT_CHAIN).shift.log"; exit 1; \
	fi

# Clock insertion and skew by level
# One laypnr session a corner times the routed top with the partition's final netlist and parasitics in every copy.
CLOCK_BUILD ?= $(CHECKS_BUILD)/clock_levels
CLOCK_CORNERS ?= SS TT FF
CLOCK_TOP_NETLIST ?= build/top/final/event_reconstructor.v
CLOCK_TOP_SPEF ?= build/top/11_final.spef
CLOCK_PARTITION_NETLIST ?= build/book_partition/final/book_partition.v
CLOCK_PARTITION_SPEF ?= build/book_partition/14_final.spef

# $(1) corner, $(2) log, $(3) partition parasitics
clock_levels_run = FLOW_RESULTS=$(CLOCK_BUILD) FLOW_SETTINGS=flow/partition/settings.tcl CLOCK_CORNER=$(1) \
	CLOCK_TOP=event_reconstructor CLOCK_PARTITION=book_partition CLOCK_TOP_NETLIST=$(CLOCK_TOP_NETLIST) \
	CLOCK_TOP_SPEF=$(CLOCK_TOP_SPEF) CLOCK_PARTITION_NETLIST=$(CLOCK_PARTITION_NETLIST) CLOCK_PARTITION_SPEF=$(3) \
	$(call layout_stage,checks/clock_levels.tcl,$(2))

.PHONY: clock-levels clock-levels-broken

clock-levels:
	@mkdir -p $(CLOCK_BUILD)
	@failed=0; \
	$(foreach corner,$(CLOCK_CORNERS),\
		echo "clock: $(corner) corner"; \
		$(call clock_levels_run,$(corner),$(CLOCK_BUILD)/$(corner).log,$(CLOCK_PARTITION_SPEF)) > /dev/null || failed=1; \
		grep -q '^clock: $(corner) done' $(CLOCK_BUILD)/$(corner).log || failed=1;) \
	grep -h '^clock: ' $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_BUILD)/$(corner).log) | tee $(CLOCK_BUILD)/summary.txt; \
	if [ $$failed -ne 0 ]; then echo "clock: FAIL, a session did not finish, see $(CLOCK_BUILD)"; fi; \
	exit $$failed

# Cut the partition's parasitics after 1,000 nets and expect a refusal
clock-levels-broken:
	@mkdir -p $(CLOCK_BUILD)/broken
	@echo "clock: SS with the partition's parasitics cut after 1,000 nets, which the check must refuse"
	@awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' $(CLOCK_PARTITION_SPEF) > $(CLOCK_BUILD)/broken/truncated.spef
	@if $(call clock_levels_run,SS,$(CLOCK_BUILD)/broken/SS.log,$(CLOCK_BUILD)/broken/truncated.spef) > /dev/null; then \
		echo "clock: FAIL, the check passed parasitics cut short"; exit 1; \
	fi
	@grep '^clock: FAIL .*have no parasitics' $(CLOCK_BUILD)/broken/SS.log
	@echo "clock: the parasitics cut short were refused, as they must be"

# Clock gates that pulse with their enable low, in the testbench's runs on the RTL
# The check binds into the kit's clock gate cell, which sign-off's bench may not do, so it runs here and on RTL alone.
CLOCK_GATE_BUILD := $(CHECKS_BUILD)/clock_gates
CLOCK_GATE_RUNS ?= workload burst latency same_key trades backpressure registers core_reset ring_reset both_resets \
	ring_reset_sweep core_reset_sweep merge_rotation print_behind_image record_life ring_read_core_reset \
	discard_mix discard_full_side discard_registers discard_core_reset discard_workload record_order same_key_pairs \
	prints_between_images full_side_records older_entries other_side_image every_full_side \
	reset_held_records kept_record_age held_record_reads two_prints_between_images print_bursts
CLOCK_GATE_BENCH := model/reconstructor_model_pkg.sv tests/cases/hand_cases_pkg.sv tb/bench_pkg.sv \
	tb/event_reconstructor_tb.sv tests/clock_gates/clock_gate_check.sv

# $(1) partition file list, $(2) cache folder, $(3) run
clock_gate_run = poppy sim -f rtl/partition_models.f -f $(1) -f rtl/top.f -v $(KIT_SEQUENTIAL) $(CLOCK_GATE_BENCH) \
	-nospecify --top event_reconstructor_tb --threads $(THREADS) --build-threads $(THREADS) --cache $(2) +test=$(3)

.PHONY: clock-gates clock-gates-broken

clock-gates:
	$(require_kit_cells)
	@mkdir -p $(CLOCK_GATE_BUILD)
	@failed=0; for run in $(CLOCK_GATE_RUNS); do \
		$(call clock_gate_run,rtl/partition.f,$(CLOCK_GATE_BUILD)/cache,$$run) > $(CLOCK_GATE_BUILD)/$$run.log 2>&1; \
		if [ "$$(grep -c 'pulsed with its enable low' $(CLOCK_GATE_BUILD)/$$run.log)" -eq 0 ] && \
			[ "$$(grep -v '^\s*$$' $(CLOCK_GATE_BUILD)/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
			echo "clock gates: $$run passed"; \
		else \
			grep -m 3 'BENCH FAIL' $(CLOCK_GATE_BUILD)/$$run.log; \
			echo "clock gates: $$run FAILED, see $(CLOCK_GATE_BUILD)/$$run.log"; failed=1; \
		fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "clock gates: PASS"; else echo "clock gates: FAIL"; exit 1; fi

# Tie scan_en of rank 1's clock gate in trade_attribution high, the mutant that sign-off's bench cannot see
CLOCK_GATE_MUTANT := $(CLOCK_GATE_BUILD)/rank_gate_scan

clock-gates-broken:
	$(require_kit_cells)
	@mkdir -p $(CLOCK_GATE_MUTANT)
	@awk '/clock_gate u_rank_gate \(/ { gate = 1 } \
		gate && /\.scan_en/ { sub(/\(scan_en\)/, "(j == 1 ? 1'"'"'b1 : scan_en)"); gate = 0; changed++ } { print } \
		END { exit changed != 1 }' rtl/partition/trade_attribution.sv > $(CLOCK_GATE_MUTANT)/trade_attribution.sv || \
		{ echo "clock gates: FAIL, no rank clock gate to change in rtl/partition/trade_attribution.sv"; exit 1; }
	@sed 's#^rtl/partition/trade_attribution.sv$$#$(CLOCK_GATE_MUTANT)/trade_attribution.sv#' rtl/partition.f \
		> $(CLOCK_GATE_MUTANT)/partition.f
	@echo "clock gates: rank 1's clock gate with scan_en at 1, which the check must refuse"
	@if $(call clock_gate_run,$(CLOCK_GATE_MUTANT)/partition.f,$(CLOCK_GATE_MUTANT)/cache,trades) \
		> $(CLOCK_GATE_MUTANT)/trades.log 2>&1 && \
		[ "$$(grep -v '^\s*$$' $(CLOCK_GATE_MUTANT)/trades.log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "clock gates: FAIL, the run passed with the gate open"; exit 1; \
	elif grep -m 1 'g_rank\[1\].u_rank_gate.*pulsed with its enable low' $(CLOCK_GATE_MUTANT)/trades.log; then \
		echo "clock gates: the open gate refused, as it must be"; \
	else \
		tail -n 20 $(CLOCK_GATE_MUTANT)/trades.log; \
		echo "clock gates: FAIL, the run failed for another reason"; exit 1; \
	fi

# The core's acknowledge held while the ring's request is high, by a checker bound into the register file
# Sign-off's bench may not reach inside the design, so the check runs here and on the RTL alone.
RING_ACK_BUILD := $(CHECKS_BUILD)/ring_acknowledge
RING_ACK_RUNS ?= core_reset+ring_read_core_reset both_resets core_reset_sweep
RING_ACK_BENCH := model/reconstructor_model_pkg.sv tests/cases/hand_cases_pkg.sv tb/bench_pkg.sv \
	tb/event_reconstructor_tb.sv

# $(1) top file list, $(2) build folder, $(3) run
ring_ack_run = poppy sim -f rtl/partition_models.f -f rtl/partition.f -f $(1) -v $(KIT_SEQUENTIAL) $(RING_ACK_BENCH) \
	$(2)/bind.sv -nospecify --top event_reconstructor_tb --threads $(THREADS) --build-threads $(THREADS) \
	--cache $(2)/cache +test=$(3)
ring_ack_bind = echo 'bind register_file ring_acknowledge_check u_acknowledge_check (.clk(clk), .request(request), .acknowledge(acknowledge));' \
	> $(1)/bind.sv

.PHONY: ring-acknowledge ring-acknowledge-broken

ring-acknowledge:
	$(require_kit_cells)
	@mkdir -p $(RING_ACK_BUILD)
	@$(call ring_ack_bind,$(RING_ACK_BUILD))
	@failed=0; for run in $(RING_ACK_RUNS); do \
		$(call ring_ack_run,rtl/top.f,$(RING_ACK_BUILD),$$run) > $(RING_ACK_BUILD)/$$run.log 2>&1; \
		if [ "$$(grep -c 'acknowledge fell' $(RING_ACK_BUILD)/$$run.log)" -eq 0 ] && \
			[ "$$(grep -v '^\s*$$' $(RING_ACK_BUILD)/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
			echo "ring acknowledge: $$run passed"; \
		else \
			grep -m 3 'BENCH FAIL\|acknowledge fell' $(RING_ACK_BUILD)/$$run.log; \
			echo "ring acknowledge: $$run FAILED, see $(RING_ACK_BUILD)/$$run.log"; failed=1; \
		fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "ring acknowledge: PASS"; else echo "ring acknowledge: FAIL"; exit 1; fi

# Clear the acknowledge in a core reset whatever the request, as the register file did before, and expect a refusal
RING_ACK_BROKEN := $(RING_ACK_BUILD)/reset_clears

ring-acknowledge-broken:
	$(require_kit_cells)
	@mkdir -p $(RING_ACK_BROKEN)
	@perl -0pe 's/if \(perform && !reset\) begin\n      acknowledge <= 1.b1;/if (reset) begin\n      acknowledge <= 1\x27b0;\n    end else if (perform) begin\n      acknowledge <= 1\x27b1;/ or die' \
		rtl/top/register_file.sv > $(RING_ACK_BROKEN)/register_file.sv || \
		{ echo "ring acknowledge: FAIL, no acknowledge to change in rtl/top/register_file.sv"; exit 1; }
	@sed 's#^rtl/top/register_file.sv$$#$(RING_ACK_BROKEN)/register_file.sv#' rtl/top.f > $(RING_ACK_BROKEN)/top.f
	@$(call ring_ack_bind,$(RING_ACK_BROKEN))
	@echo "ring acknowledge: the acknowledge cleared by a core reset, which the check must refuse"
	@if $(call ring_ack_run,$(RING_ACK_BROKEN)/top.f,$(RING_ACK_BROKEN),core_reset+ring_read_core_reset) \
		> $(RING_ACK_BROKEN)/run.log 2>&1 && \
		[ "$$(grep -v '^\s*$$' $(RING_ACK_BROKEN)/run.log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "ring acknowledge: FAIL, the run passed with the acknowledge cleared"; exit 1; \
	elif grep -m 1 'acknowledge fell with the request high' $(RING_ACK_BROKEN)/run.log; then \
		echo "ring acknowledge: the cleared acknowledge refused, as it must be"; \
	else \
		tail -n 20 $(RING_ACK_BROKEN)/run.log; \
		echo "ring acknowledge: FAIL, the run failed for another reason"; exit 1; \
	fi

# Hold buffers by the pin they protect, and the scan links by their clocks, on each routed level
CENSUS_BUILD := $(CHECKS_BUILD)/census
CENSUS_PARTITION_RESULTS ?= build/book_partition
CENSUS_TOP_RESULTS ?= build/top

# $(1) level, $(2) database, $(3) parasitics, $(4) constraints, $(5) settings, $(6) partition's fast view, $(7) output
census_run = CENSUS_LEVEL=$(1) CENSUS_DB=$(2) CENSUS_SPEF=$(3) CENSUS_SDC=$(4) FLOW_SETTINGS=$(strip $(5)) \
	CENSUS_PARTITION_LIB=$(strip $(6)) CENSUS_OUT=$(strip $(7)) FLOW_RESULTS=$(CENSUS_BUILD) \
	$(call layout_stage,checks/hold_census.tcl,$(patsubst %.txt,%.log,$(strip $(7))))

.PHONY: hold-census hold-census-broken

hold-census: $(CENSUS_BUILD)/partition.txt $(CENSUS_BUILD)/top.txt

$(CENSUS_BUILD)/partition.txt: $(CENSUS_PARTITION_RESULTS)/14_final.odb $(CENSUS_PARTITION_RESULTS)/14_final.spef \
	checks/hold_census.tcl flow/common/scan_links.tcl
	@mkdir -p $(@D)
	@rm -f $@
	$(call census_run,partition,$<,$(CENSUS_PARTITION_RESULTS)/14_final.spef,constraints/book_partition/flow.sdc,\
		flow/partition/settings.tcl,,$@)
	@test -s $@ || { echo "census: FAIL, the partition's census wrote nothing"; exit 1; }

$(CENSUS_BUILD)/top.txt: $(CENSUS_TOP_RESULTS)/11_final.odb $(CENSUS_TOP_RESULTS)/11_final.spef \
	$(CENSUS_PARTITION_RESULTS)/views/book_partition_FF.lib checks/hold_census.tcl flow/common/scan_links.tcl
	@mkdir -p $(@D)
	@rm -f $@
	$(call census_run,top,$<,$(CENSUS_TOP_RESULTS)/11_final.spef,constraints/event_reconstructor/flow.sdc,\
		flow/top/settings.tcl,$(CENSUS_PARTITION_RESULTS)/views/book_partition_FF.lib,$@)
	@test -s $@ || { echo "census: FAIL, the top's census wrote nothing"; exit 1; }

# Cut the partition's parasitics after 1,000 nets and expect a refusal
hold-census-broken: $(CENSUS_PARTITION_RESULTS)/14_final.odb
	@mkdir -p $(CENSUS_BUILD)/broken
	@echo "census: the partition with its parasitics cut after 1,000 nets, which the census must refuse"
	@awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' $(CENSUS_PARTITION_RESULTS)/14_final.spef \
		> $(CENSUS_BUILD)/broken/truncated.spef
	@if $(call census_run,partition,$<,$(CENSUS_BUILD)/broken/truncated.spef,constraints/book_partition/flow.sdc,\
		flow/partition/settings.tcl,,$(CENSUS_BUILD)/broken/partition.txt) > /dev/null; then \
		echo "census: FAIL, the census passed parasitics cut short"; exit 1; \
	fi
	@grep '^census: FAIL .*have no parasitics' $(CENSUS_BUILD)/broken/partition.log
	@echo "census: the parasitics cut short were refused, as they must be"
