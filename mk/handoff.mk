# Hand-off views of fec_top, from the final databases of both levels

HANDOFF := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
# Pinned like the flow's stages, at a count that leaves room for a flow run
# beside the hand-off
HANDOFF_THREADS ?= 4
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CHECK = $(HANDOFF_PYTHON) scripts/handoff_check.py

HANDOFF_SETS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_LIBS := $(foreach set,$(HANDOFF_SETS),$(HANDOFF)/fec_top_$(set)_late.lib $(HANDOFF)/fec_top_$(set)_early.lib)
HANDOFF_TOP_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/fec_top_$(corner).spef)
HANDOFF_LANE_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/fec_lane_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/fec_top.$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF)/fec_top.gds $(HANDOFF)/fec_top.lef $(HANDOFF_LIBS) $(HANDOFF)/fec_top.v $(HANDOFF)/fec_lane.v \
    $(HANDOFF_TOP_SPEF) $(HANDOFF_LANE_SPEF) $(HANDOFF_SDC)

.PHONY: handoff handoff-compare check-views-fault

handoff: $(HANDOFF_VIEWS) handoff-compare check-views-fault
	@$(call handoff_require,$(HANDOFF_VIEWS))
	@echo "hand-off views in $(HANDOFF):"
	@for view in $(HANDOFF_VIEWS); do printf "  %-28s %12s bytes\n" $$(basename $$view) $$(stat -c %s $$view); done

# Every input and view must exist and hold something
define handoff_require
for file in $(1); do test -s $$file || { echo "FAIL handoff: $$file is missing or empty"; exit 1; }; done
endef

# One OpenROAD session, with its log and its time and peak memory
define handoff_session
	@$(call handoff_require,$(2))
	@mkdir -p $(HANDOFF)/logs
	@echo "handoff $(1)"
	@HANDOFF_DIR=$(HANDOFF) NUM_THREADS=$(HANDOFF_THREADS) $(3) \
	    /usr/bin/time -f "$(1) %e s %M kB" -o $(HANDOFF)/logs/$(1).time \
	    openroad -no_init -exit -threads $(HANDOFF_THREADS) $(4) > $(HANDOFF)/logs/$(1).log 2>&1 \
	    || { tail -n 30 $(HANDOFF)/logs/$(1).log; exit 1; }
	@cat $(HANDOFF)/logs/$(1).time
endef

# GDS
# The flow's stream already merges the lanes and the SRAMs, so it is copied
# once the check finds them placed with their shapes.
$(HANDOFF)/fec_top.gds: $(TOP)/final.gds $(HANDOFF)/fec_top.lef scripts/handoff_check.py
	@$(call handoff_require,$(TOP)/final.gds)
	@$(HANDOFF_CHECK) gds --gds $(TOP)/final.gds --lef $(HANDOFF)/fec_top.lef
	cp $(TOP)/final.gds $@

# LEF
$(HANDOFF)/fec_top.lef: $(TOP)/final.odb flow/handoff_lef.tcl flow/antenna_figures.tcl scripts/handoff_check.py
	$(call handoff_session,lef,$(TOP)/final.odb,FLOW_LEVEL=fec_top,flow/handoff_lef.tcl)
	@$(HANDOFF_CHECK) lef --lef $@ --rtl rtl/fec_top.v

# SPEF, one extraction a level; the lane's is the one that its views come from
$(HANDOFF_TOP_SPEF) &: $(TOP)/final.odb flow/extract.tcl scripts/handoff_check.py
	$(call handoff_session,extract_fec_top,$(TOP)/final.odb,FLOW_LEVEL=fec_top EXTRACT_DIR=$(HANDOFF),flow/extract.tcl)
	@$(HANDOFF_CHECK) spef --top fec_top --spef $(HANDOFF_TOP_SPEF)

$(HANDOFF_LANE_SPEF) &: $(LANE_SPEF) scripts/handoff_check.py
	@mkdir -p $(HANDOFF)
	cp $(LANE_SPEF) $(HANDOFF)/
	@$(HANDOFF_CHECK) spef --top fec_lane --spef $(HANDOFF_LANE_SPEF)

# Liberty, a late and an early library for each mode and corner, each with the cell fec_top
# A model from write_timing_model carries no mode conditions, and the mode's
# case analysis changes the arcs: in shift both resets reach flops of both
# clocks, and rst_n reaches dmd_ready. Each corner has a session of its own,
# because with several corners loaded every view gets the slow delays.
# The stem is MODE_CORNER. Each session also writes the clock arrival at the
# reference registers of its port delays, for the chip's constraints.
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
.SECONDARY: $(foreach set,$(HANDOFF_SETS),$(HANDOFF)/fec_top_$(set).arrivals $(HANDOFF)/raw/fec_top_$(set).lib \
    $(HANDOFF)/figures/routed_$(set).txt $(HANDOFF)/figures/raw_$(set).txt $(HANDOFF)/figures/check_$(set).txt)

