# HAND-OFF VIEWS
VIEWS_DIR = $(LEVEL_DIR)/views
VIEWS_WORK = build/views_work/$(LEVEL)
VIEWS_COMMITTED = views/$(LEVEL)
VIEWS_CONSTRAINTS = constraints/integration/$(LEVEL)
VIEWS_SDC ?= constraints/wmv.sdc
# The Liberty check times the models in the layout tool's own session (VIEW_TIMER). The SDC check runs sign-off's
# constraints, whose helper reads the timer's clock arrivals, so it runs in OpenSTA, the timer that sign-off uses:
# in the layout tool's session the same constraints read port slack up to 30 ps apart from sign-off's.
STA ?= sta

# KIT SETTINGS
# Keyed by kit, not level, so that a grade takes the settings of its kit.

# Library units and the decimals of resolved times
VIEWS_UNITS_asap7 := ps fF 1
VIEWS_UNITS_ihp := ns pF 3
VIEWS_UNITS = $(VIEWS_UNITS_$(KIT))

# Layer of the supply pins that the chip's grid joins
VIEWS_SUPPLY_LAYER_asap7 := M9
VIEWS_SUPPLY_LAYER_ihp := TopMetal2
VIEWS_SUPPLY_LAYER = $(VIEWS_SUPPLY_LAYER_$(KIT))

# Largest difference in port slack, in library units, between a Liberty view and the routed design's own timing, and
# between the integration constraints and sign-off's: a quarter of the specification's hold uncertainty (8 ps and
# 50 ps), so that an error of the views leaves most of that margin to the chip.
VIEWS_TOLERANCE_asap7 := 2
VIEWS_TOLERANCE_ihp := 0.0125
VIEWS_TOLERANCE = $(VIEWS_TOLERANCE_$(KIT))

VIEW_FILES := wmv.gds wmv.v wmv_lvs.v wmv.lef wmv_slow.lib wmv_fast.lib wmv_slow.spef wmv_fast.spef \
  wmv_func.sdc wmv_shift.sdc wmv_pins.csv
VIEWS_FINAL = $(addprefix $(FINAL_DIR)/,wmv.odb wmv.def wmv.v wmv.gds)
VIEWS_KIT_FILES = flow/scripts/views_load.tcl flow/$(LEVEL)/setup.tcl flow/$(LEVEL)/route.tcl
# A variant of the level (an ECO) names its views and its make target in them.
VIEWS_NAME ?= $(LEVEL)
VIEWS_TARGET ?= views
VIEWS_SESSION = LEVEL=$(LEVEL) THREADS=$(THREADS) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_NAME=$(VIEWS_NAME) \
  VIEWS_TARGET=$(VIEWS_TARGET)

.PHONY: views views-check views-selftest views-commit

# SNAPSHOT
# The views read a copy of the final layout, taken again when its content changes. The layout's own targets are no
# prerequisites, so that building the views never rebuilds the layout.
$(VIEWS_WORK)/final.md5: FORCE
	@test -n "$(word 3,$(VIEWS_UNITS))" -a -n "$(VIEWS_SUPPLY_LAYER)" -a -n "$(VIEWS_TOLERANCE)" \
	  || { echo "views: no view settings for kit '$(KIT)' of $(LEVEL)"; exit 1; }
	@for file in $(VIEWS_FINAL); do \
	  test -s $$file || { echo "views: $$file is missing; run make layout LEVEL=$(LEVEL) first"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_WORK)
	@md5sum $(VIEWS_FINAL) | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copies are checked against the sums, in case the layout was rewritten while they were taken.
$(VIEWS_WORK)/snapshot: $(VIEWS_WORK)/final.md5
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_DIR)/wmv.odb $(FINAL_DIR)/wmv.def $(VIEWS_WORK)/
	cp $(FINAL_DIR)/wmv.v $(FINAL_DIR)/wmv.gds $(VIEWS_DIR)/
	md5sum $(VIEWS_WORK)/wmv.odb $(VIEWS_WORK)/wmv.def $(VIEWS_DIR)/wmv.v $(VIEWS_DIR)/wmv.gds | cut -d ' ' -f 1 | cmp -s - $< \
	  || { echo "views: the final layout changed while it was copied; run make views again"; rm -f $<; exit 1; }
	touch $@

$(VIEWS_DIR)/wmv.v $(VIEWS_DIR)/wmv.gds: $(VIEWS_WORK)/snapshot

# EXTRACTION
# Each corner's session extracts the wires and reads the sign-off constraints for the clock arrival at the
# reference registers.
$(VIEWS_DIR)/wmv_%.spef $(VIEWS_WORK)/arrival_%.tcl: $(VIEWS_WORK)/snapshot flow/scripts/views_corner.tcl $(VIEWS_KIT_FILES) $(VIEWS_SDC)
	$(VIEWS_SESSION) VIEW_CORNER=$* VIEWS_SDC=$(VIEWS_SDC) $(PNR) flow/scripts/views_corner.tcl > $(VIEWS_WORK)/corner_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/corner_$*.log; exit 1; }

