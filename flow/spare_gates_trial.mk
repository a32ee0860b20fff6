# SPARE CLOCK GATES
# A scratch run on its own (make -f flow/spare_gates_trial.mk): it reads the released build and writes only into
# its own folder, so the production layout's stamps and databases stay as they are.
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
include tools/tools.mk

TRIAL_RELEASE ?= /var/cache/wmv/release14/wmv_ihp_spares
TRIAL_DIR ?= /var/cache/wmv/h_trial
TRIAL_ENV := LEVEL=wmv_ihp_spares THREADS=4 FLOW_SDC=constraints/wmv.sdc REPORT_DIR=$(TRIAL_DIR)/reports

.PHONY: spare-gates-trial
spare-gates-trial: $(TRIAL_DIR)/reports/spare_gates_figures.txt

$(TRIAL_DIR)/place/placed.odb: $(TRIAL_RELEASE)/place/placed.odb flow/scripts/spare_gates_trial.tcl
	mkdir -p $(TRIAL_DIR)/place $(TRIAL_DIR)/reports $(TRIAL_DIR)/logs
	$(TRIAL_ENV) PLACE_DIR=$(TRIAL_DIR)/place TRIAL_SOURCE=$< $(PNR) flow/scripts/spare_gates_trial.tcl \
	  > $(TRIAL_DIR)/logs/spare_gates.log 2>&1 || { tail -20 $(TRIAL_DIR)/logs/spare_gates.log; exit 1; }
	tail -1 $(TRIAL_DIR)/logs/spare_gates.log

# The level's tree stage, unchanged, on the trial's placement
$(TRIAL_DIR)/cts/cts.odb: $(TRIAL_DIR)/place/placed.odb
	$(TRIAL_ENV) PLACE_DIR=$(TRIAL_DIR)/place CTS_DIR=$(TRIAL_DIR)/cts $(PNR) flow/scripts/cts.tcl \
	  > $(TRIAL_DIR)/logs/cts.log 2>&1 || { tail -20 $(TRIAL_DIR)/logs/cts.log; exit 1; }

# The same figures on the released tree and on the trial's
$(TRIAL_DIR)/reports/spare_gates_figures.txt: $(TRIAL_DIR)/cts/cts.odb flow/scripts/spare_gates_figures.tcl
	rm -f $@
	for run in release:$(TRIAL_RELEASE) trial:$(TRIAL_DIR); do \
	  label=$${run%%:*}; dir=$${run#*:}; \
	  $(TRIAL_ENV) PLACE_DIR=$(TRIAL_DIR)/place FIGURES_ODB=$$dir/cts/cts.odb \
	    FIGURES_REPORT=$(TRIAL_DIR)/reports/figures_$$label.txt $(PNR) flow/scripts/spare_gates_figures.tcl \
	    > $(TRIAL_DIR)/logs/figures_$$label.log 2>&1 || { tail -20 $(TRIAL_DIR)/logs/figures_$$label.log; exit 1; }; \
	  { echo "== $$label"; cat $(TRIAL_DIR)/reports/figures_$$label.txt $$dir/reports/cts_tree.rpt; \
	    echo "buffers after gates without a tree: $$(grep -c 'behind a new buffer' $$dir/logs/cts.log || true)"; } >> $@; \
	done
	cat $@

# CONTROL
# The released placement through the same stage in this checkout, to see that the released tree comes back as it was.
CONTROL_DIR := $(TRIAL_DIR)/control
.PHONY: spare-gates-control
spare-gates-control:
	mkdir -p $(CONTROL_DIR)/reports $(CONTROL_DIR)/logs
	LEVEL=wmv_ihp_spares THREADS=4 FLOW_SDC=constraints/wmv.sdc REPORT_DIR=$(CONTROL_DIR)/reports \
	  PLACE_DIR=$(TRIAL_RELEASE)/place CTS_DIR=$(CONTROL_DIR)/cts $(PNR) flow/scripts/cts.tcl \
	  > $(CONTROL_DIR)/logs/cts.log 2>&1 || { tail -20 $(CONTROL_DIR)/logs/cts.log; exit 1; }
	diff $(TRIAL_RELEASE)/reports/cts_tree.rpt $(CONTROL_DIR)/reports/cts_tree.rpt
	diff $(TRIAL_RELEASE)/reports/cts_slack.rpt $(CONTROL_DIR)/reports/cts_slack.rpt
	cmp $(TRIAL_RELEASE)/cts/cts.def $(CONTROL_DIR)/cts/cts.def
