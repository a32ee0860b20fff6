LEVEL ?= wmv_asap7
PNR ?= openroad -no_init -exit
VIEWER ?= openroad -no_init -exit
KLAYOUT ?= klayout
PYTHON ?= python3
THREADS ?= 8

LEVEL_DIR ?= build/$(LEVEL)
PLACE_DIR := $(LEVEL_DIR)/place
CTS_DIR := $(LEVEL_DIR)/cts
ROUTE_DIR := $(LEVEL_DIR)/route
ECO_DIR := $(LEVEL_DIR)/eco
RECOVER_DIR := $(LEVEL_DIR)/recover
FINAL_DIR := $(LEVEL_DIR)/final
REPORT_DIR := $(LEVEL_DIR)/reports
LOG_DIR := $(LEVEL_DIR)/logs
STRAP_LAYERS_wmv_asap7 := M8 M9 V8
STRAP_LAYERS_wmv_asap7_1200 := M8 M9 V8
STRAP_LAYERS_wmv_ihp := TopMetal1 TopMetal2 TopVia1 TopVia2
STRAP_LAYERS_wmv_ihp_spares := TopMetal1 TopMetal2 TopVia1 TopVia2
NETLIST ?= $(LEVEL_DIR)/synth/wmv.v
FLOW_SDC ?= constraints/wmv.sdc

COMMON := flow/scripts/load.tcl flow/scripts/scan.tcl flow/$(LEVEL)/setup.tcl
FLOORPLAN_INPUTS := $(NETLIST) $(FLOW_SDC) flow/pin_order.txt $(COMMON) flow/scripts/floorplan.tcl \
  $(wildcard flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/pdn.tcl flow/$(LEVEL)/tracks.tcl)
PLACE_INPUTS := $(FLOW_SDC) $(COMMON) flow/$(LEVEL)/place.tcl

ROUTE_INPUTS := $(PLACE_INPUTS) flow/scripts/extract.tcl flow/scripts/clock_report.tcl flow/$(LEVEL)/clock.tcl flow/$(LEVEL)/route.tcl

export LEVEL THREADS NETLIST FLOW_SDC PLACE_DIR CTS_DIR ROUTE_DIR ECO_DIR RECOVER_DIR FINAL_DIR REPORT_DIR

# STAMPS
# A stage is redone when the content of its inputs changes: its stamp holds the checksum of the
# inputs and is rewritten only when that checksum changes, so dates alone start nothing.
define write_stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(sort $(1)); echo "$(2)"; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE floorplan place-gp clone place picture check-floorplan check-place check-selftest
.PHONY: cts global-route route eco recover gds layout route-picture
FORCE:

$(PLACE_DIR)/floorplan.md5: $(NETLIST) FORCE
	$(call write_stamp,$(FLOORPLAN_INPUTS),$(LEVEL))

$(PLACE_DIR)/gp.md5: $(PLACE_DIR)/floorplan.odb FORCE
	$(call write_stamp,$(PLACE_DIR)/floorplan.def $(PLACE_INPUTS) flow/scripts/global_place.tcl flow/scripts/spares.tcl,$(LEVEL))

$(PLACE_DIR)/clone.md5: $(PLACE_DIR)/gp.odb FORCE
	$(call write_stamp,$(PLACE_DIR)/gp.def $(PLACE_INPUTS) flow/scripts/clone.tcl,$(LEVEL))

$(PLACE_DIR)/placed.md5: $(PLACE_DIR)/clone.odb FORCE
	$(call write_stamp,$(PLACE_DIR)/clone.def $(PLACE_INPUTS) flow/scripts/detail_place.tcl,$(LEVEL))

$(CTS_DIR)/cts.md5: $(PLACE_DIR)/placed.odb FORCE
	$(call write_stamp,$(PLACE_DIR)/placed.def $(ROUTE_INPUTS) flow/scripts/cts.tcl,$(LEVEL))

$(ROUTE_DIR)/grt.md5: $(CTS_DIR)/cts.odb FORCE
	$(call write_stamp,$(CTS_DIR)/cts.def $(ROUTE_INPUTS) flow/scripts/global_route.tcl,$(LEVEL))

$(ROUTE_DIR)/routed.md5: $(ROUTE_DIR)/grt.odb FORCE
	$(call write_stamp,$(ROUTE_DIR)/grt.def $(ROUTE_INPUTS) flow/scripts/detail_route.tcl,$(LEVEL))

