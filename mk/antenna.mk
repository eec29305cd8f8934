# Strict antenna reading of the top's GDS

ANTENNA_GDS ?= $(TOP)/final.gds
ANTENNA_TOP ?= fec_top
ANTENNA_THREADS ?= 4
ANTENNA_OUT ?= build/checks/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
PYTHON_EXE ?= python3
KLAYOUT ?= klayout

.PHONY: check-antenna-strict check-antenna-fault

# The kit's antenna.drc takes a gate as protected once a diode joins its net on
# any layer, so a lane input whose driver the top reaches only on an upper metal
# passes. The copy made here counts each layer's area until a diode is joined at
# or below that layer, and holds every ratio to the limit without a diode. It is
# made from the installed deck on every run, and the run stops if the sed changed
# other lines than the four it must.
check-antenna-strict: $(ANTENNA_GDS)
	mkdir -p $(ANTENNA_OUT)
	rm -f $(ANTENNA_OUT)/strict.drc $(ANTENNA_OUT)/antenna.lyrdb $(ANTENNA_OUT)/summary.txt
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	$(PYTHON_EXE) scripts/check_antenna.py deck $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_OUT)/strict.drc

	/usr/bin/time -f "antenna %e s %M kB" -o $(ANTENNA_OUT)/antenna.time \
	    $(KLAYOUT) -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	    -rd report=$(abspath $(ANTENNA_OUT)/antenna.lyrdb) -rd threads=$(ANTENNA_THREADS) \
	    > $(ANTENNA_OUT)/antenna.log 2>&1 || { tail -n 20 $(ANTENNA_OUT)/antenna.log; exit 1; }
	@cat $(ANTENNA_OUT)/antenna.time

	$(PYTHON_EXE) scripts/check_antenna.py report $(ANTENNA_OUT)/antenna.lyrdb --top $(ANTENNA_TOP) \
	    --summary $(ANTENNA_OUT)/summary.txt

# Fault cases
# plate_420 and upper_diode must fail at a ratio of 420, plate_210 must pass.
# The kit's own deck must pass upper_diode, whose diode only Metal3 joins.
ANTENNA_FAULT := build/checks/antenna/fault
ANTENNA_CASES := $(ANTENNA_FAULT)/antenna_cases.gds
antenna_case = $(MAKE) --no-print-directory check-antenna-strict ANTENNA_GDS=$(ANTENNA_CASES) \
    ANTENNA_TOP=$(1) ANTENNA_OUT=$(ANTENNA_FAULT)/$(1) > $(ANTENNA_FAULT)/$(1).log 2>&1

$(ANTENNA_CASES): tests/cases/antenna/make_antenna_cases.py
	mkdir -p $(@D)
	$(PYTHON_EXE) tests/cases/antenna/make_antenna_cases.py $@

check-antenna-fault: $(ANTENNA_CASES)
	mkdir -p $(ANTENNA_FAULT)/kit
	$(KLAYOUT) -b -r $(ANTENNA_DECKS)/antenna.drc -rd input=$(abspath $(ANTENNA_CASES)) -rd topcell=upper_diode \
	    -rd report=$(abspath $(ANTENNA_FAULT)/kit/antenna.lyrdb) -rd threads=1 \
	    > $(ANTENNA_FAULT)/kit/antenna.log 2>&1 || { tail -n 20 $(ANTENNA_FAULT)/kit/antenna.log; exit 1; }
	$(PYTHON_EXE) scripts/check_antenna.py report $(ANTENNA_FAULT)/kit/antenna.lyrdb --top upper_diode \
	    | tee $(ANTENNA_FAULT)/kit/check.log
	grep -q "^report .*: 31 rules, 0 markers" $(ANTENNA_FAULT)/kit/check.log
	@echo "kit deck passes upper_diode"

	! $(call antenna_case,plate_420)
	grep -A 20 "^report " $(ANTENNA_FAULT)/plate_420.log
	grep -q "^worst 420.00 on Ant.b_Metal2" $(ANTENNA_FAULT)/plate_420.log
	grep -q "^FAIL: 6 markers above" $(ANTENNA_FAULT)/plate_420.log
	@echo "strict deck fails plate_420"

	! $(call antenna_case,upper_diode)
	grep -A 20 "^report " $(ANTENNA_FAULT)/upper_diode.log
	grep -q "^worst 420.00 on Ant.b_Metal2" $(ANTENNA_FAULT)/upper_diode.log
	grep -q "^FAIL: 6 markers above" $(ANTENNA_FAULT)/upper_diode.log
	@echo "strict deck fails upper_diode"

	$(call antenna_case,plate_210) || { cat $(ANTENNA_FAULT)/plate_210.log; exit 1; }
	grep -A 20 "^report " $(ANTENNA_FAULT)/plate_210.log
	grep -q "^worst 210.00 on Ant.b_Metal2" $(ANTENNA_FAULT)/plate_210.log
	@echo "strict deck passes plate_210"
