# Own checks: four-state reset run, TopMetal2 spacing and clock-pin slew

OWNCHECK := build/owncheck
OWNCHECK_THREADS ?= 1
PYTHON_EXE ?= python3
OPENROAD ?= openroad
KLAYOUT ?= klayout

.PHONY: check-fourstate check-fourstate-lane check-fourstate-top check-fourstate-netlists check-fourstate-faults \
        check-tm2-spacing check-tm2-spacing-cases tm2-kit-comparison \
        check-clock-slew check-clock-slew-lane check-clock-slew-top check-clock-slew-cases \
        check-own-cases

# Four-state reset run
FOURSTATE := tclsh scripts/fourstate/run.tcl
FOURSTATE_RTL := $(sort $(wildcard rtl/*.v))
FOURSTATE_MODELS := scripts/fourstate/kit_memories.f
FOURSTATE_CELLS := scripts/fourstate/kit_cells.f
FOURSTATE_CLOCK_GATE := tb/models/sg13g2_slgcp_1.v
FOURSTATE_LANE_NETLIST ?= build/fec_lane/1_synth.v
FOURSTATE_TOP_NETLIST ?= build/fec_top/1_synth.v

check-fourstate: check-fourstate-lane check-fourstate-top

check-fourstate-lane:
	$(FOURSTATE) fec_lane $(OWNCHECK)/fourstate/rtl_lane $(FOURSTATE_MODELS) $(FOURSTATE_CLOCK_GATE) $(FOURSTATE_RTL)

check-fourstate-top:
	$(FOURSTATE) fec_top $(OWNCHECK)/fourstate/rtl_top $(FOURSTATE_MODELS) $(FOURSTATE_CLOCK_GATE) $(FOURSTATE_RTL)

# The top's netlist holds the lanes as instances, so the lane netlist goes with it
check-fourstate-netlists: $(FOURSTATE_LANE_NETLIST) $(FOURSTATE_TOP_NETLIST)
	$(FOURSTATE) fec_lane $(OWNCHECK)/fourstate/netlist_lane $(FOURSTATE_MODELS) $(FOURSTATE_CELLS) \
	    $(FOURSTATE_LANE_NETLIST)
	$(FOURSTATE) fec_top $(OWNCHECK)/fourstate/netlist_top $(FOURSTATE_MODELS) $(FOURSTATE_CELLS) \
	    $(FOURSTATE_TOP_NETLIST) $(FOURSTATE_LANE_NETLIST)

# Each patch takes the reset from a register behind an output, and the run must say so
check-fourstate-faults:
	rm -rf $(OWNCHECK)/fourstate/ring_segment $(OWNCHECK)/fourstate/lane_queue
	mkdir -p $(OWNCHECK)/fourstate/ring_segment $(OWNCHECK)/fourstate/lane_queue
	cp -r rtl $(OWNCHECK)/fourstate/ring_segment/
	cp -r rtl $(OWNCHECK)/fourstate/lane_queue/
	patch -s -p1 -d $(OWNCHECK)/fourstate/ring_segment < tests/cases/checks/fourstate_ring_segment.patch
	patch -s -p1 -d $(OWNCHECK)/fourstate/lane_queue < tests/cases/checks/fourstate_lane_queue.patch
	! $(FOURSTATE) fec_top $(OWNCHECK)/fourstate/ring_segment/sim $(FOURSTATE_MODELS) $(FOURSTATE_CLOCK_GATE) \
	    $(OWNCHECK)/fourstate/ring_segment/rtl/*.v > $(OWNCHECK)/fourstate/ring_segment.log
	grep -q "ring_so = x, unknown" $(OWNCHECK)/fourstate/ring_segment.log
	! $(FOURSTATE) fec_lane $(OWNCHECK)/fourstate/lane_queue/sim $(FOURSTATE_MODELS) $(FOURSTATE_CLOCK_GATE) \
	    $(OWNCHECK)/fourstate/lane_queue/rtl/*.v > $(OWNCHECK)/fourstate/lane_queue.log
	grep -q "col_data = xxxxxxxx, unknown" $(OWNCHECK)/fourstate/lane_queue.log
	@echo "four-state run fails on both registers without reset"

# TopMetal2 spacing (TM2.bR)
TM2_GDS ?= build/fec_top/final.gds
TM2_TOP ?= fec_top
TM2_CASES := $(OWNCHECK)/tm2/tm2_cases.gds
TM2_FAILING := close_60 mixed_60 split_60 notch_60 ring_120
TM2_PASSING := apart_60 gap_5 close_40 run_50 offset_60 narrow_60 width_5

check-tm2-spacing: $(TM2_GDS)
	mkdir -p $(OWNCHECK)/tm2
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(TM2_GDS) $(TM2_TOP) --report $(OWNCHECK)/tm2/$(TM2_TOP).txt

$(TM2_CASES): tests/cases/checks/make_tm2_cases.py
	mkdir -p $(@D)
	$(PYTHON_EXE) tests/cases/checks/make_tm2_cases.py $@

check-tm2-spacing-cases: $(TM2_CASES)
	@for case in $(TM2_FAILING); do \
	    if $(PYTHON_EXE) scripts/check_tm2_spacing.py $(TM2_CASES) $$case > $(OWNCHECK)/tm2/$$case.log; then \
	        cat $(OWNCHECK)/tm2/$$case.log; echo "$$case passed, but its straps break TM2.bR"; exit 1; \
	    fi; \
	    grep -q "^FAIL: 1 TM2.bR violation" $(OWNCHECK)/tm2/$$case.log || { cat $(OWNCHECK)/tm2/$$case.log; exit 1; }; \
	    echo "$$case fails as it must"; \
	done
	@for case in $(TM2_PASSING); do \
	    $(PYTHON_EXE) scripts/check_tm2_spacing.py $(TM2_CASES) $$case > $(OWNCHECK)/tm2/$$case.log \
	        || { cat $(OWNCHECK)/tm2/$$case.log; echo "$$case failed, but it keeps TM2.bR"; exit 1; }; \
	    echo "$$case passes as it must"; \
	done

# The kit's own deck on the same cases, for comparison only
TM2_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc

tm2-kit-comparison: $(TM2_CASES)
	mkdir -p $(OWNCHECK)/tm2/kit
	@for case in $(TM2_FAILING) $(TM2_PASSING); do \
	    $(KLAYOUT) -b -r $(TM2_KIT_DECK) -rd input=$(abspath $(TM2_CASES)) -rd topcell=$$case \
	        -rd report=$(abspath $(OWNCHECK)/tm2/kit/$$case.lyrdb) -rd log=$(abspath $(OWNCHECK)/tm2/kit/$$case.log) \
	        -rd tables=topmetal2 -rd no_feol=true -rd no_beol=true -rd run_mode=flat -rd threads=1 \
	        > $(OWNCHECK)/tm2/kit/$$case.out 2>&1 || { tail -n 20 $(OWNCHECK)/tm2/kit/$$case.out; exit 1; }; \
	    kit=$$(grep -o "<category>'TM2.bR'</category>" $(OWNCHECK)/tm2/kit/$$case.lyrdb | wc -l || true); \
	    own=$$($(PYTHON_EXE) scripts/check_tm2_spacing.py $(TM2_CASES) $$case | grep -c "^  spacing" || true); \
	    printf "%-10s kit %s, own %s\n" $$case $$kit $$own; \
	done

# Clock-pin slew
# The final databases and the parasitics that sign-off extracts from them
CLOCK_SLEW := $(OPENROAD) -no_init -exit -threads $(OWNCHECK_THREADS) scripts/check_clock_slew.tcl
CLOCK_SLEW_LANE_DB ?= build/fec_lane/final.odb
CLOCK_SLEW_TOP_DB ?= build/fec_top/final.odb
clock_slew_spef = slow=build/signoff/$(1)/parasitics/slow_1p08V_125C.spef \
    typ=build/signoff/$(1)/parasitics/typ_1p20V_25C.spef fast=build/signoff/$(1)/parasitics/fast_1p32V_m40C.spef
CLOCK_SLEW_LANE_SPEF ?= $(call clock_slew_spef,fec_lane)
CLOCK_SLEW_TOP_SPEF ?= $(call clock_slew_spef,fec_top)
CLOCK_SLEW_LANE_LIBERTY ?= slow=build/fec_lane/fec_lane_slow.lib typ=build/fec_lane/fec_lane_typ.lib \
    fast=build/fec_lane/fec_lane_fast.lib

check-clock-slew: check-clock-slew-lane check-clock-slew-top

check-clock-slew-lane: $(CLOCK_SLEW_LANE_DB)
	@mkdir -p $(OWNCHECK)/clock_slew
	@status=0; for mode in func shift; do \
	    CLOCK_SLEW_DB=$(CLOCK_SLEW_LANE_DB) CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_SDC=constraints/fec_lane.$$mode.sdc \
	    CLOCK_SLEW_SPEF="$(CLOCK_SLEW_LANE_SPEF)" CLOCK_SLEW_REPORT=$(OWNCHECK)/clock_slew/fec_lane.$$mode.txt \
	        $(CLOCK_SLEW) > $(OWNCHECK)/clock_slew/fec_lane.$$mode.log 2>&1 || status=1; \
	    grep "^mode \|^parasitics \|^PASS\|^FAIL\|^Error" $(OWNCHECK)/clock_slew/fec_lane.$$mode.log || true; \
	done; exit $$status

check-clock-slew-top: $(CLOCK_SLEW_TOP_DB)
	@mkdir -p $(OWNCHECK)/clock_slew
	@status=0; for mode in func shift; do \
	    CLOCK_SLEW_DB=$(CLOCK_SLEW_TOP_DB) CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_SDC=constraints/fec_top.$$mode.sdc \
	    CLOCK_SLEW_SPEF="$(CLOCK_SLEW_TOP_SPEF)" CLOCK_SLEW_LIBERTY="$(CLOCK_SLEW_LANE_LIBERTY)" \
	    CLOCK_SLEW_REPORT=$(OWNCHECK)/clock_slew/fec_top.$$mode.txt \
	        $(CLOCK_SLEW) > $(OWNCHECK)/clock_slew/fec_top.$$mode.log 2>&1 || status=1; \
	    grep "^mode \|^parasitics \|^PASS\|^FAIL\|^Error" $(OWNCHECK)/clock_slew/fec_top.$$mode.log || true; \
	done; exit $$status

# Sample tree with a test clock mux, a clock gate and an inverter
CLOCK_SAMPLE := $(OWNCHECK)/clock_slew/sample
CLOCK_SAMPLE_SPEF := slow=$(CLOCK_SAMPLE)/routed.spef typ=$(CLOCK_SAMPLE)/routed.spef fast=$(CLOCK_SAMPLE)/routed.spef
clock_sample_run = CLOCK_SLEW_DB=$(CLOCK_SAMPLE)/routed.odb CLOCK_SLEW_MODE=$(1) CLOCK_SLEW_SDC=tests/cases/checks/clock_slew_$(1).sdc \
    CLOCK_SLEW_SPEF="$(CLOCK_SAMPLE_SPEF)" CLOCK_SLEW_REPORT=$(CLOCK_SAMPLE)/$(1).txt \
    $(OPENROAD) -no_init -exit -threads 2 scripts/check_clock_slew.tcl > $(CLOCK_SAMPLE)/$(1).log 2>&1

$(CLOCK_SAMPLE)/routed.odb $(CLOCK_SAMPLE)/routed.spef &: tests/cases/checks/clock_slew_design.v tests/cases/checks/clock_slew_design.tcl \
        tests/cases/checks/clock_slew_clocks.sdc tests/cases/checks/clock_slew_func.sdc
	mkdir -p $(CLOCK_SAMPLE)
	yosys -q -l $(CLOCK_SAMPLE)/synth.log -p "read_liberty -lib \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	    read_verilog tests/cases/checks/clock_slew_design.v; hierarchy -top clock_slew_design; proc; flatten; opt_clean; \
	    write_verilog -noattr $(CLOCK_SAMPLE)/netlist.v"
	CLOCK_SAMPLE_NETLIST=$(CLOCK_SAMPLE)/netlist.v CLOCK_SAMPLE_OUTPUT=$(CLOCK_SAMPLE) \
	    $(OPENROAD) -no_init -exit -threads 2 tests/cases/checks/clock_slew_design.tcl > $(CLOCK_SAMPLE)/build.log 2>&1 \
	    || { tail -n 20 $(CLOCK_SAMPLE)/build.log; exit 1; }

check-clock-slew-cases: $(CLOCK_SAMPLE)/routed.odb
	$(call clock_sample_run,func) || { cat $(CLOCK_SAMPLE)/func.log; exit 1; }
	grep "^mode\|^PASS" $(CLOCK_SAMPLE)/func.log
	$(call clock_sample_run,shift) || { cat $(CLOCK_SAMPLE)/shift.log; exit 1; }
	grep "^mode\|^PASS" $(CLOCK_SAMPLE)/shift.log
	! $(call clock_sample_run,tight)
	grep "^mode\|^FAIL" $(CLOCK_SAMPLE)/tight.log
	grep -q "^FAIL: [0-9]* clock pins over the clock-path slew limit" $(CLOCK_SAMPLE)/tight.log
	! $(call clock_sample_run,unlimited)
	grep "^FAIL" $(CLOCK_SAMPLE)/unlimited.log
	grep -q "no clock-path slew limit set" $(CLOCK_SAMPLE)/unlimited.log
	@echo "clock-slew check passes within the limit and fails over it and without one"

# Every bad input of the three checks
check-own-cases: check-fourstate-faults check-tm2-spacing-cases check-clock-slew-cases check-antenna-fault
