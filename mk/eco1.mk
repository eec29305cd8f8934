# Release 1.1 ECO on release 1.0.2's routed top
#
# The patch in eco/ is applied to a copy of rtl/, model/ and tb/. The ECO's
# stages run in a work folder of their own, build/fec_top_eco1, laid out like
# the project's root: flow/, constraints/ and scripts/ are links to the
# project's, rtl/ holds the patched copy, and its build/ links the kit, the
# lane and the release's top and keeps the ECO's level in build/fec_top. The
# top's own synthesis, extraction and final stages therefore run there
# unchanged.

ECO1 := build/fec_top_eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_TOP := $(ECO1)/build/fec_top
ECO1_NETLISTS := $(ECO1_TOP)/netlists
ECO1_PATCH := eco/fec_top_eco1.patch
ECO1_STAMPS := $(ECO1)/stamps
ECO1_SDC := constraints/fec_top.func.sdc

.PHONY: eco1-source eco1-synth eco1-change eco1-route eco1-final eco1-gds eco1 clean-eco1

eco1-source: $(ECO1_SOURCE)/applied
eco1-synth: $(ECO1_TOP)/1_synth.v
eco1-change: $(ECO1_TOP)/eco_change.tcl
eco1-route: $(ECO1_TOP)/5_route.odb
eco1-final: $(ECO1_TOP)/final.odb $(ECO1_TOP)/reports/final.png
eco1-gds: $(ECO1_TOP)/final.gds
eco1: eco1-gds eco1-final

