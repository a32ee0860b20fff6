LEVEL ?= wmv_asap7
PNR ?= openroad -no_init -exit
VIEWER ?= openroad -no_init -exit
PYTHON ?= python3
THREADS ?= 8

LEVEL_DIR ?= build/$(LEVEL)
PLACE_DIR := $(LEVEL_DIR)/place
REPORT_DIR := $(LEVEL_DIR)/reports
LOG_DIR := $(LEVEL_DIR)/logs
NETLIST ?= $(LEVEL_DIR)/synth/wmv.v
FLOW_SDC ?= constraints/wmv.sdc

COMMON := flow/scripts/load.tcl flow/scripts/scan.tcl flow/$(LEVEL)/setup.tcl
FLOORPLAN_INPUTS := $(NETLIST) $(FLOW_SDC) flow/pin_order.txt $(COMMON) flow/scripts/floorplan.tcl \
  $(wildcard flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/pdn.tcl flow/$(LEVEL)/tracks.tcl)
PLACE_INPUTS := $(FLOW_SDC) $(COMMON) flow/$(LEVEL)/place.tcl

export LEVEL THREADS NETLIST FLOW_SDC PLACE_DIR REPORT_DIR

# STAMPS
# A stage is redone when the content of its inputs changes: its stamp holds the checksum of the
# inputs and is rewritten only when that checksum changes, so dates alone start nothing.
define write_stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(sort $(1)); echo "$(2)"; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE floorplan place-gp clone place picture check-floorplan check-place check-selftest
FORCE:

$(PLACE_DIR)/floorplan.md5: $(NETLIST) FORCE
	$(call write_stamp,$(FLOORPLAN_INPUTS),$(LEVEL))

$(PLACE_DIR)/gp.md5: $(PLACE_DIR)/floorplan.odb FORCE
	$(call write_stamp,$(PLACE_DIR)/floorplan.def $(PLACE_INPUTS) flow/scripts/global_place.tcl,$(LEVEL))

$(PLACE_DIR)/clone.md5: $(PLACE_DIR)/gp.odb FORCE
	$(call write_stamp,$(PLACE_DIR)/gp.def $(PLACE_INPUTS) flow/scripts/clone.tcl,$(LEVEL))

$(PLACE_DIR)/placed.md5: $(PLACE_DIR)/clone.odb FORCE
	$(call write_stamp,$(PLACE_DIR)/clone.def $(PLACE_INPUTS) flow/scripts/detail_place.tcl,$(LEVEL))

# STAGES
define run_stage
	@mkdir -p $(PLACE_DIR) $(REPORT_DIR) $(LOG_DIR)
	$(PNR) flow/scripts/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
endef

$(PLACE_DIR)/floorplan.odb: $(PLACE_DIR)/floorplan.md5
	$(call run_stage,floorplan)

$(PLACE_DIR)/gp.odb: $(PLACE_DIR)/gp.md5
	$(call run_stage,global_place)
	@flow/scripts/log_check.sh $(LOG_DIR)/global_place.log

$(PLACE_DIR)/clone.odb: $(PLACE_DIR)/clone.md5
	$(call run_stage,clone)

$(PLACE_DIR)/placed.odb: $(PLACE_DIR)/placed.md5
	$(call run_stage,detail_place)

floorplan: $(PLACE_DIR)/floorplan.odb
place-gp: $(PLACE_DIR)/gp.odb
clone: $(PLACE_DIR)/clone.odb
place: $(PLACE_DIR)/placed.odb

# PICTURE AND CHECKS
# The picture is drawn by the viewer from the DEF; it stays small enough to be committed.
picture: $(PLACE_DIR)/placed.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PLACE_DIR)/placed.def IMAGE=doc/images/$(LEVEL)_place.png IMAGE_WIDTH=480 \
	  $(VIEWER) flow/scripts/picture.tcl > $(LOG_DIR)/picture.log 2>&1

# The floorplan check in CI reads the floorplan and the globally placed design with its chains.
check-floorplan: $(PLACE_DIR)/gp.odb
	CHECK_STAGE=floorplan DEF_FILE=$(PLACE_DIR)/floorplan.def $(VIEWER) checks/placed_design.tcl > $(LOG_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|PASS)|rror' $(LOG_DIR)/check_floorplan.log; exit 1; }
	CHECK_STAGE=gp DEF_FILE=$(PLACE_DIR)/gp.def $(VIEWER) checks/placed_design.tcl > $(LOG_DIR)/check_gp.log 2>&1 \
	  || { grep -E '^(FAIL|PASS)|rror' $(LOG_DIR)/check_gp.log; exit 1; }
	grep -hE '^(FAIL|PASS)' $(LOG_DIR)/check_floorplan.log $(LOG_DIR)/check_gp.log

check-place: $(PLACE_DIR)/placed.odb
	CHECK_STAGE=placed DEF_FILE=$(PLACE_DIR)/placed.def $(VIEWER) checks/placed_design.tcl > $(LOG_DIR)/check_placed.log 2>&1 \
	  || { grep -E '^(FAIL|PASS)|rror' $(LOG_DIR)/check_placed.log; exit 1; }
	grep -E '^(FAIL|PASS)' $(LOG_DIR)/check_placed.log

# Each check must fail on a DEF spoilt in the way that it guards against.
check-selftest: $(PLACE_DIR)/placed.odb
	VIEWER="$(VIEWER)" $(PYTHON) checks/selftest.py $(LEVEL) $(PLACE_DIR)/floorplan.def $(PLACE_DIR)/placed.def $(LEVEL_DIR)/checks
