# METAL FILL IN TIMING
# The final layout is timed on the flow's extraction without and with the fill of its GDS, in each mode. The
# fill is read in as wires of a ground net, which also go into a scratch DEF for sign-off's timing.
# A level's ECO layout is timed with FINAL_DIR=build/LEVEL_eco/final.
FINAL_DIR ?= build/$(LEVEL)/final
FILL_TIMING_DIR ?= $(dir $(FINAL_DIR))fill_timing
FILL_TIMING_MODES ?= func shift
FILL_TIMING_THREADS ?= 4
# A level whose signed-off timing must hold with the fill sets a floor in ns for every slack with fill. The
# production layout keeps 6 ps beyond the uncertainties, the hold allowance that the integration notes promise.
FILL_TIMING_FLOOR_wmv_ihp_spares := 0.006
FILL_TIMING_FLOOR ?= $(FILL_TIMING_FLOOR_$(LEVEL))

.PHONY: fill-timing
fill-timing:
	test -s $(FINAL_DIR)/wmv.odb
	test -s $(FINAL_DIR)/wmv.gds
	test -s flow/$(LEVEL)/fill.toml
	mkdir -p $(FILL_TIMING_DIR)
	$(KLAYOUT) -zz -r flow/scripts/fill_shapes.py -rd settings=flow/$(LEVEL)/fill.toml -rd gds=$(FINAL_DIR)/wmv.gds \
	  -rd top=wmv -rd shapes=$(FILL_TIMING_DIR)/fill_shapes.txt > $(FILL_TIMING_DIR)/fill_shapes.log 2>&1 \
	  || { tail -20 $(FILL_TIMING_DIR)/fill_shapes.log; exit 1; }
	fill_def=$(FILL_TIMING_DIR)/wmv_fill.def; \
	for mode in $(FILL_TIMING_MODES); do \
	  LEVEL=$(LEVEL) FLOW_SDC=$(FLOW_SDC) PLACE_DIR=$(PLACE_DIR) REPORT_DIR=$(FILL_TIMING_DIR) \
	  THREADS=$(FILL_TIMING_THREADS) FINAL_DIR=$(FINAL_DIR) FILL_TIMING_DIR=$(FILL_TIMING_DIR) \
	  SIGNOFF_MODE=$$mode FILL_DEF=$$fill_def $(PNR) flow/scripts/fill_timing.tcl > $(FILL_TIMING_DIR)/$$mode.log 2>&1 \
	    || { tail -20 $(FILL_TIMING_DIR)/$$mode.log; exit 1; }; \
	  fill_def=; \
	done
	{ echo "fill timing of $(FINAL_DIR)"; head -n -1 $(FILL_TIMING_DIR)/fill_shapes.log; \
	  grep -h -m1 '^net capacitance' $(FILL_TIMING_DIR)/$(firstword $(FILL_TIMING_MODES)).log; \
	  for mode in $(FILL_TIMING_MODES); do grep -h '^FILL_TIMING' $(FILL_TIMING_DIR)/$$mode.log; done; } \
	  | tee $(FILL_TIMING_DIR)/summary.txt
	test $$(grep -c '^FILL_TIMING' $(FILL_TIMING_DIR)/summary.txt) -eq $$((4 * $(words $(FILL_TIMING_MODES))))
ifneq ($(FILL_TIMING_FLOOR),)
	awk -v floor=$(FILL_TIMING_FLOOR) '/^FILL_TIMING/ { count++; if ($$10 !~ /^-?[0-9.]+$$/) { print "fill timing: unread line: " $$0; bad++ } \
	  else if ($$10 + 0 < floor) { print "fill timing: " $$2 " " $$3 " " $$4 " with fill " $$10 " ns, below " floor " ns"; bad++ } } \
	  END { if (bad || !count) exit 1; print "fill timing: every slack with fill at or above " floor " ns" }' $(FILL_TIMING_DIR)/summary.txt
endif
