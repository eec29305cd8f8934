# Hand-off views of fec_top, from the final databases of both levels

HANDOFF := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
# Pinned like the flow's stages, at a count that leaves room for a flow run
# beside the hand-off
HANDOFF_THREADS ?= 4
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CHECK = $(HANDOFF_PYTHON) scripts/handoff_check.py

HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/fec_top_$(mode)_$(corner).lib))
HANDOFF_TOP_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/fec_top_$(corner).spef)
HANDOFF_LANE_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/fec_lane_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/fec_top.$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF)/fec_top.gds $(HANDOFF)/fec_top.lef $(HANDOFF_LIBS) $(HANDOFF)/fec_top.v $(HANDOFF)/fec_lane.v \
    $(HANDOFF_TOP_SPEF) $(HANDOFF_LANE_SPEF) $(HANDOFF_SDC)

.PHONY: handoff handoff-compare

handoff: $(HANDOFF_VIEWS)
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
$(HANDOFF)/fec_top.lef: $(TOP)/final.odb flow/handoff_lef.tcl scripts/handoff_check.py
	$(call handoff_session,lef,$(TOP)/final.odb,FLOW_LEVEL=fec_top,flow/handoff_lef.tcl)
	@$(HANDOFF_CHECK) lef --lef $@ --rtl rtl/fec_top.v

# SPEF, one extraction a level
$(HANDOFF_TOP_SPEF) &: $(TOP)/final.odb flow/handoff_extract.tcl scripts/handoff_check.py
	$(call handoff_session,extract_fec_top,$(TOP)/final.odb,FLOW_LEVEL=fec_top,flow/handoff_extract.tcl)
	@$(HANDOFF_CHECK) spef --top fec_top --spef $(HANDOFF_TOP_SPEF)

$(HANDOFF_LANE_SPEF) &: $(LANE)/final.odb flow/handoff_extract.tcl scripts/handoff_check.py
	$(call handoff_session,extract_fec_lane,$(LANE)/final.odb,FLOW_LEVEL=fec_lane,flow/handoff_extract.tcl)
	@$(HANDOFF_CHECK) spef --top fec_lane --spef $(HANDOFF_LANE_SPEF)

# Liberty, one library for each mode and corner, each with the cell fec_top
# A model from write_timing_model carries no mode conditions, and the mode's
# case analysis changes the arcs: in shift both resets reach flops of both
# clocks, and rst_n reaches dmd_ready. Each corner has a session of its own,
# because with several corners loaded every view gets the slow delays.
# The stem is MODE_CORNER. Each session also writes the clock arrival at the
# reference registers of its port delays, for the chip's constraints.
handoff_mode = $(word 1,$(subst _, ,$(1)))
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/fec_top_$(mode)_$(corner).arrivals))
handoff_corner = $(word 2,$(subst _, ,$(1)))

$(HANDOFF)/fec_top_%.lib $(HANDOFF)/fec_top_%.arrivals: $(TOP)/final.odb $(HANDOFF_TOP_SPEF) $(LANE_VIEWS) $(KIT)/kit.tcl \
        constraints/fec_top.func.sdc constraints/fec_top.shift.sdc $(SDC_SHARED) flow/handoff_liberty.tcl scripts/handoff_check.py
	$(call handoff_session,liberty_$*,$(TOP)/final.odb $(HANDOFF)/fec_top_$(call handoff_corner,$*).spef $(LANE_VIEWS), \
	    FLOW_LEVEL=fec_top HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*),flow/handoff_liberty.tcl)
	@$(HANDOFF_CHECK) lib --rtl rtl/fec_top.v --lib $(HANDOFF)/fec_top_$*.lib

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
# The copy is read on the model's wrapper, where any warning, such as a name
# that matches nothing, stops the rule.
$(HANDOFF)/fec_top.%.sdc: constraints/fec_top.%.sdc $(SDC_SHARED) $(HANDOFF)/fec_top_%_slow.arrivals \
        $(HANDOFF)/fec_top_%_fast.arrivals $(HANDOFF)/fec_top_%_slow.lib flow/handoff_sdc.tcl scripts/handoff_compare.tcl
	tclsh flow/handoff_sdc.tcl $* $(HANDOFF)
	@mkdir -p $(HANDOFF)/compare
	@COMPARE_PART=model COMPARE_CORNER=slow COMPARE_SDC=$@ COMPARE_OUTPUT=$(HANDOFF)/compare/$*_sdc_read.txt \
	    HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$* sta -no_init -exit scripts/handoff_compare.tcl \
	    > $(HANDOFF)/logs/sdc_$*.log 2>&1 || { tail -n 20 $(HANDOFF)/logs/sdc_$*.log; exit 1; }
	@! grep -E '^(Warning|Error)' $(HANDOFF)/logs/sdc_$*.log \
	    || { echo "FAIL handoff: $@ does not read cleanly on the model"; exit 1; }
	@test -s $(HANDOFF)/compare/$*_sdc_read.txt || { echo "FAIL handoff: $@ was not read"; exit 1; }

# Routed top against its model at slow and fast, for the run records
HANDOFF_COMPARE_MODE ?= func
handoff-compare: $(HANDOFF_VIEWS)
	HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$(HANDOFF_COMPARE_MODE) sta -no_init -exit scripts/handoff_compare.tcl