$(HANDOFF)/raw/fec_top_%.lib $(HANDOFF)/fec_top_%.arrivals: $(TOP)/final.odb $(HANDOFF_TOP_SPEF) $(LANE_VIEWS) $(KIT)/kit.tcl \
        constraints/fec_top.func.sdc constraints/fec_top.shift.sdc $(SDC_SHARED) flow/handoff_liberty.tcl
	$(call handoff_session,liberty_$*,$(TOP)/final.odb $(HANDOFF)/fec_top_$(call handoff_corner,$*).spef $(LANE_VIEWS), \
	    FLOW_LEVEL=fec_top HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*),flow/handoff_liberty.tcl)

# Port figures of the routed top, with the lanes' views, and of each model
# under the chip's copy of the constraints
$(HANDOFF)/figures/routed_%.txt: $(TOP)/final.v $(HANDOFF_TOP_SPEF) $(LANE_VIEWS) $(KIT)/kit.tcl \
        constraints/fec_top.func.sdc constraints/fec_top.shift.sdc $(SDC_SHARED) scripts/port_figures.tcl
	$(call port_figures,$@,fec_top,routed,$(call handoff_corner,$*),constraints/fec_top.$(call handoff_mode,$*).sdc, \
	    FIGURES_NETLIST=$(TOP)/final.v FIGURES_SPEF=$(HANDOFF)/fec_top_$(call handoff_corner,$*).spef \
	    FIGURES_LIBS=$(LANE)/fec_lane_$(call handoff_corner,$*).lib)

$(HANDOFF)/figures/raw_%.txt: $(HANDOFF)/raw/fec_top_%.lib $(HANDOFF)/fec_top.$$(call handoff_mode,$$*).sdc \
        $(TOP)/final.v scripts/port_figures.tcl
	$(call port_figures,$@,fec_top,model,$(call handoff_corner,$*),$(HANDOFF)/fec_top.$(call handoff_mode,$*).sdc, \
	    FIGURES_NETLIST=$(TOP)/final.v FIGURES_MODEL=$<)

$(HANDOFF)/figures/check_%.txt: $(HANDOFF)/fec_top_%_late.lib $(HANDOFF)/fec_top_%_early.lib \
        $(HANDOFF)/fec_top.$$(call handoff_mode,$$*).sdc $(TOP)/final.v scripts/port_figures.tcl
	$(call port_figures,$@,fec_top,model,$(call handoff_corner,$*),$(HANDOFF)/fec_top.$(call handoff_mode,$*).sdc, \
	    FIGURES_NETLIST=$(TOP)/final.v FIGURES_MODEL=$< FIGURES_MODEL_EARLY=$(HANDOFF)/fec_top_$*_early.lib)

# Late and early libraries
# dmd_ready's latest and earliest arrivals lie further apart than the derates
# on one clock-to-output arc can span (0.36 ns short on release 1.0's layout),
# so the chip reads the pair as the max and min views of the macro.
$(HANDOFF)/fec_top_%_late.lib: $(HANDOFF)/raw/fec_top_%.lib $(HANDOFF)/figures/routed_%.txt $(HANDOFF)/figures/raw_%.txt \
        scripts/correct_model.py $(SDC_SHARED) scripts/handoff_check.py
	$(VIEW_PYTHON) scripts/correct_model.py --raw $< --sdc $(SDC_SHARED) --output $@ --library fec_top_$*_late \
	    --side late --routed $(HANDOFF)/figures/routed_$*.txt --model $(HANDOFF)/figures/raw_$*.txt
	@$(HANDOFF_CHECK) lib --rtl rtl/fec_top.v --lib $@

$(HANDOFF)/fec_top_%_early.lib: $(HANDOFF)/raw/fec_top_%.lib $(HANDOFF)/figures/routed_%.txt $(HANDOFF)/figures/raw_%.txt \
        scripts/correct_model.py $(SDC_SHARED) scripts/handoff_check.py
	$(VIEW_PYTHON) scripts/correct_model.py --raw $< --sdc $(SDC_SHARED) --output $@ --library fec_top_$*_early \
	    --side early --routed $(HANDOFF)/figures/routed_$*.txt --model $(HANDOFF)/figures/raw_$*.txt
	@$(HANDOFF_CHECK) lib --rtl rtl/fec_top.v --lib $@

