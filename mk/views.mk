# Lane views for the top
# The routed lane is extracted once. write_timing_model writes a raw view a
# corner from it, and scripts/correct_model.py shifts each arc of the raw view
# until the view's port figures are those of the routed lane under the lane's
# own constraints, in both modes. The comparison of the final views with the
# routed lane must pass before the top reads them.

VIEW_CORNERS := slow typ fast
LANE_MODES := func shift
LANE_SPEF := $(foreach corner,$(VIEW_CORNERS),$(LANE)/extract/fec_lane_$(corner).spef)
VIEW_PYTHON ?= $(or $(PYTHON_EXE),python3)
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

# The top's stages follow the views by date, so a view written again with the
# same content keeps its date
define keep_if_same
	@if cmp -s $(1).tmp $(1); then rm $(1).tmp; echo "$(1) unchanged"; else mv $(1).tmp $(1); fi
endef

# One sta session for the figures of a part
# $(1) target, $(2) level, $(3) part, $(4) corner, $(5) constraints, $(6) further variables
define port_figures
	@mkdir -p $(dir $(1))logs
	@FIGURES_PART=$(3) FIGURES_LEVEL=$(2) FIGURES_CORNER=$(4) FIGURES_SDC=$(5) FIGURES_OUTPUT=$(1).tmp $(6) \
	    sta -no_init -exit scripts/port_figures.tcl > $(dir $(1))logs/$(notdir $(1)).log 2>&1 \
	    || { tail -n 20 $(dir $(1))logs/$(notdir $(1)).log; exit 1; }
	@! grep -E '^(Warning|Error)' $(dir $(1))logs/$(notdir $(1)).log \
	    || { echo "FAIL figures: $(1) was written with warnings"; exit 1; }
	@test -s $(1).tmp || { echo "FAIL figures: $(1) is empty"; exit 1; }
	@mv $(1).tmp $(1)
	@echo "figures $(1): $$(wc -l < $(1))"
endef

# Extraction as sign-off does it
$(LANE_SPEF) &: $(LANE)/final.odb $(LANE)/stamps/extract.sha256
	$(call openroad_stage,$(LANE),extract,$(LANE_SDC),EXTRACT_DIR=$(LANE)/extract,flow/extract.tcl)

# Raw views, one corner a session; the slow session also writes the LEF
$(LANE)/fec_lane.lef $(LANE)/views/fec_lane_slow_raw.lib &: $(LANE)/final.odb $(LANE)/extract/fec_lane_slow.spef \
        $(LANE)/stamps/abstract.sha256
	$(call openroad_stage,$(LANE),abstract_slow,$(LANE_SDC),FLOW_CORNER=slow,flow/abstract.tcl)

$(LANE)/views/fec_lane_%_raw.lib: $(LANE)/final.odb $(LANE)/extract/fec_lane_%.spef $(LANE)/stamps/abstract.sha256
	$(call openroad_stage,$(LANE),abstract_$*,$(LANE_SDC),FLOW_CORNER=$*,flow/abstract.tcl)

# The view has no registers to take a mean clock arrival from, so its copy of
# the constraints counts the port delays from the clock port. No figure
# depends on the port delays.
$(LANE)/views/sdc/%.sdc: constraints/%.sdc $(LANE)/stamps/figures.sha256
	@mkdir -p $(@D)
	sed 's|^source /opt/signoff/sdc.tcl$$|proc at_mean_arrival {clock} { set_propagated_clock [get_clocks $$clock]; return [list -clock $$clock] }|' $< > $@
	@! grep -q '/opt/signoff/sdc.tcl' $@ || { echo "FAIL views: $@ still sources the mean arrival procedures"; exit 1; }

.SECONDARY: $(foreach mode,$(LANE_MODES),$(foreach corner,$(VIEW_CORNERS),$(LANE)/views/raw_$(mode)_$(corner).txt \
    $(LANE)/views/routed_$(mode)_$(corner).txt $(LANE)/views/check_$(mode)_$(corner).txt)) \
    $(foreach corner,$(VIEW_CORNERS),$(LANE)/views/fec_lane_$(corner)_raw.lib)

LANE_VIEW_SDC := $(LANE)/views/sdc/fec_environment.sdc $(foreach mode,$(LANE_MODES),$(LANE)/views/sdc/fec_lane.$(mode).sdc)

# Figures of the routed lane and of each view, for a mode and a corner
$(LANE)/views/routed_%.txt: $(LANE)/final.v $(LANE_SPEF) $(LANE)/stamps/figures.sha256 $(KIT)/kit.tcl
	$(call port_figures,$@,fec_lane,routed,$(call view_corner,$*),constraints/fec_lane.$(call view_mode,$*).sdc, \
	    FIGURES_NETLIST=$(LANE)/final.v FIGURES_SPEF=$(LANE)/extract/fec_lane_$(call view_corner,$*).spef)

.SECONDEXPANSION:
$(LANE)/views/raw_%.txt: $(LANE)/views/fec_lane_$$(call view_corner,$$*)_raw.lib $(LANE_VIEW_SDC) $(LANE)/final.v
	$(call port_figures,$@,fec_lane,model,$(call view_corner,$*),$(LANE)/views/sdc/fec_lane.$(call view_mode,$*).sdc, \
	    FIGURES_NETLIST=$(LANE)/final.v FIGURES_MODEL=$<)

$(LANE)/views/check_%.txt: $(LANE)/fec_lane_$$(call view_corner,$$*).lib $(LANE_VIEW_SDC) $(LANE)/final.v
	$(call port_figures,$@,fec_lane,model,$(call view_corner,$*),$(LANE)/views/sdc/fec_lane.$(call view_mode,$*).sdc, \
	    FIGURES_NETLIST=$(LANE)/final.v FIGURES_MODEL=$<)

# Final views
# One library a corner serves both modes of the top and both analyses, since
# sign-off reads one. Each arc's offset meets the late and the early figures
# of both modes.
$(LANE)/fec_lane_%.lib: $(LANE)/views/fec_lane_%_raw.lib $(foreach mode,$(LANE_MODES),$(LANE)/views/routed_$(mode)_%.txt) \
        $(foreach mode,$(LANE_MODES),$(LANE)/views/raw_$(mode)_%.txt) $(LANE)/stamps/correct.sha256
	$(VIEW_PYTHON) scripts/correct_model.py --raw $< --sdc $(SDC_SHARED) --output $@.tmp --library fec_lane_$* \
	    --routed $(foreach mode,$(LANE_MODES),$(LANE)/views/routed_$(mode)_$*.txt) \
	    --model $(foreach mode,$(LANE_MODES),$(LANE)/views/raw_$(mode)_$*.txt)
	$(call keep_if_same,$@)

# Comparison with the routed lane
LANE_COMPARE_SETS := $(foreach mode,$(LANE_MODES),$(foreach corner,$(VIEW_CORNERS),\
    fec_lane_$(mode)_$(corner) $(LANE)/views/routed_$(mode)_$(corner).txt $(LANE)/views/check_$(mode)_$(corner).txt))

$(LANE)/views/compare.txt: $(filter %.txt,$(LANE_COMPARE_SETS)) $(LANE)/stamps/compare.sha256
	$(VIEW_PYTHON) scripts/compare_figures.py --report $@.tmp $(LANE_COMPARE_SETS)
	$(call keep_if_same,$@)
