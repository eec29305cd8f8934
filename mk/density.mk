# Density of the delivered top
# The block is delivered without fill, and the chip's fill covers it
# (doc/integration.rst, Metal density), so this measures the density and
# counts the deck's markers without judging them.

DENSITY_GDS ?= $(TOP)/final.gds
DENSITY_THREADS ?= 4
DENSITY_OUT ?= build/checks/density

.PHONY: density-report density-report-fault

density-report: $(DENSITY_GDS)
	mkdir -p $(DENSITY_OUT)
	rm -f $(DENSITY_OUT)/density.lyrdb $(DENSITY_OUT)/density.log $(DENSITY_OUT)/summary.txt
	/usr/bin/time -f "density %e s %M kB" -o $(DENSITY_OUT)/density.time \
	    $(KLAYOUT) -b -r $(ANTENNA_DECKS)/density.drc -rd input=$(abspath $(DENSITY_GDS)) -rd topcell=fec_top \
	    -rd report=$(abspath $(DENSITY_OUT)/density.lyrdb) -rd log=$(abspath $(DENSITY_OUT)/density.txt) \
	    -rd threads=$(DENSITY_THREADS) > $(DENSITY_OUT)/density.log 2>&1 || { tail -n 20 $(DENSITY_OUT)/density.log; exit 1; }
	@cat $(DENSITY_OUT)/density.time
	$(PYTHON_EXE) scripts/density_summary.py $(DENSITY_OUT)/density.log $(DENSITY_OUT)/density.lyrdb \
	    --summary $(DENSITY_OUT)/summary.txt

# The summary must fail on a log cut short before the table ends
density-report-fault: $(DENSITY_OUT)/density.log
	head -n 120 $(DENSITY_OUT)/density.log > $(DENSITY_OUT)/cut.log
	! $(PYTHON_EXE) scripts/density_summary.py $(DENSITY_OUT)/cut.log $(DENSITY_OUT)/density.lyrdb
	@echo "density summary fails on a log cut short"