$(ECO_DIR)/eco.md5: $(ROUTE_DIR)/routed.odb FORCE
	$(call write_stamp,$(ROUTE_DIR)/routed.def $(ROUTE_INPUTS) flow/scripts/eco.tcl flow/$(LEVEL)/eco.tcl,$(LEVEL))

# A level with recovery settings returns SLVT logic to LVT after the ECO, and its final stage reads that database.
RECOVER_SETTINGS := $(wildcard flow/$(LEVEL)/recover.tcl)
FINAL_SOURCE := $(if $(RECOVER_SETTINGS),$(RECOVER_DIR)/recover,$(ECO_DIR)/eco)

$(RECOVER_DIR)/recover.md5: $(ECO_DIR)/eco.odb FORCE
	$(call write_stamp,$(ECO_DIR)/eco.def $(ROUTE_INPUTS) flow/scripts/recover.tcl $(RECOVER_SETTINGS),$(LEVEL))

# A level with fill settings gets metal fill in its GDS; the others keep the stamp that they had without it.
FILL_SETTINGS := $(wildcard flow/$(LEVEL)/fill.toml)
FILL_INPUTS := $(if $(FILL_SETTINGS),$(FILL_SETTINGS) flow/scripts/metal_fill.py)

$(FINAL_DIR)/final.md5: $(FINAL_SOURCE).odb FORCE
	$(call write_stamp,$(FINAL_SOURCE).def $(COMMON) flow/$(LEVEL)/route.tcl flow/$(LEVEL)/gds.tcl flow/scripts/final.tcl flow/scripts/merge_gds.py $(FILL_INPUTS),$(LEVEL))

# STAGES
define run_stage
	@mkdir -p $(PLACE_DIR) $(REPORT_DIR) $(LOG_DIR)
	$(2) $(PNR) flow/scripts/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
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

$(CTS_DIR)/cts.odb: $(CTS_DIR)/cts.md5
	$(call run_stage,cts)

$(ROUTE_DIR)/grt.odb: $(ROUTE_DIR)/grt.md5
	$(call run_stage,global_route)

$(ROUTE_DIR)/routed.odb: $(ROUTE_DIR)/routed.md5
	$(call run_stage,detail_route)

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.md5
	$(call run_stage,eco)

# Leakage at the typical and slow corners, before and after, goes beside the stage's own figures.
$(RECOVER_DIR)/recover.odb: $(RECOVER_DIR)/recover.md5
	$(call run_stage,recover)
	rm -f $(REPORT_DIR)/recover_leakage.txt
	for stage in eco recover; do \
	  LEAKAGE_ODB=$(LEVEL_DIR)/$$stage/$$stage.odb LEAKAGE_LABEL=$$stage LEAKAGE_REPORT=$(REPORT_DIR)/recover_leakage.txt \
	    $(PNR) flow/scripts/leakage.tcl > $(LOG_DIR)/leakage_$$stage.log 2>&1 || { tail -20 $(LOG_DIR)/leakage_$$stage.log; exit 1; }; \
	done
	cat $(REPORT_DIR)/recover_figures.txt $(REPORT_DIR)/recover_leakage.txt

# The recovery stage's closing check must stop the stage when every swap is kept regardless of the margin. The run
# writes into a folder of its own, so the stage's database stays as it is. It passes only if the swaps were all
# made and the stage ended on that check's message.
RECOVER_SELFTEST_DIR := $(LEVEL_DIR)/recover_selftest
.PHONY: recover-selftest
recover-selftest: $(ECO_DIR)/eco.odb
	test -n "$(RECOVER_SETTINGS)" || { echo "recover-selftest: $(LEVEL) has no recovery settings"; exit 1; }
	rm -rf $(RECOVER_SELFTEST_DIR)
	mkdir -p $(RECOVER_SELFTEST_DIR)
	if RECOVER_DIR=$(RECOVER_SELFTEST_DIR) REPORT_DIR=$(RECOVER_SELFTEST_DIR) RECOVERY_FORCED=1 $(PNR) \
	  flow/scripts/recover.tcl > $(RECOVER_SELFTEST_DIR)/recover.log 2>&1; then \
	  echo "FAIL recover-selftest: the stage passed with every swap forced"; exit 1; \
	fi
	grep -E '^recover: [0-9]+ cells to LVT, 0 swaps undone$$' $(RECOVER_SELFTEST_DIR)/recover.log \
	  || { tail -5 $(RECOVER_SELFTEST_DIR)/recover.log; echo "FAIL recover-selftest: the swaps were not all made"; exit 1; }
	tail -1 $(RECOVER_SELFTEST_DIR)/recover.log | grep -E 'recover: setup -?[0-9.]+ after the swaps, below -?[0-9.]+$$' \
	  || { tail -5 $(RECOVER_SELFTEST_DIR)/recover.log; echo "FAIL recover-selftest: the stage stopped elsewhere"; exit 1; }
	echo "PASS recover-selftest: the closing check stopped the stage"

