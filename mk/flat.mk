# Flat timing across the lanes

FLAT := build/flat
FLAT_THREADS ?= 2
FLAT_STA := sta -no_init -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_PLACED_SESSIONS := func_slow shift_slow
FLAT_LANE_NETLIST ?= build/fec_lane/final.v
FLAT_TOP_NETLIST ?= build/fec_top/final.v
FLAT_LANE_SPEF ?= build/signoff/fec_lane/parasitics
FLAT_TOP_SPEF ?= build/signoff/fec_top/parasitics
FLAT_LANE_FIGURES ?= build/signoff/fec_lane/report.json
FLAT_TOP_FIGURES ?= build/signoff/fec_top/report.json
FLAT_PLACED_LANE_DB ?= build/fec_lane/3_place.odb
FLAT_PLACED_TOP_DB ?= build/fec_top/3_place.odb
FLAT_PLACED := $(FLAT)/placed
FLAT_FAULTS := $(FLAT)/faults

.PHONY: check-flat check-flat-platform check-flat-placed flat-placed-views check-flat-faults

# One session
# $(1) folder, $(2) session such as func_slow, $(3) further variables. The
# session's log and exit status are kept in the folder.
flat_session = mkdir -p $(1); status=0; \
    env FLAT_MODE=$${session%_*} FLAT_CORNER=$${session\#*_} FLAT_REPORT=$(1)/$(2) $(3) \
        $(FLAT_STA) > $(1)/$(2).log 2>&1 || status=$$?; \
    echo $$status > $(1)/$(2).status; \
    sed -n '/^Flat /,/^Own figures/p' $(1)/$(2).log; \
    grep -E "^(FAIL|PASS|Error)" $(1)/$(2).log || tail -n 5 $(1)/$(2).log; \
    test $$status = 0

# Routed levels with sign-off's parasitics and figures
check-flat:
	@failed=""; for session in $(FLAT_SESSIONS); do \
	    { $(call flat_session,$(FLAT),$$session,FLAT_CLOCKS=propagated \
	        FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	        FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	        FLAT_LANE_FIGURES=$(FLAT_LANE_FIGURES) FLAT_TOP_FIGURES=$(FLAT_TOP_FIGURES)); } || failed="$$failed $$session"; \
	done; \
	test -z "$$failed" || { echo "flat timing failed in$$failed"; exit 1; }; \
	echo "flat timing passed in every mode and corner"

# The same with the Liberty copies that sign-off times with
# check-flat reads the kit's own views (the flow's); this one reads what the
# levels' own figures came from, so its flat-own column shows the hierarchy
# alone.
check-flat-platform:
	@FLAT_LIBERTY=platform $(MAKE) --no-print-directory check-flat FLAT=$(FLAT)/platform

# Placed levels
# Ideal clocks and parasitics estimated from placement, setup only, because
# neither level repairs hold before its clock tree is built. The functional
# session is compared with the placement stage's own summaries.
flat-placed-views:
	@mkdir -p $(FLAT_PLACED)
	@for level in fec_lane fec_top; do \
	    database=$$(test $$level = fec_lane && echo $(FLAT_PLACED_LANE_DB) || echo $(FLAT_PLACED_TOP_DB)); \
	    test -f $$database || { echo "FAIL missing: $$database does not exist"; exit 1; }; \
	    FLOW_LEVEL=$$level NUM_THREADS=$(FLAT_THREADS) FLAT_VIEW_DB=$$database \
	        FLAT_VIEW_NETLIST=$(FLAT_PLACED)/$$level.v FLAT_VIEW_SPEF=$(FLAT_PLACED)/$$level.spef \
	        openroad -no_init -exit -threads $(FLAT_THREADS) tests/cases/flat/placed_views.tcl \
	        > $(FLAT_PLACED)/$$level.views.log 2>&1 || { tail -n 20 $(FLAT_PLACED)/$$level.views.log; exit 1; }; \
	    echo "$$level: $$database written as netlist and estimated SPEF"; \
	done

FLAT_PLACED_INPUTS := FLAT_CLOCKS=ideal FLAT_LANE_NETLIST=$(FLAT_PLACED)/fec_lane.v FLAT_TOP_NETLIST=$(FLAT_PLACED)/fec_top.v \
    FLAT_LANE_SPEF=$(FLAT_PLACED)/fec_lane.spef FLAT_TOP_SPEF=$(FLAT_PLACED)/fec_top.spef
FLAT_PLACED_FIGURES := FLAT_LANE_FIGURES=$(dir $(FLAT_PLACED_LANE_DB))reports/place.summary.txt \
    FLAT_TOP_FIGURES=$(dir $(FLAT_PLACED_TOP_DB))reports/place.summary.txt
FLAT_NO_FIGURES := FLAT_LANE_FIGURES=none FLAT_TOP_FIGURES=none

check-flat-placed: flat-placed-views
	@failed=""; for session in $(FLAT_PLACED_SESSIONS); do \
	    if test $$session = func_slow; then figures="$(FLAT_PLACED_FIGURES)"; else figures="$(FLAT_NO_FIGURES)"; fi; \
	    { $(call flat_session,$(FLAT_PLACED),$$session,$(FLAT_PLACED_INPUTS) $$figures); } || failed="$$failed $$session"; \
	done; \
	test -z "$$failed" || { echo "flat timing failed in$$failed"; exit 1; }; \
	echo "flat setup timing passed in both modes"

# Fault cases on the placed levels
# Six delay cells ahead of the lane's col_valid port must fail the path out of
# u_lane0 through that port, which passes without them. The lane's own figures
# cannot show such a fault. A missing SPEF must fail before anything is timed.
check-flat-faults: flat-placed-views
	@session=func_slow; { $(call flat_session,$(FLAT_FAULTS),baseline,$(FLAT_PLACED_INPUTS) $(FLAT_NO_FIGURES)); } || true
	@! grep -q "^FAIL slack u_lane0 out" $(FLAT_FAULTS)/baseline.log \
	    || { echo "the placed lanes already fail out of u_lane0, so the delay chain would show nothing"; exit 1; }
	tclsh tests/cases/flat/delay_chain.tcl $(FLAT_PLACED)/fec_lane.v $(FLAT_PLACED)/fec_lane.spef col_valid 6 \
	    $(FLAT_FAULTS)/delay_chain.v $(FLAT_FAULTS)/delay_chain.spef
	@session=func_slow; ! { $(call flat_session,$(FLAT_FAULTS),delay_chain,$(FLAT_PLACED_INPUTS) $(FLAT_NO_FIGURES) \
	    FLAT_LANE_NETLIST=$(FLAT_FAULTS)/delay_chain.v FLAT_LANE_SPEF=$(FLAT_FAULTS)/delay_chain.spef); }
	@grep -q "^FAIL slack u_lane0 out: .* via col_valid," $(FLAT_FAULTS)/delay_chain.log
	@session=func_slow; ! { $(call flat_session,$(FLAT_FAULTS),missing_spef,$(FLAT_PLACED_INPUTS) $(FLAT_NO_FIGURES) \
	    FLAT_LANE_SPEF=$(FLAT_FAULTS)/absent.spef); }
	@grep -q "^FAIL missing: $(FLAT_FAULTS)/absent.spef does not exist" $(FLAT_FAULTS)/missing_spef.log
	@echo "flat timing fails on the delay chain and on the missing SPEF"

# Scaled parasitics
# $(1) folder, $(2) scale. Writes sign-off's SPEF of both levels at both
# corners with every capacitance scaled, through the SPEF's C_UNIT.
FLAT_FILL_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FLAT_SIGNOFF_LANE ?= fec_lane
FLAT_SIGNOFF_TOP ?= fec_top
define flat_scaled_spef
	@for level in lane top; do \
	    mkdir -p $(1)/$$level; \
	    run=$$(test $$level = lane && echo $(FLAT_SIGNOFF_LANE) || echo $(FLAT_SIGNOFF_TOP)); \
	    for corner in $(FLAT_FILL_CORNERS); do \
	        source=build/signoff/$$run/parasitics/$$corner.spef; \
	        test -s $$source || { echo "FAIL missing: $$source"; exit 1; }; \
	        awk -v scale=$(2) '!done && /^\*C_UNIT [0-9.]+ [FP]F$$/ { $$2 = $$2 * scale; done = 1 } { print } \
	            END { exit !done }' $$source > $(1)/$$level/$$corner.spef \
	            || { echo "FAIL fill: $$source has no C_UNIT to scale"; exit 1; }; \
	    done; \
	done
endef

# Chip case
# The chip times the block flat on the PDK's own views after filling the die,
# and OpenRCX here ignores fill shapes. Every capacitance of sign-off's SPEF is
# scaled by the fill budget of the integration notes, on the kit's views,
# setup at slow and hold at fast in both modes.
FLAT_FILL_BUDGET ?= 1.05
FLAT_CHIP := $(FLAT)/chip

.PHONY: check-flat-fill check-flat-fill-fault
check-flat-fill:
	$(call flat_scaled_spef,$(FLAT_CHIP),$(FLAT_FILL_BUDGET))
	@failed=""; for session in $(FLAT_SESSIONS); do \
	    { $(call flat_session,$(FLAT_CHIP),$$session,FLAT_CLOCKS=propagated \
	        FLAT_LANE_SPEF=$(FLAT_CHIP)/lane FLAT_TOP_SPEF=$(FLAT_CHIP)/top $(FLAT_NO_FIGURES)); } || failed="$$failed $$session"; \
	done; \
	test -z "$$failed" || { echo "with the fill budget of $(FLAT_FILL_BUDGET), flat timing on the kit's views failed in$$failed"; exit 1; }; \
	echo "with the fill budget of $(FLAT_FILL_BUDGET), flat timing on the kit's views passed in every mode and corner"

# A budget of three times the capacitance must fail setup at slow
check-flat-fill-fault:
	@! $(MAKE) --no-print-directory check-flat-fill FLAT_FILL_BUDGET=3.0 FLAT_SESSIONS=func_slow FLAT_CHIP=$(FLAT)/chip_fault
	@grep -q "^FAIL slack" $(FLAT)/chip_fault/func_slow.log
	@echo "flat timing with three times the capacitance fails as it must"

# Fill estimate
# The same on sign-off's cell views with any scale, for the integration notes
FLAT_FILL_SCALE ?= 1.10
FLAT_FILL := $(FLAT)/fill

.PHONY: flat-fill-estimate
flat-fill-estimate:
	$(call flat_scaled_spef,$(FLAT_FILL),$(FLAT_FILL_SCALE))
	@failed=""; for session in func_slow func_fast; do \
	    { $(call flat_session,$(FLAT_FILL),$$session,FLAT_CLOCKS=propagated FLAT_LIBERTY=platform \
	        FLAT_LANE_SPEF=$(FLAT_FILL)/lane FLAT_TOP_SPEF=$(FLAT_FILL)/top $(FLAT_NO_FIGURES)); } || failed="$$failed $$session"; \
	done; \
	test -z "$$failed" || { echo "with every capacitance scaled by $(FLAT_FILL_SCALE), flat timing failed in$$failed"; exit 1; }; \
	echo "with every capacitance scaled by $(FLAT_FILL_SCALE), flat timing passed at slow and fast"
