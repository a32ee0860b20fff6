# PROJECT SCRIPTS ON THE LOCK'S LAYOUT
# Release 1.4's final netlist, DEF and database against the 1.4 RTL, and against the chains and views of the
# level that it changes. The targets read the built layout as it is and rebuild none of it.
LOCK_RTL = $(addprefix $(LOCK_SRC)/,$(RTL_COMMON) rtl/$(KIT_$(LOCK_LEVEL))/wmv_clock_gate.sv)
LOCK_CHAINS := build/$(LOCK_BASE)/reports/scan_chains.txt
LOCK_SIM_DIR = $(SIM_DIR)/$(LOCK_LEVEL)

.PHONY: lock-equivalence lock-check-place lock-scan-flush lock-reset-x lock-timing-correlation lock-fill-timing
.PHONY: lock-drop-in-check lock-scripts lock-signoff-level

# EQUIVALENCE
# The final netlist keeps the production layout's register clones, so the base of the two-step proof is that
# netlist with each clone folded into its source. The proof runs under the new level, whose synthesis stamp is
# the one that lock-synth wrote: under the base level, make would synthesize the 1.4 RTL again.
LOCK_EQ_DIR := $(LOCK_DIR)/equivalence_final
LOCK_EQ_BASE := $(LOCK_EQ_DIR)_base/wmv.v

lock-equivalence: lock-synth
	test -s $(LOCK_FINAL_DIR)/wmv.v
	mkdir -p $(dir $(LOCK_EQ_BASE))
	$(PYTHON) checks/equivalence/declone.py $(LOCK_FINAL_DIR)/wmv.v $(LOCK_EQ_BASE)
	EQ_BASE=$(LOCK_EQ_BASE) $(MAKE) --no-print-directory equivalence LEVEL=$(LOCK_LEVEL) SYNTH_DIR=$(LOCK_DIR)/synth \
	  EQ_NETLIST=$(LOCK_FINAL_DIR)/wmv.v EQ_DIR=$(LOCK_EQ_DIR) EQ_BASE=$(LOCK_EQ_BASE) RTL="$(LOCK_RTL)"

# PLACED-DESIGN CHECK
# The final-stage check of the production layout on the ECO's DEF, with its settings and its stitching report:
# pins, layers and chains are those of the base level. Utilization is only reported.
lock-check-place:
	test -s $(LOCK_FINAL_DIR)/wmv.def
	test -s $(LOCK_CHAINS)
	mkdir -p $(LOCK_LOG_DIR)
	LEVEL=$(LOCK_BASE) CHECK_STAGE=final DEF_FILE=$(LOCK_FINAL_DIR)/wmv.def CHAIN_REPORT=$(LOCK_CHAINS) \
	  $(VIEWER) checks/placed_design.tcl > $(LOCK_LOG_DIR)/check_final.log 2>&1 \
	  || { grep -E '^(FAIL|PASS|NOTE)|rror' $(LOCK_LOG_DIR)/check_final.log; exit 1; }
	grep -E '^(FAIL|PASS|NOTE)' $(LOCK_LOG_DIR)/check_final.log

# SCAN FLUSH
# The flush fails on a scan flop outside the chains, so the lock register is covered once it is a scan flop.
LOCK_REGISTER_NET := u_register_file.lock
LOCK_SCAN_FLOP := sg13g2_sdfrbpq?_[0-9]+

lock-scan-flush:
	test -s $(LOCK_FINAL_DIR)/wmv.v
	@driver=$$(awk -v RS=';' -v pin='.Q(\\$(LOCK_REGISTER_NET) )' 'index($$0, pin) { print $$2, $$1 }' \
	  $(LOCK_FINAL_DIR)/wmv.v); \
	echo "lock register $(LOCK_REGISTER_NET): $${driver:-no driver}"; \
	test "$$(echo "$$driver" | grep -cxE '[^ ]+ $(LOCK_SCAN_FLOP)')" -eq 1 \
	  || { echo "FAIL lock register: not one scan flop"; exit 1; }
	$(MAKE) --no-print-directory scan-flush LEVEL=$(LOCK_LEVEL) SCAN_NETLIST=$(LOCK_FINAL_DIR)/wmv.v \
	  SCAN_REPORT=$(LOCK_CHAINS) SCAN_WORK=$(LOCK_SIM_DIR)/scan_flush