# The final stage writes the database, DEF and netlist under fixed names, then merges the cells' GDS into the DEF.
# Metal fill is added to the merged GDS alone, in its top cell, so the database and DEF hold no fill.
$(FINAL_DIR)/wmv.gds: $(FINAL_DIR)/final.md5
	$(call run_stage,final,FINAL_SOURCE=$(FINAL_SOURCE).odb)
	$(KLAYOUT) -zz -r flow/scripts/merge_gds.py -rd inputs=$(FINAL_DIR)/gds_inputs.txt > $(LOG_DIR)/merge_gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/merge_gds.log; rm -f $@; exit 1; }
ifneq ($(FILL_SETTINGS),)
	$(KLAYOUT) -zz -r flow/scripts/metal_fill.py -rd settings=$(FILL_SETTINGS) -rd gds=$@ -rd out=$@ -rd top=wmv \
	  > $(LOG_DIR)/metal_fill.log 2>&1 || { tail -20 $(LOG_DIR)/metal_fill.log; rm -f $@; exit 1; }
endif

floorplan: $(PLACE_DIR)/floorplan.odb
place-gp: $(PLACE_DIR)/gp.odb
clone: $(PLACE_DIR)/clone.odb
place: $(PLACE_DIR)/placed.odb
cts: $(CTS_DIR)/cts.odb
global-route: $(ROUTE_DIR)/grt.odb
route: $(ROUTE_DIR)/routed.odb
eco: $(ECO_DIR)/eco.odb
recover: $(RECOVER_DIR)/recover.odb
gds: $(FINAL_DIR)/wmv.gds
layout: gds

# SLACK BY UNIT
# The worst setup slack of each unit's registers and the SLVT share, on a placed stage (gp, clone or placed).
SLACK_STAGE ?= placed
.PHONY: unit-slack
unit-slack: $(PLACE_DIR)/$(SLACK_STAGE).odb
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	SLACK_STAGE=$(SLACK_STAGE) SLACK_STAGE_DIR=$(PLACE_DIR) $(PNR) flow/scripts/unit_slack.tcl \
	  > $(LOG_DIR)/unit_slack_$(SLACK_STAGE).log 2>&1 || { tail -20 $(LOG_DIR)/unit_slack_$(SLACK_STAGE).log; exit 1; }
	head -3 $(REPORT_DIR)/$(SLACK_STAGE)_units.rpt

# PICTURE AND CHECKS
# The picture is drawn by the viewer from the DEF; it stays small enough to be committed.
picture: $(PLACE_DIR)/placed.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PLACE_DIR)/placed.def IMAGE=doc/images/$(LEVEL)_place.png IMAGE_WIDTH=480 \
	  $(VIEWER) flow/scripts/picture.tcl > $(LOG_DIR)/picture.log 2>&1

# The routed picture shows the signal layers; the supply straps above them are hidden.
route-picture: $(FINAL_DIR)/wmv.gds
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL_DIR)/wmv.def IMAGE=doc/images/$(LEVEL)_route.png IMAGE_WIDTH=480 \
	  HIDDEN_LAYERS="$(STRAP_LAYERS_$(LEVEL))" $(VIEWER) flow/scripts/picture.tcl > $(LOG_DIR)/route_picture.log 2>&1

# The unit picture colours the final placement by unit and marks the ports; its log counts the cells of each unit.
PICTURE_DIR ?= build/pictures
.PHONY: unit-picture
unit-picture:
	test -s $(FINAL_DIR)/wmv.gds
	mkdir -p doc/images $(PICTURE_DIR)
	$(KLAYOUT) -zz -r flow/scripts/unit_picture.py -rd inputs=$(FINAL_DIR)/gds_inputs.txt -rd level=$(LEVEL) \
	  -rd image=doc/images/$(LEVEL)_units.png > $(PICTURE_DIR)/$(LEVEL)_units.log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/$(LEVEL)_units.log; exit 1; }
	tail -3 $(PICTURE_DIR)/$(LEVEL)_units.log