sources.fec_top_eco1.source := $(ECO1_PATCH) $(RTL) $(RTL_HEADERS) $(sort $(wildcard model/*.sv)) \
    $(sort $(wildcard tb/*.sv tb/*/*.sv tb/*/*.v))
sources.fec_top_eco1.synth := flow/synth.tcl flow/fec_top.settings.tcl
sources.fec_top_eco1.change := flow/eco_netlists.tcl flow/eco_cones.py
sources.fec_top_eco1.route := flow/fec_top_eco1.tcl flow/common.tcl flow/layer_rc.tcl flow/strap_tracks.tcl \
    flow/fec_top.settings.tcl $(ECO1_SDC) $(SDC_SHARED)
sources.fec_top_eco1.repair := flow/eco.tcl flow/fec_top_eco1_repair.tcl
sources.fec_top_eco1.final := flow/fec_top_eco1_final.tcl
sources.fec_top_eco1.stream := flow/stream.py
sources.fec_top_eco1.picture := flow/eco_picture.py

# Work folder links, made anew by every stage because the checkout moves
define eco1_links
	@mkdir -p $(ECO1)/build/fec_top/logs $(ECO1)/build/fec_top/reports
	@ln -sfn $(CURDIR)/flow $(ECO1)/flow
	@ln -sfn $(CURDIR)/constraints $(ECO1)/constraints
	@ln -sfn $(CURDIR)/scripts $(ECO1)/scripts
	@ln -sfn source/rtl $(ECO1)/rtl
	@ln -sfn ../../kit $(ECO1)/build/kit
	@ln -sfn ../../fec_lane $(ECO1)/build/fec_lane
	@ln -sfn ../../fec_top $(ECO1)/build/fec_top_release
endef

# $(1) stage name, $(2) further variables, $(3) script
define eco1_stage
	$(eco1_links)
	@echo "fec_top_eco1 $(1)"
	@cd $(ECO1) && FLOW_LEVEL=fec_top FLOW_SDC=$(ECO1_SDC) NUM_THREADS=$(TOP_THREADS) $(2) \
	    /usr/bin/time -f "$(1) %e s %M kB" -o build/fec_top/logs/$(1).time \
	    openroad -no_init -exit -threads $(TOP_THREADS) $(3) > build/fec_top/logs/$(1).log 2>&1 \
	    || { tail -n 30 build/fec_top/logs/$(1).log; exit 1; }
	@cat $(ECO1_TOP)/logs/$(1).time
endef

# Patched sources
$(ECO1_SOURCE)/applied: $(ECO1_STAMPS)/source.sha256
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl model tb $(ECO1_SOURCE)/
	patch -p1 -d $(ECO1_SOURCE) --no-backup-if-mismatch -s < $(ECO1_PATCH)
	touch $@

# Synthesis of the patched RTL by the top's own script
$(ECO1_TOP)/1_synth.v: $(ECO1_SOURCE)/applied $(ECO1_STAMPS)/synth.sha256 $(KIT)/kit.tcl
	$(eco1_links)
	@echo "fec_top_eco1 synth"
	@cd $(ECO1) && FLOW_LEVEL=fec_top FLOW_RTL="$$(ls rtl/*.v | sort | tr '\n' ' ')" \
	    /usr/bin/time -f "synth %e s %M kB" -o build/fec_top/logs/synth.time \
	    yosys -c flow/synth.tcl > build/fec_top/logs/synth.log 2>&1 \
	    || { tail -n 30 build/fec_top/logs/synth.log; exit 1; }
	@cat $(ECO1_TOP)/logs/synth.time $(ECO1_TOP)/reports/synth_summary.txt

# Netlist change: the frozen and patched RTL before mapping, the patched
# netlist and the routed netlist, compared by flow/eco_cones.py
$(ECO1_TOP)/eco_change.tcl: $(ECO1_TOP)/1_synth.v $(TOP)/final.v $(LANE)/fec_lane_slow.lib \
        $(ECO1_STAMPS)/change.sha256
	@mkdir -p $(ECO1_NETLISTS)
	ECO_NETLIST_KIND=rtl ECO_NETLIST_INPUT=rtl ECO_NETLIST_OUTPUT=$(ECO1_NETLISTS)/frozen_rtl.json \
	    yosys -q -c flow/eco_netlists.tcl > $(ECO1_NETLISTS)/frozen_rtl.log 2>&1
	ECO_NETLIST_KIND=rtl ECO_NETLIST_INPUT=$(ECO1_SOURCE)/rtl ECO_NETLIST_OUTPUT=$(ECO1_NETLISTS)/patched_rtl.json \
	    yosys -q -c flow/eco_netlists.tcl > $(ECO1_NETLISTS)/patched_rtl.log 2>&1
	ECO_NETLIST_KIND=netlist ECO_NETLIST_INPUT=$(ECO1_TOP)/1_synth.v ECO_NETLIST_OUTPUT=$(ECO1_NETLISTS)/patched.json \
	    yosys -q -c flow/eco_netlists.tcl > $(ECO1_NETLISTS)/patched.log 2>&1
	ECO_NETLIST_KIND=netlist ECO_NETLIST_INPUT=$(TOP)/final.v ECO_NETLIST_OUTPUT=$(ECO1_NETLISTS)/routed.json \
	    yosys -q -c flow/eco_netlists.tcl > $(ECO1_NETLISTS)/routed.log 2>&1
	python3 flow/eco_cones.py --frozen-generic $(ECO1_NETLISTS)/frozen_rtl.json \
	    --patched-generic $(ECO1_NETLISTS)/patched_rtl.json --patched $(ECO1_NETLISTS)/patched.json \
	    --routed $(ECO1_NETLISTS)/routed.json --liberty $$(sed -n 's/^set kit(cell_lib,slow) //p' $(KIT)/kit.tcl) \
	    --output $@ --report $(ECO1_TOP)/reports/eco_change.txt
	@grep -v "^cells \|^new \|^changed " $(ECO1_TOP)/reports/eco_change.txt

# The top's chains as its stitching stage wrote them
$(TOP)/reports/scan_chains.txt: $(TOP)/3_stitch.odb
	@test -f $@

# Netlist change, placement, clock, scan and routing on the release's database
$(ECO1_TOP)/5_route.odb: $(ECO1_TOP)/eco_change.tcl $(TOP)/final.odb $(TOP)/reports/scan_chains.txt \
        $(LANE_VIEWS) $(ECO1_STAMPS)/route.sha256
	@ln -sfn ../fec_top_release/final.odb $(ECO1_TOP)/0_release.odb
	$(call eco1_stage,eco1,,flow/fec_top_eco1.tcl)
	@cat $(ECO1_TOP)/reports/eco1.txt

# Extraction by the top's ECO stage, then the repair of the ECO's endpoints
$(ECO1_TOP)/5_eco.odb: $(ECO1_TOP)/5_route.odb $(ECO1_STAMPS)/repair.sha256
	$(call eco1_stage,eco1_extract,FLOW_EXTRACT=1,flow/eco.tcl)
	$(call eco1_stage,eco1_repair,,flow/fec_top_eco1_repair.tcl)
	@cat $(ECO1_TOP)/reports/eco1_repair.txt

# Antennas, fill and the views, as the top's final stage makes them
$(ECO1_TOP)/final.odb $(ECO1_TOP)/final.def $(ECO1_TOP)/final.v &: $(ECO1_TOP)/5_eco.odb $(ECO1_STAMPS)/final.sha256
	$(call eco1_stage,final,,flow/fec_top_eco1_final.tcl)

$(ECO1_TOP)/final.gds: $(ECO1_TOP)/final.def $(LANE)/final.gds $(ECO1_STAMPS)/stream.sha256
	$(call stream,$(ECO1_TOP),$(abspath $(LANE)/fec_lane.lef),$(LANE)/final.gds)

$(ECO1_TOP)/reports/final.png: $(ECO1_TOP)/final.def $(LANE)/fec_lane.lef $(ECO1_STAMPS)/picture.sha256
	@klayout -b -r flow/eco_picture.py -rd layout=$(ECO1_TOP)/final.def -rd picture=$@ \
	    -rd lefs="$$(cat $(KIT)/lefs.txt) $(abspath $(LANE)/fec_lane.lef)" -rd width=1600 \
	    -rd added=$(ECO1_TOP)/reports/eco1_added.txt > $(ECO1_TOP)/logs/picture.log 2>&1 \
	    || { cat $(ECO1_TOP)/logs/picture.log; exit 1; }

clean-eco1:
	rm -rf $(ECO1)

# Frozen table of the ECO's sign-off, from the ECO stage's reports. The
# committed table must be the one that the stage's lists give.
ECO1_FROZEN = python3 flow/eco_frozen.py --change $(ECO1_TOP)/reports/eco_change.txt \
    --removed $(ECO1_TOP)/reports/eco1_removed.txt --report $(ECO1_TOP)/reports/eco1.txt --start $(TOP)/final.odb

.PHONY: eco1-frozen check-eco1-frozen signoff-eco1 signoff-eco1-layout-checks signoff-eco1-parasitic-checks \
        signoff-bench-eco1

eco1-frozen: $(ECO1_TOP)/5_route.odb
	$(ECO1_FROZEN) --output signoff/fec_top_eco1.frozen.toml

check-eco1-frozen: $(ECO1_TOP)/5_route.odb
	@mkdir -p build/checks
	@$(ECO1_FROZEN) --output build/checks/fec_top_eco1.frozen.toml
	@cmp -s build/checks/fec_top_eco1.frozen.toml signoff/fec_top_eco1.frozen.toml \
	    || { echo "FAIL eco1 frozen: signoff/fec_top_eco1.frozen.toml differs from the ECO stage's lists (make eco1-frozen)"; exit 1; }
	@echo "ok   eco1 frozen: signoff/fec_top_eco1.frozen.toml matches the ECO stage's lists"

# Sign-off of the ECO, and the own checks on its layout
signoff-eco1: $(ECO1_TOP)/final.gds $(ECO1_TOP)/reports/final.png signoff-lane
	@mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/fec_top_eco1; status=0; \
	signoff run signoff/fec_top_eco1.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fec_top_eco1 || status=1; \
	echo $$status > $(SIGNOFF_STATUS)/fec_top_eco1

ECO1_CHECK_VARIABLES := OWNCHECK=build/owncheck_eco1 SCAN=build/scan_eco1 FLAT=build/flat_eco1 \
    FOURSTATE_TOP_NETLIST=$(ECO1_TOP)/final.v FOURSTATE_LANE_NETLIST=$(LANE)/final.v \
    TM2_GDS=$(ECO1_TOP)/final.gds ANTENNA_GDS=$(ECO1_TOP)/final.gds ANTENNA_OUT=build/checks/antenna_eco1 \
    SCAN_TOP_DB=$(ECO1_TOP)/final.odb SCAN_TOP_NETLIST=$(ECO1_TOP)/final.v SCAN_TOP_REPORTS=$(ECO1_TOP)/reports \
    SCAN_LANE_DB=$(LANE)/final.odb SCAN_LANE_NETLIST=$(LANE)/final.v \
    TOP_PLACED=$(ECO1_TOP)/final.odb \
    CLOCK_SLEW_TOP_DB=$(ECO1_TOP)/final.odb CLOCK_SLEW_TOP_SPEF="$(call clock_slew_spef,fec_top_eco1)" \
    FLAT_TOP_NETLIST=$(ECO1_TOP)/final.v FLAT_TOP_SPEF=build/signoff/fec_top_eco1/parasitics \
    FLAT_TOP_FIGURES=build/signoff/fec_top_eco1/report.json FLAT_SIGNOFF_TOP=fec_top_eco1
ECO1_LAYOUT_CHECKS := check-fourstate-netlists check-tm2-spacing scan-shift-top check-floorplan-top \
    check-floorplan-faults-top check-antenna-strict check-eco1-frozen
ECO1_PARASITIC_CHECKS := check-clock-slew-top check-flat check-flat-platform check-flat-fill

define eco1_checks
	@mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/$(1); status=0; \
	for check in $(2); do \
	    $(MAKE) --no-print-directory $$check $(ECO1_CHECK_VARIABLES) || { echo "FAIL $$check (ECO)"; status=1; }; \
	done; \
	echo $$status > $(SIGNOFF_STATUS)/$(1)
endef

signoff-eco1-layout-checks: $(ECO1_TOP)/final.gds
	$(call eco1_checks,eco1_layout_checks,$(ECO1_LAYOUT_CHECKS))

signoff-eco1-parasitic-checks: signoff-eco1
	$(call eco1_checks,eco1_parasitic_checks,$(ECO1_PARASITIC_CHECKS))

# The ECO's lock, design and bench on the patched copy, for CI
signoff-bench-eco1: $(ECO1_SOURCE)/applied
	$(SIGNOFF) run signoff/fec_top_eco1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff_fec_top_eco1_bench