# FOUR-STATE RESET
lock-reset-x:
	$(MAKE) --no-print-directory reset-x LEVEL=$(LOCK_LEVEL) RTL="$(LOCK_RTL)" RESET_SYNTH_NETLIST=$(LOCK_SYNTH) \
	  RESET_PLACED_NETLIST=$(LOCK_FINAL_DIR)/wmv.v RESET_WORK=$(LOCK_SIM_DIR)/reset_x

# TIMING CORRELATION
# The flow's endpoint slack on the ECO's final database beside the new level's sign-off run, which must have read
# the same final DEF. correlate.py takes the base level's name for the kit's corners.
# ECO_SIGNOFF_TIMING (eco/eco.mk) names that run's timing; with LEVEL=wmv_ihp_spares it is the level's own run.
LOCK_CORRELATION_DIR := $(LOCK_DIR)/correlation

lock-timing-correlation:
	test -s $(LOCK_FINAL_DIR)/wmv.odb
	test -d $(ECO_SIGNOFF_TIMING)
	mkdir -p $(LOCK_CORRELATION_DIR) $(LOCK_LOG_DIR) $(LOCK_REPORT_DIR)
	LEVEL=$(LOCK_BASE) PLACE_DIR=build/$(LOCK_BASE)/place REPORT_DIR=$(LOCK_CORRELATION_DIR) FINAL_DIR=$(LOCK_FINAL_DIR) \
	  SLACK_DIR=$(LOCK_CORRELATION_DIR) $(PNR) flow/scripts/slack_dump.tcl > $(LOCK_LOG_DIR)/slack_dump.log 2>&1 \
	  || { tail -20 $(LOCK_LOG_DIR)/slack_dump.log; exit 1; }
	$(PYTHON) flow/scripts/correlate.py --level $(LOCK_BASE) --flow $(LOCK_CORRELATION_DIR)/flow_slack.tsv \
	  --signoff $(ECO_SIGNOFF_TIMING) --def $(LOCK_FINAL_DIR)/wmv.def --out $(LOCK_REPORT_DIR)/timing_correlation.txt

# METAL FILL IN TIMING
# The base level's fill settings and floor, on the ECO's final layout and its newly drawn fill.
lock-fill-timing:
	$(MAKE) --no-print-directory fill-timing LEVEL=$(LOCK_BASE) FINAL_DIR=$(LOCK_FINAL_DIR)

# DROP-IN CHECK
# The ECO's built views against the committed views of the production layout, which it replaces.
lock-drop-in-check:
	$(MAKE) --no-print-directory drop-in-check LEVEL=$(LOCK_LEVEL) DROP_IN_REFERENCE=$(LOCK_BASE) \
	  DROP_IN_VIEWS=$(LOCK_DIR)/views

# ALL SCRIPTS
# Each script runs whatever the one before it gave, and the last line names the failed ones.
LOCK_SCRIPTS := lock-equivalence lock-check-place lock-scan-flush lock-reset-x lock-timing-correlation lock-fill-timing \
  lock-drop-in-check lock-held-layers lock-mapping-check lock-endpoints

lock-scripts:
	failed=; \
	for script in $(LOCK_SCRIPTS); do \
	  echo "=== $$script"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$script LEVEL=$(LOCK_BASE); then \
	    echo "=== $$script passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "=== $$script FAILED after $$(( $$(date +%s) - start )) s"; failed="$$failed $$script"; \
	  fi; \
	done; \
	test -z "$$failed" || { echo "lock-scripts: failed:$$failed"; exit 1; }

# SIGN-OFF
# The spare check and the spare inventory of the ECO's layout (checks/spares.mk) run under the new level, which
# names its base level and mapping table there. The inventory writes the level's files in runs/spares again.
LOCK_SPARE_SCRIPTS := check-spares-eco spare-inventory

# The correlation runs once, on this run's timing, before the other scripts.
lock-signoff-level: lock-synth lock-layout
	status=0; \
	$(MAKE) --no-print-directory lock-views LEVEL=$(LOCK_BASE) || status=1; \
	signoff run signoff/$(LOCK_LEVEL).toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/$(LOCK_LEVEL) || status=1; \
	$(MAKE) --no-print-directory lock-timing-correlation LEVEL=$(LOCK_BASE) \
	  ECO_SIGNOFF_TIMING=build/signoff/$(LOCK_LEVEL)/timing/func || status=1; \
	$(MAKE) --no-print-directory lock-scripts LEVEL=$(LOCK_BASE) \
	  LOCK_SCRIPTS="$(filter-out lock-timing-correlation,$(LOCK_SCRIPTS))" || status=1; \
	for script in $(LOCK_SPARE_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$script LEVEL=$(LOCK_LEVEL) || status=1; \
	done; \
	exit $$status