# TIMING CORRELATION
# The flow's own endpoint slack on the final layout beside sign-off's, from the last sign-off run of the level.
SIGNOFF_TIMING ?= build/signoff/$(LEVEL)/timing/func
.PHONY: timing-correlation
timing-correlation: $(FINAL_DIR)/wmv.gds
	test -d $(SIGNOFF_TIMING)
	mkdir -p $(LEVEL_DIR)/correlation
	SLACK_DIR=$(LEVEL_DIR)/correlation $(PNR) flow/scripts/slack_dump.tcl > $(LOG_DIR)/slack_dump.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/slack_dump.log; exit 1; }
	$(PYTHON) flow/scripts/correlate.py --level $(LEVEL) --flow $(LEVEL_DIR)/correlation/flow_slack.tsv \
	  --signoff $(SIGNOFF_TIMING) --def $(FINAL_DIR)/wmv.def --out $(REPORT_DIR)/timing_correlation.txt

# The gate after global placement must fail on each warning of the setup check that it reads, in the singular and
# the plural, and pass a log without them (flow/scripts/log_check_selftest.sh).
.PHONY: log-check-selftest
log-check-selftest:
	flow/scripts/log_check_selftest.sh flow/scripts/log_check.sh $(LEVEL_DIR)/log_check_selftest

# The floorplan check in CI reads the floorplan and the globally placed design with its chains.
check-floorplan: $(PLACE_DIR)/gp.odb
	CHECK_STAGE=floorplan DEF_FILE=$(PLACE_DIR)/floorplan.def $(VIEWER) checks/placed_design.tcl > $(LOG_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|PASS)|rror' $(LOG_DIR)/check_floorplan.log; exit 1; }
	CHECK_STAGE=gp DEF_FILE=$(PLACE_DIR)/gp.def $(VIEWER) checks/placed_design.tcl > $(LOG_DIR)/check_gp.log 2>&1 \
	  || { grep -E '^(FAIL|PASS)|rror' $(LOG_DIR)/check_gp.log; exit 1; }
	grep -hE '^(FAIL|PASS)' $(LOG_DIR)/check_floorplan.log $(LOG_DIR)/check_gp.log

# The final layout: pins, layers, chains and the SLVT share; its utilization is reported, not judged.
.PHONY: check-final
check-final: $(FINAL_DIR)/wmv.gds
	CHECK_STAGE=final DEF_FILE=$(FINAL_DIR)/wmv.def CHAIN_REPORT=$(REPORT_DIR)/scan_chains.txt $(VIEWER) checks/placed_design.tcl > $(LOG_DIR)/check_final.log 2>&1 \
	  || { grep -E '^(FAIL|PASS)|rror' $(LOG_DIR)/check_final.log; exit 1; }
	grep -E '^(FAIL|PASS|NOTE)' $(LOG_DIR)/check_final.log

check-place: $(PLACE_DIR)/placed.odb
	CHECK_STAGE=placed DEF_FILE=$(PLACE_DIR)/placed.def $(VIEWER) checks/placed_design.tcl > $(LOG_DIR)/check_placed.log 2>&1 \
	  || { grep -E '^(FAIL|PASS)|rror' $(LOG_DIR)/check_placed.log; exit 1; }
	grep -E '^(FAIL|PASS)' $(LOG_DIR)/check_placed.log

# Each check must fail on a DEF spoilt in the way that it guards against.
check-selftest: $(PLACE_DIR)/placed.odb
	VIEWER="$(VIEWER)" $(PYTHON) checks/selftest.py $(LEVEL) $(PLACE_DIR)/floorplan.def $(PLACE_DIR)/placed.def $(LEVEL_DIR)/checks

# PORT REFERENCE
# The port paths of the final layout with the budgets' reference register as the flow picked it before wires, and
# as sign-off picks it at each corner. It reads the final layout as it is.
REFERENCE_DIR ?= $(LEVEL_DIR)/reference
.PHONY: port-reference
port-reference:
	test -s $(FINAL_DIR)/wmv.odb
	mkdir -p $(REPORT_DIR) $(LOG_DIR)
	REFERENCE_DIR=$(REFERENCE_DIR) REFERENCE_REPORT=$(REPORT_DIR)/port_reference.txt $(PNR) flow/scripts/port_reference.tcl \
	  > $(LOG_DIR)/port_reference.log 2>&1 || { tail -20 $(LOG_DIR)/port_reference.log; exit 1; }
	cat $(REPORT_DIR)/port_reference.txt