# Netlists as signed off, scan chains in
$(HANDOFF)/fec_top.v: $(TOP)/final.v
	@$(call handoff_require,$<)
	@test $$(grep -c '^ fec_lane u_lane[0-3] ' $<) -eq 4 || { echo "FAIL handoff: $< does not place fec_lane four times"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/fec_lane.v: $(LANE)/final.v
	@$(call handoff_require,$<)
	@grep -q '^module fec_lane ' $< || { echo "FAIL handoff: $< holds no module fec_lane"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@

# Chip's constraints, one file a mode
# The model figures read the copy on the model's wrapper, where any warning,
# such as a name that matches nothing, stops them.
$(HANDOFF)/fec_top.%.sdc: constraints/fec_top.%.sdc $(SDC_SHARED) $(HANDOFF)/fec_top_%_slow.arrivals \
        $(HANDOFF)/fec_top_%_fast.arrivals flow/handoff_sdc.tcl
	tclsh flow/handoff_sdc.tcl $* $(HANDOFF)

# Views against their routed levels
# Every port of both levels, in every mode and corner: the lane's views under
# the lane's constraints, the top's pair of libraries under the chip's copy.
# Any figure optimistic by more than 1 ps fails.
HANDOFF_COMPARE_SETS := $(LANE_COMPARE_SETS) \
    $(foreach set,$(HANDOFF_SETS),fec_top_$(set) $(HANDOFF)/figures/routed_$(set).txt $(HANDOFF)/figures/check_$(set).txt)

handoff-compare: $(filter %.txt,$(HANDOFF_COMPARE_SETS))
	$(VIEW_PYTHON) scripts/compare_figures.py --report $(HANDOFF)/compare.txt $(HANDOFF_COMPARE_SETS)

# Fault case: release 1.0's func model at slow, written by write_timing_model
# alone, must fail the comparison
VIEWS_FAULT := tests/cases/views/fec_top_func_slow.lib
check-views-fault: $(HANDOFF)/figures/routed_func_slow.txt $(HANDOFF)/fec_top.func.sdc $(TOP)/final.v
	$(call port_figures,$(HANDOFF)/fault/fec_top_func_slow.txt,fec_top,model,slow,$(HANDOFF)/fec_top.func.sdc, \
	    FIGURES_NETLIST=$(TOP)/final.v FIGURES_MODEL=$(VIEWS_FAULT))
	@if $(VIEW_PYTHON) scripts/compare_figures.py --report $(HANDOFF)/fault/compare.txt \
	        release_1.0_func_slow $(HANDOFF)/figures/routed_func_slow.txt $(HANDOFF)/fault/fec_top_func_slow.txt; then \
	    echo "FAIL views fault: release 1.0's model passes the comparison"; exit 1; fi
	@echo "ok   views fault: release 1.0's model fails the comparison"

# Outline and pins of both abstracts against an earlier release's, whose LEFs
# are given by path (the lane's from its build, the top's from its hand-off)
.PHONY: check-lef-pins check-lef-pins-fault
check-lef-pins: $(LANE)/fec_lane.lef $(HANDOFF)/fec_top.lef
	@test -n "$(LEF_REFERENCE_LANE)" -a -n "$(LEF_REFERENCE_TOP)" \
	    || { echo "FAIL lef pins: LEF_REFERENCE_LANE and LEF_REFERENCE_TOP must name the earlier release's LEFs"; exit 1; }
	@status=0; \
	$(HANDOFF_PYTHON) scripts/compare_lef_pins.py $(LEF_REFERENCE_LANE) $(LANE)/fec_lane.lef || status=1; \
	$(HANDOFF_PYTHON) scripts/compare_lef_pins.py $(LEF_REFERENCE_TOP) $(HANDOFF)/fec_top.lef || status=1; \
	exit $$status

# The comparison must fail on one pin moved by a track
check-lef-pins-fault: $(LANE)/fec_lane.lef
	@mkdir -p build/checks
	awk '!done && /^ *RECT / {$$2 = sprintf("%.3f", $$2 + 0.48); $$4 = sprintf("%.3f", $$4 + 0.48); done = 1} {print}' \
	    $(LANE)/fec_lane.lef > build/checks/fec_lane.moved_pin.lef
	! $(HANDOFF_PYTHON) scripts/compare_lef_pins.py $(LANE)/fec_lane.lef build/checks/fec_lane.moved_pin.lef \
	    > build/checks/moved_pin.log
	grep -q "^FAIL lef pins: 1 differences" build/checks/moved_pin.log
	@echo "LEF pin comparison fails on a moved pin"
