# Spare-cell groups of both levels

OPENROAD ?= openroad
PYTHON_EXE ?= python3
SPARES_LANE_DB ?= $(LANE)/final.odb
SPARES_TOP_DB ?= $(TOP)/final.odb
SPARES_LANE_GDS ?= $(LANE)/final.gds
SPARES_TOP_GDS ?= $(TOP)/final.gds
SPARES_PLACED_DB ?= $(LANE)/3_spares.odb
SPARES_FAULT_DB ?= $(SPARES_PLACED_DB)
SPARES_OUT ?= build/checks/spares
SPARES_MAKEFILE := $(firstword $(MAKEFILE_LIST))

.PHONY: check-spares check-spares-lane check-spares-top check-spares-placed check-spares-faults check-spares-gds-fault

# $(1) level, $(2) database, $(3) GDS
# The GDS is checked even when the database fails, so one run shows every miss.
define spare_check
	@mkdir -p $(SPARES_OUT)
	@status=0; \
	SPARES_LEVEL=$(1) SPARES_DB=$(2) SPARES_LIST=$(SPARES_OUT)/$(1).txt SPARES_TREE=1 \
	    $(OPENROAD) -no_init -exit scripts/check_spares.tcl > $(SPARES_OUT)/$(1).log 2>&1 || status=1; \
	grep -v "^OpenROAD \|^Features \|^This program \|^Components " $(SPARES_OUT)/$(1).log; \
	SPARES_LEVEL=$(1) SPARES_GDS=$(3) SPARES_LIST=$(SPARES_OUT)/$(1).txt SPARES_LEFS="$$(cat $(KIT)/lefs.txt)" \
	    $(PYTHON_EXE) scripts/check_spares_gds.py > $(SPARES_OUT)/$(1).gds.log 2>&1 || status=1; \
	cat $(SPARES_OUT)/$(1).gds.log; \
	exit $$status
endef

check-spares-lane:
	$(call spare_check,fec_lane,$(SPARES_LANE_DB),$(SPARES_LANE_GDS))

check-spares-top:
	$(call spare_check,fec_top,$(SPARES_TOP_DB),$(SPARES_TOP_GDS))

# Every lane instance holds the lane's own spares
check-spares:
	@status=0; \
	$(MAKE) -f $(SPARES_MAKEFILE) --no-print-directory check-spares-lane || status=1; \
	$(MAKE) -f $(SPARES_MAKEFILE) --no-print-directory check-spares-top || status=1; \
	lane=$$(sed -n 's/^spare cells in fec_lane: //p' $(SPARES_OUT)/fec_lane.log); \
	top=$$(sed -n 's/^spare cells in fec_top: //p' $(SPARES_OUT)/fec_top.log); \
	lanes=$$(sed -n 's/^macros: .*fec_lane \([0-9]*\).*/\1/p' $(SPARES_OUT)/fec_top.log); \
	if [ -n "$$lane" ] && [ -n "$$top" ] && [ -n "$$lanes" ]; then \
	    echo "spare cells in the block: $$lane in each of $$lanes lanes and $$top at the top, $$((lane * lanes + top)) in all"; \
	fi; \
	exit $$status

# The lane's groups as the spare stage placed them, for CI
check-spares-placed:
	@mkdir -p $(SPARES_OUT)
	SPARES_LEVEL=fec_lane SPARES_DB=$(SPARES_PLACED_DB) SPARES_LIST=$(SPARES_OUT)/placed.txt \
	    $(OPENROAD) -no_init -exit scripts/check_spares.tcl > $(SPARES_OUT)/placed.log 2>&1 \
	    || { grep -v "^OpenROAD \|^Features \|^This program \|^Components " $(SPARES_OUT)/placed.log; exit 1; }
	@grep "^ok\|^spares " $(SPARES_OUT)/placed.log

# The check must fail on a missing spare and on a spare input joined to the
# logic
check-spares-faults:
	mkdir -p $(SPARES_OUT)
	FAULT_SOURCE=$(SPARES_FAULT_DB) FAULT_TARGET=$(SPARES_OUT)/fec_lane.removed.odb FAULT_KIND=removed \
	    FAULT_SPARE='spare_03_nand2_2_*' $(OPENROAD) -no_init -exit scripts/spare_fault.tcl
	! SPARES_LEVEL=fec_lane SPARES_DB=$(SPARES_OUT)/fec_lane.removed.odb SPARES_LIST=$(SPARES_OUT)/removed.txt SPARES_CASES=0 \
	    $(OPENROAD) -no_init -exit scripts/check_spares.tcl > $(SPARES_OUT)/removed.log 2>&1
	grep -q "^FAIL kinds: " $(SPARES_OUT)/removed.log
	grep -q "group 03 has 2 nand2_2, the plan 3" $(SPARES_OUT)/removed.log
	@echo "spare check fails on a removed spare"

	FAULT_SOURCE=$(SPARES_FAULT_DB) FAULT_TARGET=$(SPARES_OUT)/fec_lane.joined.odb FAULT_KIND=joined \
	    FAULT_SPARE='spare_03_nand2_2_*' FAULT_PIN=A $(OPENROAD) -no_init -exit scripts/spare_fault.tcl
	! SPARES_LEVEL=fec_lane SPARES_DB=$(SPARES_OUT)/fec_lane.joined.odb SPARES_LIST=$(SPARES_OUT)/joined.txt SPARES_CASES=0 \
	    $(OPENROAD) -no_init -exit scripts/check_spares.tcl > $(SPARES_OUT)/joined.log 2>&1
	grep -q "^FAIL inputs: " $(SPARES_OUT)/joined.log
	grep -q "spare_03_nand2_2_[0-9]*/A is on .*, not a tielo of group 03" $(SPARES_OUT)/joined.log
	@echo "spare check fails on a spare input joined to the logic"

# The GDS check must fail on a spare one site from where the list puts it
check-spares-gds-fault:
	@mkdir -p $(SPARES_OUT)
	SPARES_LEVEL=fec_lane SPARES_DB=$(SPARES_LANE_DB) SPARES_LIST=$(SPARES_OUT)/routed.txt \
	    $(OPENROAD) -no_init -exit scripts/check_spares.tcl > $(SPARES_OUT)/routed.log 2>&1 || true
	test -s $(SPARES_OUT)/routed.txt
	awk 'NR == 1 {$$3 = sprintf("%.3f", $$3 + 0.48)} {print}' $(SPARES_OUT)/routed.txt > $(SPARES_OUT)/moved.txt
	! SPARES_LEVEL=fec_lane SPARES_GDS=$(SPARES_LANE_GDS) SPARES_LIST=$(SPARES_OUT)/moved.txt SPARES_LEFS="$$(cat $(KIT)/lefs.txt)" \
	    $(PYTHON_EXE) scripts/check_spares_gds.py > $(SPARES_OUT)/moved.log 2>&1
	grep -q "^FAIL gds/instances: 1 of " $(SPARES_OUT)/moved.log
	@echo "spare GDS check fails on a spare one site away"
