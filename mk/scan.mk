# Scan shift simulation through every chain

KIT ?= build/kit
SCAN := build/scan
SCAN_LANE_DB ?= build/fec_lane/3_stitch.odb
SCAN_LANE_NETLIST ?= build/fec_lane/3_stitch.v
SCAN_LANE_REPORTS ?= build/fec_lane/reports
SCAN_TOP_DB ?= build/fec_top/3_stitch.odb
SCAN_TOP_NETLIST ?= build/fec_top/3_stitch.v
SCAN_TOP_REPORTS ?= build/fec_top/reports
SCAN_CASES := $(sort $(wildcard tests/cases/scan/*.case))
SCAN_LANE_CHAINS = $(SCAN_LANE_REPORTS)/scan_stitch.txt
SCAN_TOP_CHAINS = $(SCAN_TOP_REPORTS)/scan_stitch.txt $(SCAN_LANE_REPORTS)/scan_stitch.txt

.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-faults

# Cell models, bench build and run
# $(1) folder, $(2) netlists, $(3) Verilator options, $(4) stitching reports.
# The netlists are written beside their databases, on which the targets depend.
# The run's exit status is kept, so that a fault case can expect a failure.
define scan_shift_run
	@mkdir -p $(1)
	@echo "scan shift on $(2)"
	@python3 scripts/scan_shift/cell_models.py --liberty $$(sed -n 's/^set kit(cell_lib,slow) //p' $(KIT)/kit.tcl) \
	    --stub-liberty $(wildcard $(KIT)/lib/*_slow_1p08V_125C.lib) --netlist $(2) --output $(1)/cells.sv
	@verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $(3) --top-module scan_shift_tb \
	    -Mdir $(1)/obj scripts/scan_shift/scan_shift_tb.sv $(1)/cells.sv $(2) > $(1)/verilator.log 2>&1 \
	    || { tail -n 20 $(1)/verilator.log; exit 1; }
	@status=0; $(1)/obj/Vscan_shift_tb $$(tclsh scripts/scan_shift/chain_lengths.tcl $(4)) > $(1)/shift.log 2>&1 \
	    || status=$$?; echo $$status > $(1)/status
	@grep -E "^(pass|FAIL|SCAN SHIFT)" $(1)/shift.log || tail -n 5 $(1)/shift.log
endef

scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane: $(SCAN_LANE_DB)
	$(call scan_shift_run,$(SCAN)/lane,$(SCAN_LANE_NETLIST),,$(SCAN_LANE_CHAINS))
	@test "$$(cat $(SCAN)/lane/status)" = 0 && grep -q "^SCAN SHIFT PASS" $(SCAN)/lane/shift.log

scan-shift-top: $(SCAN_TOP_DB) $(SCAN_LANE_DB)
	$(call scan_shift_run,$(SCAN)/top,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST),-DFEC_TOP,$(SCAN_TOP_CHAINS))
	@test "$$(cat $(SCAN)/top/status)" = 0 && grep -q "^SCAN SHIFT PASS" $(SCAN)/top/shift.log

# Fault cases
# Each case breaks one scan connection in a copy of a stitched database, and
# the simulation must then fail on exactly the chains that the case names.
scan-shift-faults: $(SCAN_CASES:tests/cases/scan/%.case=$(SCAN)/faults/%/judged)
	@echo "scan shift simulation fails on all $(words $(SCAN_CASES)) fault cases"

$(SCAN)/faults/lane_%/judged: tests/cases/scan/lane_%.case $(SCAN_LANE_DB) FORCE
	@mkdir -p $(@D)
	SCAN_FAULT_CASE=$< SCAN_FAULT_DB=$(SCAN_LANE_DB) SCAN_FAULT_CHAINS=$(SCAN_LANE_REPORTS)/scan_chains.txt \
	    SCAN_FAULT_NETLIST=$(@D)/fec_lane.v openroad -no_init -exit scripts/scan_shift/break_chain.tcl > $(@D)/break.log 2>&1 \
	    || { tail -n 5 $(@D)/break.log; exit 1; }
	$(call scan_shift_run,$(@D),$(@D)/fec_lane.v,,$(SCAN_LANE_CHAINS))
	tclsh scripts/scan_shift/judge_fault.tcl $< $(@D)/shift.log $$(cat $(@D)/status)
	@touch $@

$(SCAN)/faults/top_%/judged: tests/cases/scan/top_%.case $(SCAN_TOP_DB) $(SCAN_LANE_DB) FORCE
	@mkdir -p $(@D)
	SCAN_FAULT_CASE=$< SCAN_FAULT_DB=$(SCAN_TOP_DB) SCAN_FAULT_CHAINS=$(SCAN_TOP_REPORTS)/scan_chains.txt \
	    SCAN_FAULT_NETLIST=$(@D)/fec_top.v openroad -no_init -exit scripts/scan_shift/break_chain.tcl > $(@D)/break.log 2>&1 \
	    || { tail -n 5 $(@D)/break.log; exit 1; }
	$(call scan_shift_run,$(@D),$(@D)/fec_top.v $(SCAN_LANE_NETLIST),-DFEC_TOP,$(SCAN_TOP_CHAINS))
	tclsh scripts/scan_shift/judge_fault.tcl $< $(@D)/shift.log $$(cat $(@D)/status)
	@touch $@