# INTEGRATION CONSTRAINTS
$(VIEWS_DIR)/wmv_func.sdc $(VIEWS_DIR)/wmv_shift.sdc $(VIEWS_WORK)/model.sdc &: $(VIEWS_WORK)/arrival_slow.tcl \
  $(VIEWS_WORK)/arrival_fast.tcl flow/scripts/views_sdc.tcl
	$(VIEWS_SESSION) VIEWS_SDC=$(VIEWS_SDC) VIEWS_TIME_UNIT=$(word 1,$(VIEWS_UNITS)) VIEWS_LOAD_UNIT=$(word 2,$(VIEWS_UNITS)) \
	  VIEWS_DIGITS=$(word 3,$(VIEWS_UNITS)) tclsh flow/scripts/views_sdc.tcl

# TIMING MODELS
$(VIEWS_DIR)/wmv_%.lib: $(VIEWS_DIR)/wmv_%.spef $(VIEWS_WORK)/model.sdc flow/scripts/views_liberty.tcl $(VIEWS_KIT_FILES)
	$(VIEWS_SESSION) VIEW_CORNER=$* MODEL_SDC=$(VIEWS_WORK)/model.sdc LIBERTY_OUT=$@ $(PNR) flow/scripts/views_liberty.tcl \
	  > $(VIEWS_WORK)/liberty_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/liberty_$*.log; exit 1; }

# ABSTRACT AND LVS NETLIST
$(VIEWS_DIR)/wmv.lef $(VIEWS_DIR)/wmv_lvs.v &: $(VIEWS_WORK)/snapshot flow/scripts/views_layout.tcl $(VIEWS_KIT_FILES)
	$(VIEWS_SESSION) $(PNR) flow/scripts/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/layout.log; exit 1; }

# PIN ORDER
$(VIEWS_DIR)/wmv_pins.csv: $(VIEWS_WORK)/snapshot flow/scripts/views_pins.py
	$(PYTHON) flow/scripts/views_pins.py $(VIEWS_WORK)/wmv.def $@

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

# QA
# The abstract against the final DEF, each Liberty against the routed design's own timing at its corner, and the
# integration constraints against sign-off's on the routed design.
# All three read the copy of the final layout that the views were built from, and views-check builds the views
# again first if the layout has changed since.
VIEWS_LEF_CHECK = $(PYTHON) checks/views/lef_check.py --def $(VIEWS_WORK)/wmv.def --supply-layer $(VIEWS_SUPPLY_LAYER) \
  $$(LEVEL=$(LEVEL) tclsh checks/views/kit_files.tcl lef)
VIEWS_LIBERTY_CHECK = $(PYTHON) checks/views/liberty_check.py --sta "$(VIEW_TIMER)" --level $(LEVEL) --netlist $(VIEWS_DIR)/wmv.v \
  --sdc $(VIEWS_DIR)/wmv_func.sdc --tolerance $(VIEWS_TOLERANCE)

VIEWS_SDC_CHECK = $(PYTHON) checks/views/sdc_check.py --sta "$(STA)" --level $(LEVEL) --netlist $(VIEWS_DIR)/wmv.v \
  --spef-dir $(VIEWS_DIR) --signoff-sdc $(VIEWS_SDC) --tolerance $(VIEWS_TOLERANCE)

views-check: views
	status=0; \
	$(VIEWS_LEF_CHECK) --lef $(VIEWS_DIR)/wmv.lef || status=1; \
	for corner in slow fast; do \
	  $(VIEWS_LIBERTY_CHECK) --corner $$corner --spef $(VIEWS_DIR)/wmv_$$corner.spef --liberty $(VIEWS_DIR)/wmv_$$corner.lib \
	    --work $(VIEWS_WORK)/check_$$corner || status=1; \
	done; \
	$(VIEWS_SDC_CHECK) --views-sdc-dir $(VIEWS_DIR) --work $(VIEWS_WORK)/check_sdc || status=1; \
	exit $$status

# Each check must fail on a copy of the views spoilt in the way that it guards against.
VIEWS_SELFTEST = $(VIEWS_WORK)/selftest

views-selftest: views
	$(PYTHON) checks/views/selftest.py --work $(VIEWS_SELFTEST) --views $(VIEWS_DIR) \
	  --tolerance $(VIEWS_TOLERANCE) --lef-check '$(VIEWS_LEF_CHECK)' \
	  --liberty-check '$(VIEWS_LIBERTY_CHECK) --corner slow --spef $(VIEWS_DIR)/wmv_slow.spef' \
	  --sdc-check '$(VIEWS_SDC_CHECK)'

# The committed LEF, Liberty and integration constraints are copies of checked views.
views-commit: views-check
	mkdir -p $(VIEWS_COMMITTED) $(VIEWS_CONSTRAINTS)
	cp $(VIEWS_DIR)/wmv.lef $(VIEWS_DIR)/wmv_slow.lib $(VIEWS_DIR)/wmv_fast.lib $(VIEWS_COMMITTED)/
	cp $(VIEWS_DIR)/wmv_func.sdc $(VIEWS_DIR)/wmv_shift.sdc $(VIEWS_CONSTRAINTS)/
