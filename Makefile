SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := lane-place

# Thread counts
# OpenROAD's placement and routing give the same result only at the same
# thread count, so each level is pinned to the count that its sign-off run was
# built with: the lane at 8 (r03), the top at 6 (r07). NUM_THREADS serves the
# other tools.
NUM_THREADS ?= 8
export NUM_THREADS
LANE_THREADS ?= 8
TOP_THREADS ?= 6
stage_threads = $(if $(filter fec_top,$(notdir $(1))),$(TOP_THREADS),$(LANE_THREADS))

RTL := $(sort $(wildcard rtl/*.v))
RTL_HEADERS := $(wildcard rtl/*.vh)
LANE_SDC := constraints/fec_lane.func.sdc
TOP_SDC := constraints/fec_top.func.sdc
SDC_SHARED := constraints/fec_environment.sdc

KIT := build/kit
LANE := build/fec_lane
TOP := build/fec_top
# The views' comparison with the routed lane is among them, so that nothing
# reads a view that is optimistic
LANE_VIEWS := $(LANE)/fec_lane.lef $(LANE)/fec_lane_slow.lib $(LANE)/fec_lane_typ.lib $(LANE)/fec_lane_fast.lib \
    $(LANE)/views/compare.txt
STITCH := flow/scan_stitch.tcl

.PHONY: kit lane-synth lane-floorplan lane-gpl lane-spares lane-place lane-cts lane-route lane-final lane-gds lane-abstract \
        lane-eco top-synth top-floorplan top-spares top-place top-cts top-route top-eco top-final top-gds signoff check-kit \
        signoff-lane signoff-top signoff-layout-checks signoff-parasitic-checks \
        ring-feeds check-ring-feeds \
        clean-lane clean-top FORCE

kit: $(KIT)/kit.tcl
lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_pdn.odb
lane-gpl: $(LANE)/3_gpl.odb
lane-spares: $(LANE)/3_spares.odb
lane-place: $(LANE)/3_place.odb $(LANE)/reports/place.png
lane-cts: $(LANE)/4_cts.odb
lane-route: $(LANE)/5_route.odb
lane-eco: $(LANE)/5_eco.odb
lane-final: $(LANE)/final.odb $(LANE)/reports/final.png $(LANE)/reports/spares.png
lane-gds: $(LANE)/final.gds
lane-abstract: $(LANE_VIEWS)
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_pdn.odb
top-spares: $(TOP)/3_spares.odb
top-place: $(TOP)/3_place.odb $(TOP)/reports/place.png
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/5_eco.odb
top-final: $(TOP)/final.odb $(TOP)/reports/final.png $(TOP)/reports/spares.png
top-gds: $(TOP)/final.gds

# Content stamps
# The checkout is laid anew every session, so a stage follows the hash of its
# sources and not their dates. A stamp is rewritten only when the hash changes.
# The temporary name is unique, since several makes can share a stamp in CI.
build/%.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(sources.$(subst /stamps/,.,$*)) > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

sources.kit.kit := flow/kit_setup.tcl
sources.fec_lane.synth := $(RTL) $(RTL_HEADERS) flow/synth.tcl flow/fec_lane.settings.tcl
sources.fec_lane.floorplan := flow/fec_lane.floorplan.tcl flow/common.tcl flow/layer_rc.tcl flow/fec_lane.settings.tcl $(LANE_SDC) $(SDC_SHARED)
sources.fec_lane.scan := flow/scan.tcl
sources.fec_lane.pdn := flow/fec_lane.pdn.tcl
sources.fec_lane.gpl := flow/global_place.tcl
sources.fec_lane.stitch := flow/common.tcl $(wildcard $(STITCH))
sources.fec_lane.spares := flow/spares.tcl flow/common.tcl flow/fec_lane.settings.tcl
sources.fec_lane.place := flow/place.tcl
sources.fec_lane.picture := flow/picture.py
sources.fec_lane.marked := flow/marked_picture.py
sources.fec_lane.cts := flow/cts.tcl flow/common.tcl flow/layer_rc.tcl flow/fec_lane.settings.tcl
sources.fec_lane.route := flow/route.tcl flow/strap_tracks.tcl flow/fec_lane.settings.tcl
sources.fec_lane.eco := flow/eco.tcl flow/strap_tracks.tcl flow/common.tcl flow/layer_rc.tcl flow/fec_lane.settings.tcl
sources.fec_lane.final := flow/final.tcl flow/fec_lane.settings.tcl
sources.fec_lane.stream := flow/stream.py
sources.fec_lane.extract := flow/extract.tcl
sources.fec_lane.abstract := flow/abstract.tcl flow/antenna_figures.tcl
sources.fec_lane.figures := scripts/port_figures.tcl $(LANE_SDC) constraints/fec_lane.shift.sdc $(SDC_SHARED)
sources.fec_lane.correct := scripts/correct_model.py $(SDC_SHARED)
sources.fec_lane.compare := scripts/compare_figures.py
sources.fec_top.synth := $(RTL) $(RTL_HEADERS) flow/synth.tcl flow/fec_top.settings.tcl
sources.fec_top.floorplan := flow/fec_top.floorplan.tcl flow/fec_top.pins.tcl flow/common.tcl flow/layer_rc.tcl flow/fec_top.settings.tcl $(TOP_SDC) $(SDC_SHARED)
sources.fec_top.scan := flow/scan.tcl
sources.fec_top.pdn := flow/fec_top.pdn.tcl
sources.fec_top.gpl := flow/global_place.tcl
sources.fec_top.stitch := flow/common.tcl $(wildcard $(STITCH))
sources.fec_top.spares := flow/spares.tcl flow/common.tcl flow/fec_top.settings.tcl
sources.fec_top.place := flow/place.tcl
sources.fec_top.picture := flow/picture.py
sources.fec_top.marked := flow/marked_picture.py
sources.fec_top.cts := flow/cts.tcl flow/common.tcl flow/layer_rc.tcl flow/fec_top.settings.tcl
sources.fec_top.route := flow/route.tcl flow/strap_tracks.tcl flow/fec_top.settings.tcl
sources.fec_top.eco := flow/eco.tcl flow/strap_tracks.tcl flow/common.tcl flow/layer_rc.tcl flow/fec_top.settings.tcl
sources.fec_top.final := flow/final.tcl flow/fec_top.settings.tcl
sources.fec_top.stream := flow/stream.py

# Stage runners: each writes its log and its time and peak memory
define openroad_stage
	@mkdir -p $(1)/logs
	@echo "$(notdir $(1)) $(2)"
	@FLOW_LEVEL=$(notdir $(1)) FLOW_SDC=$(3) NUM_THREADS=$(call stage_threads,$(1)) $(4) \
	    /usr/bin/time -f "$(2) %e s %M kB" -o $(1)/logs/$(2).time \
	    openroad -no_init -exit -threads $(call stage_threads,$(1)) $(5) > $(1)/logs/$(2).log 2>&1 \
	    || { tail -n 30 $(1)/logs/$(2).log; exit 1; }
	@cat $(1)/logs/$(2).time
endef

define yosys_stage
	@mkdir -p $(1)/logs
	@echo "$(notdir $(1)) synth"
	@FLOW_LEVEL=$(notdir $(1)) FLOW_RTL="$(RTL)" /usr/bin/time -f "synth %e s %M kB" -o $(1)/logs/synth.time \
	    yosys -c flow/synth.tcl > $(1)/logs/synth.log 2>&1 \
	    || { tail -n 30 $(1)/logs/synth.log; exit 1; }
	@cat $(1)/logs/synth.time $(1)/reports/synth_summary.txt
endef

# The same picture with every spare marked
define spares_picture
	@klayout -b -r flow/marked_picture.py -rd layout=$(1)/final.def -rd picture=$(1)/reports/spares.png \
	    -rd lefs="$$(cat $(KIT)/lefs.txt) $(2)" -rd width=$(3) -rd marked=$(1)/reports/spares.txt \
	    > $(1)/logs/picture_spares.log 2>&1 || { cat $(1)/logs/picture_spares.log; exit 1; }
endef

define picture
	@klayout -b -r flow/picture.py -rd layout=$(1)/$(4).def -rd picture=$(1)/reports/$(5).png \
	    -rd lefs="$$(cat $(KIT)/lefs.txt) $(2)" -rd width=$(3) > $(1)/logs/picture_$(5).log 2>&1 \
	    || { cat $(1)/logs/picture_$(5).log; exit 1; }
endef

# Scan chain slot
# Until the stitching script exists, 3_stitch.odb is the global placement as it stands.
define stitch_stage
$(if $(wildcard $(STITCH)),$(call openroad_stage,$(1),stitch,$(2),,$(STITCH)),@echo "$(notdir $(1)) stitch: skipped because $(STITCH) does not exist yet (3_stitch.odb is 3_gpl.odb and the chains stay open)"; cp $(1)/3_gpl.odb $(1)/3_stitch.odb)
endef

# GDS from the final DEF with the kit's layer map, cells and memories
define stream
	@mkdir -p $(1)/logs
	@echo "$(notdir $(1)) stream"
	@/usr/bin/time -f "stream %e s %M kB" -o $(1)/logs/stream.time \
	    klayout -b -r flow/stream.py -rd def_file=$(1)/final.def -rd top=$(notdir $(1)) \
	    -rd lefs="$$(cat $(KIT)/lefs.txt) $(2)" -rd blocks="$(3)" \
	    -rd layer_map=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	    -rd cell_gds=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    -rd memory_folder=$(KIT)/gds -rd output=$(1)/final.gds > $(1)/logs/stream.log 2>&1 \
	    || { tail -n 30 $(1)/logs/stream.log; exit 1; }
	@cat $(1)/logs/stream.time
endef

# Kit
$(KIT)/kit.tcl: build/kit/stamps/kit.sha256
	tclsh flow/kit_setup.tcl $(KIT)

# Lane partition
$(LANE)/1_synth.v: $(LANE)/stamps/synth.sha256 $(KIT)/kit.tcl
	$(call yosys_stage,$(LANE))

$(LANE)/2_floorplan.odb: $(LANE)/1_synth.v $(LANE)/stamps/floorplan.sha256 $(KIT)/kit.tcl
	$(call openroad_stage,$(LANE),floorplan,$(LANE_SDC),,flow/fec_lane.floorplan.tcl)

$(LANE)/2_scan.odb: $(LANE)/2_floorplan.odb $(LANE)/stamps/scan.sha256
	$(call openroad_stage,$(LANE),scan,$(LANE_SDC),,flow/scan.tcl)

$(LANE)/2_pdn.odb: $(LANE)/2_scan.odb $(LANE)/stamps/pdn.sha256
	$(call openroad_stage,$(LANE),pdn,$(LANE_SDC),,flow/fec_lane.pdn.tcl)

$(LANE)/3_gpl.odb: $(LANE)/2_pdn.odb $(LANE)/stamps/gpl.sha256
	$(call openroad_stage,$(LANE),gpl,$(LANE_SDC),,flow/global_place.tcl)

$(LANE)/3_stitch.odb: $(LANE)/3_gpl.odb $(LANE)/stamps/stitch.sha256
	$(call stitch_stage,$(LANE),$(LANE_SDC))

$(LANE)/3_spares.odb: $(LANE)/3_stitch.odb $(LANE)/stamps/spares.sha256
	$(call openroad_stage,$(LANE),spares,$(LANE_SDC),,flow/spares.tcl)
	@cat $(LANE)/reports/spares.reach.txt

$(LANE)/3_place.odb $(LANE)/3_place.def &: $(LANE)/3_spares.odb $(LANE)/stamps/place.sha256
	$(call openroad_stage,$(LANE),place,$(LANE_SDC),,flow/place.tcl)
	@cat $(LANE)/reports/place.summary.txt

$(LANE)/reports/place.png: $(LANE)/3_place.def $(LANE)/stamps/picture.sha256
	$(call picture,$(LANE),,600,3_place,place)

$(LANE)/4_cts.odb: $(LANE)/3_place.odb $(LANE)/stamps/cts.sha256
	$(call openroad_stage,$(LANE),cts,$(LANE_SDC),,flow/cts.tcl)
	@cat $(LANE)/reports/cts.summary.txt

$(LANE)/5_route.odb: $(LANE)/4_cts.odb $(LANE)/stamps/route.sha256
	$(call openroad_stage,$(LANE),route,$(LANE_SDC),,flow/route.tcl)
	@cat $(LANE)/reports/groute.summary.txt $(LANE)/reports/route.txt

$(LANE)/5_eco.odb: $(LANE)/5_route.odb $(LANE)/stamps/eco.sha256
	$(call openroad_stage,$(LANE),eco_extract,$(LANE_SDC),FLOW_EXTRACT=1,flow/eco.tcl)
	$(call openroad_stage,$(LANE),eco,$(LANE_SDC),,flow/eco.tcl)
	@cat $(LANE)/reports/eco.txt

$(LANE)/final.odb $(LANE)/final.def $(LANE)/final.v &: $(LANE)/5_eco.odb $(LANE)/stamps/final.sha256
	$(call openroad_stage,$(LANE),final,$(LANE_SDC),,flow/final.tcl)

$(LANE)/final.gds: $(LANE)/final.def $(LANE)/stamps/stream.sha256
	$(call stream,$(LANE),,)

$(LANE)/reports/final.png: $(LANE)/final.def $(LANE)/stamps/picture.sha256
	$(call picture,$(LANE),,600,final,final)

$(LANE)/reports/spares.png: $(LANE)/final.def $(LANE)/stamps/marked.sha256
	$(call spares_picture,$(LANE),,600)

# Lane views: mk/views.mk

# Top level
$(TOP)/1_synth.v: $(TOP)/stamps/synth.sha256 $(KIT)/kit.tcl
	$(call yosys_stage,$(TOP))

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TOP)/stamps/floorplan.sha256 $(KIT)/kit.tcl \
        $(LANE)/fec_lane.lef $(LANE)/fec_lane_slow.lib $(LANE)/views/compare.txt
	$(call openroad_stage,$(TOP),floorplan,$(TOP_SDC),,flow/fec_top.floorplan.tcl)

$(TOP)/2_scan.odb: $(TOP)/2_floorplan.odb $(TOP)/stamps/scan.sha256
	$(call openroad_stage,$(TOP),scan,$(TOP_SDC),,flow/scan.tcl)

$(TOP)/2_pdn.odb: $(TOP)/2_scan.odb $(TOP)/stamps/pdn.sha256
	$(call openroad_stage,$(TOP),pdn,$(TOP_SDC),,flow/fec_top.pdn.tcl)

$(TOP)/3_gpl.odb: $(TOP)/2_pdn.odb $(TOP)/stamps/gpl.sha256
	$(call openroad_stage,$(TOP),gpl,$(TOP_SDC),,flow/global_place.tcl)

$(TOP)/3_stitch.odb: $(TOP)/3_gpl.odb $(TOP)/stamps/stitch.sha256
	$(call stitch_stage,$(TOP),$(TOP_SDC))

$(TOP)/3_spares.odb: $(TOP)/3_stitch.odb $(TOP)/stamps/spares.sha256
	$(call openroad_stage,$(TOP),spares,$(TOP_SDC),,flow/spares.tcl)
	@cat $(TOP)/reports/spares.reach.txt

$(TOP)/3_place.odb $(TOP)/3_place.def &: $(TOP)/3_spares.odb $(TOP)/stamps/place.sha256
	$(call openroad_stage,$(TOP),place,$(TOP_SDC),,flow/place.tcl)
	@cat $(TOP)/reports/place.summary.txt

$(TOP)/reports/place.png: $(TOP)/3_place.def $(LANE)/fec_lane.lef $(TOP)/stamps/picture.sha256
	$(call picture,$(TOP),$(abspath $(LANE)/fec_lane.lef),1600,3_place,place)

# The tree and the hold repair read the lane's clock latency at both corners
$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(LANE_VIEWS) $(TOP)/stamps/cts.sha256
	$(call openroad_stage,$(TOP),cts,$(TOP_SDC),,flow/cts.tcl)
	@cat $(TOP)/reports/cts.summary.txt

$(TOP)/5_route.odb: $(TOP)/4_cts.odb $(TOP)/stamps/route.sha256
	$(call openroad_stage,$(TOP),route,$(TOP_SDC),,flow/route.tcl)
	@cat $(TOP)/reports/groute.summary.txt $(TOP)/reports/route.txt

$(TOP)/5_eco.odb: $(TOP)/5_route.odb $(TOP)/stamps/eco.sha256
	$(call openroad_stage,$(TOP),eco_extract,$(TOP_SDC),FLOW_EXTRACT=1,flow/eco.tcl)
	$(call openroad_stage,$(TOP),eco,$(TOP_SDC),,flow/eco.tcl)
	@cat $(TOP)/reports/eco.txt

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/5_eco.odb $(TOP)/stamps/final.sha256
	$(call openroad_stage,$(TOP),final,$(TOP_SDC),,flow/final.tcl)

$(TOP)/final.gds: $(TOP)/final.def $(LANE)/final.gds $(TOP)/stamps/stream.sha256
	$(call stream,$(TOP),$(abspath $(LANE)/fec_lane.lef),$(LANE)/final.gds)

$(TOP)/reports/final.png: $(TOP)/final.def $(LANE)/fec_lane.lef $(TOP)/stamps/picture.sha256
	$(call picture,$(TOP),$(abspath $(LANE)/fec_lane.lef),1600,final,final)

$(TOP)/reports/spares.png: $(TOP)/final.def $(LANE)/fec_lane.lef $(TOP)/stamps/marked.sha256
	$(call spares_picture,$(TOP),$(abspath $(LANE)/fec_lane.lef),1600)

# Sign-off
# Each run and each own check goes on after a failure, so that one pass shows
# every miss, and the target fails at the end. With -j2 the lane's sign-off
# runs beside the top's build, and the own checks that read no sign-off
# parasitics beside the top's sign-off. Each part leaves its exit status in
# build/signoff/status. The recipes call make, so even `make -n signoff` runs
# them: never dry-run it.
SIGNOFF_RUN_JOBS ?= 4
# Further flags for both sign-off runs: --record renews runs/signoff.csv from
# this run, --release applies the release bars. Sign-off refuses the two
# together, since a release compares its figures with the record.
SIGNOFF_FLAGS ?=
SIGNOFF_STATUS := build/signoff/status
SIGNOFF_LAYOUT_CHECKS := check-fourstate-netlists check-tm2-spacing scan-shift check-floorplan-routed check-ring-feeds check-antenna-strict \
    check-spares check-spares-faults check-spares-gds-fault
SIGNOFF_PARASITIC_CHECKS := check-clock-slew check-flat check-flat-platform check-flat-fill
SIGNOFF_PARTS := fec_lane fec_top layout_checks parasitic_checks
SIGNOFF_NETLISTS := FOURSTATE_LANE_NETLIST=$(LANE)/final.v FOURSTATE_TOP_NETLIST=$(TOP)/final.v \
    SCAN_LANE_DB=$(LANE)/final.odb SCAN_LANE_NETLIST=$(LANE)/final.v \
    SCAN_TOP_DB=$(TOP)/final.odb SCAN_TOP_NETLIST=$(TOP)/final.v

# $(1) part, $(2) checks
define signoff_checks
	@mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/$(1); status=0; \
	for check in $(2); do \
	    $(MAKE) --no-print-directory $$check $(SIGNOFF_NETLISTS) || { echo "FAIL $$check"; status=1; }; \
	done; \
	echo $$status > $(SIGNOFF_STATUS)/$(1)
endef

signoff-lane: $(LANE)/final.gds $(LANE)/reports/final.png $(LANE)/reports/spares.png $(LANE_VIEWS)
	@mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/fec_lane; status=0; \
	signoff run signoff/fec_lane.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fec_lane || status=1; \
	echo $$status > $(SIGNOFF_STATUS)/fec_lane

signoff-top: $(TOP)/final.gds $(TOP)/reports/final.png $(TOP)/reports/spares.png signoff-lane
	@mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/fec_top; status=0; \
	signoff run signoff/fec_top.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fec_top || status=1; \
	echo $$status > $(SIGNOFF_STATUS)/fec_top

signoff-layout-checks: $(LANE)/final.gds $(TOP)/final.gds
	$(call signoff_checks,layout_checks,$(SIGNOFF_LAYOUT_CHECKS))

signoff-parasitic-checks: signoff-top
	$(call signoff_checks,parasitic_checks,$(SIGNOFF_PARASITIC_CHECKS))

signoff: signoff-lane signoff-top signoff-layout-checks signoff-parasitic-checks
	@status=0; \
	for part in $(SIGNOFF_PARTS); do \
	    result=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null || echo missing); \
	    echo "sign-off part $$part: $$(test "$$result" = 0 && echo pass || echo "FAIL ($$result)")"; \
	    test "$$result" = 0 || status=1; \
	done; \
	exit $$status

# Supply feed points of the top for sign-off, written from its ring
RING_FEEDS = RING_DB=$(TOP)/2_pdn.odb RING_LEFS="$$(cat $(KIT)/lefs.txt) $(LANE)/fec_lane.lef" RING_PITCH=200 \
    openroad -no_init -exit scripts/ring_feeds.tcl

ring-feeds: $(TOP)/2_pdn.odb
	RING_OUTPUT=signoff/fec_top.feeds.toml $(RING_FEEDS)

# The committed feed points must be those of the ring that the flow builds
check-ring-feeds: $(TOP)/2_pdn.odb
	@mkdir -p build/checks
	@RING_OUTPUT=build/checks/fec_top.feeds.toml $(RING_FEEDS) > build/checks/ring_feeds.log 2>&1 \
	    || { tail -n 5 build/checks/ring_feeds.log; exit 1; }
	@cmp -s build/checks/fec_top.feeds.toml signoff/fec_top.feeds.toml \
	    || { echo "FAIL ring feeds: signoff/fec_top.feeds.toml differs from the ring of $(TOP)/2_pdn.odb (make ring-feeds)"; exit 1; }
	@echo "ok   ring feeds: signoff/fec_top.feeds.toml matches the ring of $(TOP)/2_pdn.odb"

# Kit link test
# The withdrawn 2048x64 macro must not link with the flow's libraries, while a
# released one must.
check-kit: $(KIT)/kit.tcl
	@mkdir -p $(KIT)/logs
	@if KIT_NETLIST=tests/kit/withdrawn.v KIT_TOP=kit_withdrawn openroad -no_init -exit tests/kit/link.tcl \
	        > $(KIT)/logs/withdrawn.log 2>&1; then \
	    echo "FAIL withdrawn: RM_IHPSG13_1P_2048x64_c2_bm_bist links"; exit 1; fi
	@grep -q "ORD-2013.*RM_IHPSG13_1P_2048x64_c2_bm_bist not found" $(KIT)/logs/withdrawn.log \
	    || { echo "FAIL withdrawn: link failed for another reason"; tail -n 5 $(KIT)/logs/withdrawn.log; exit 1; }
	@echo "ok   withdrawn: $$(grep ORD-2013 $(KIT)/logs/withdrawn.log)"
	@KIT_NETLIST=tests/kit/released.v KIT_TOP=kit_released openroad -no_init -exit tests/kit/link.tcl \
	    > $(KIT)/logs/released.log 2>&1 \
	    || { echo "FAIL released: RM_IHPSG13_1P_1024x64_c2_bm_bist does not link"; tail -n 5 $(KIT)/logs/released.log; exit 1; }
	@echo "ok   released: $$(grep '^linked' $(KIT)/logs/released.log)"
	@echo "kit link test: 2 passed, 0 failed"

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

-include mk/checks.mk
-include mk/owncheck.mk
-include mk/scan.mk
-include mk/flat.mk
-include mk/views.mk
-include mk/antenna.mk
-include mk/density.mk
-include mk/handoff.mk
-include mk/spares.mk
