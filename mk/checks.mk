# Project checks and the CI sequence

SIGNOFF ?= signoff
OPENROAD ?= openroad
SIGNOFF_JOBS ?= 2
CHECKS := build/checks
CI_LOG := build/ci
LANE_PLACED ?= build/fec_lane/3_gpl.odb
LANE_SCAN ?= build/fec_lane/2_scan.odb
TOP_PLACED ?= build/fec_top/3_place.odb
TOP_SCAN ?= build/fec_top/2_scan.odb
TOP_NETLIST ?= build/fec_top/1_synth.v

.PHONY: signoff-bench-lane signoff-bench-top signoff-early-lane signoff-early-top signoff-layout-lane \
        check-floorplan-lane check-floorplan-top check-floorplan-faults check-floorplan-faults-top \
        check-floorplan-routed ci

# Sign-off runs on sources and early databases
signoff-bench-lane:
	$(SIGNOFF) run signoff/fec_lane.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff_fec_lane_bench

signoff-bench-top:
	$(SIGNOFF) run signoff/fec_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff_fec_top_bench

signoff-early-lane:
	$(SIGNOFF) run signoff/fec_lane.toml --early $(LANE_PLACED) -j $(SIGNOFF_JOBS) --out build/signoff_fec_lane_early

signoff-early-top:
	$(SIGNOFF) run signoff/fec_top.toml --early $(TOP_NETLIST) -j $(SIGNOFF_JOBS) --out build/signoff_fec_top_early

# Macro legality and supply connections of the lane's grid
# They are judged where the grid is built, because the cells of a global placement
# stand off the rows and their rail pins touch nothing yet.
signoff-layout-lane:
	$(SIGNOFF) run signoff/fec_lane.toml --only macros,grid -D layout=2_pdn -j $(SIGNOFF_JOBS) --out build/signoff_fec_lane_layout

# Floorplan and scan targets
check-floorplan-lane:
	FLOORPLAN_LEVEL=fec_lane FLOORPLAN_DB=$(LANE_PLACED) FLOORPLAN_SCAN_DB=$(LANE_SCAN) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan-top:
	FLOORPLAN_LEVEL=fec_top FLOORPLAN_DB=$(TOP_PLACED) FLOORPLAN_SCAN_DB=$(TOP_SCAN) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The floorplan check must fail on a moved port and on a layer above the limit
check-floorplan-faults:
	mkdir -p $(CHECKS)
	FAULT_SOURCE=$(LANE_PLACED) FAULT_TARGET=$(CHECKS)/fec_lane.moved_port.odb FAULT_PORT=dsp_valid \
	    $(OPENROAD) -no_init -exit scripts/floorplan_fault.tcl
	! FLOORPLAN_LEVEL=fec_lane FLOORPLAN_DB=$(CHECKS)/fec_lane.moved_port.odb FLOORPLAN_SCAN_DB=$(LANE_SCAN) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECKS)/moved_port.log 2>&1
	grep -q "^FAIL ports/sides: .*dsp_valid on south" $(CHECKS)/moved_port.log
	sed 's/^set route(signal_layers) .*/set route(signal_layers) Metal2-TopMetal1/' flow/fec_lane.settings.tcl \
	    > $(CHECKS)/fec_lane.wrong_layer.settings.tcl
	! FLOORPLAN_LEVEL=fec_lane FLOORPLAN_DB=$(LANE_PLACED) FLOORPLAN_SCAN_DB=$(LANE_SCAN) FLOORPLAN_SETTINGS=$(CHECKS)/fec_lane.wrong_layer.settings.tcl \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECKS)/wrong_layer.log 2>&1
	grep -q "^FAIL layers/signal_layers: .*TopMetal1" $(CHECKS)/wrong_layer.log
	@echo "floorplan check fails on both faults"

# The top's check must fail on two north pins swapped. It needs the placed top,
# which CI does not build, so it is run by hand with check-floorplan-top.
check-floorplan-faults-top:
	mkdir -p $(CHECKS)
	FAULT_SOURCE=$(TOP_PLACED) FAULT_TARGET=$(CHECKS)/fec_top.swapped_pins.odb FAULT_PORT=clk FAULT_SWAP=rst_n \
	    $(OPENROAD) -no_init -exit scripts/floorplan_fault.tcl
	! FLOORPLAN_LEVEL=fec_top FLOORPLAN_DB=$(CHECKS)/fec_top.swapped_pins.odb FLOORPLAN_SCAN_DB=$(TOP_SCAN) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECKS)/swapped_pins.log 2>&1
	grep -q "^FAIL ports/north/order: .* is rst_n, fec_top.pins.tcl has clk there" $(CHECKS)/swapped_pins.log
	@echo "floorplan check fails on swapped pins"

# The same targets on the routed levels, with the top's pin order
check-floorplan-routed:
	$(MAKE) --no-print-directory check-floorplan-lane LANE_PLACED=build/fec_lane/final.odb
	$(MAKE) --no-print-directory check-floorplan-top TOP_PLACED=build/fec_top/final.odb
	$(MAKE) --no-print-directory check-floorplan-faults-top TOP_PLACED=build/fec_top/final.odb

# CI
# Each step runs in its own make with its log in build/ci, so one failure stops
# none of the others. Steps that need a database wait for the step that makes it.
CI_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CI_STEPS := kit lane-gpl signoff-bench-lane signoff-bench-top top-synth check-kit signoff-early-lane \
            signoff-layout-lane check-floorplan-lane check-floorplan-faults signoff-early-top \
            check-fourstate check-own-cases scan-shift-lane lane-spares check-spares-placed check-spares-faults
CI_JOBS ?= 4

ci-check-kit ci-lane-gpl ci-top-synth: ci-kit
ci-signoff-early-lane ci-signoff-layout-lane ci-check-floorplan-lane ci-check-floorplan-faults ci-scan-shift-lane: ci-lane-gpl
ci-signoff-early-top: ci-top-synth
# The spare stage waits for the scan shift, which builds the stitched lane,
# since two makes that both stitch it write one netlist at once
ci-lane-spares: ci-scan-shift-lane
ci-check-spares-placed ci-check-spares-faults: ci-lane-spares

ci-%:
	@mkdir -p $(CI_LOG)
	@echo "start $*"
	@start=$$(date +%s); \
	if $(MAKE) -f $(CI_MAKEFILE) --no-print-directory $* > $(CI_LOG)/$*.log 2>&1; then result=passed; else result=failed; fi; \
	echo "$$result $$(( $$(date +%s) - start ))" > $(CI_LOG)/$*.result; \
	echo "$$result $* in $$(( $$(date +%s) - start )) s"

ci:
	@rm -rf $(CI_LOG)
	@$(MAKE) -f $(CI_MAKEFILE) --no-print-directory -j $(CI_JOBS) $(addprefix ci-,$(CI_STEPS))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if grep -q '^passed' $(CI_LOG)/$$step.result 2>/dev/null; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "---- $$step failed, last lines of $(CI_LOG)/$$step.log"; \
	        tail -n 25 $(CI_LOG)/$$step.log 2>/dev/null || echo "no log"; \
	    fi; \
	done; \
	grep -h "^SIGNOFF" $(CI_LOG)/*.log 2>/dev/null || true; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
