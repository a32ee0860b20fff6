SIM_DIR := build/checks_sim
PYTHON ?= python3
# The locked limits that the level's sign-off configuration includes, which a production layout shares with its kit's level.
LIMITS = $(shell sed -n 's/^include = "\(.*\)"$$/\1/p' signoff/$(LEVEL).toml)
clock_period = $(shell $(PYTHON) checks/scan_flush/clock_period.py $(LIMITS) $(1) $(2))

.PHONY: scan-flush scan-flush-selftest reset-x reset-x-selftest

# CELL MODELS
# A run-time copy of the kit's cell models, with a clock-to-output delay on every flop.
CELL_MODELS = $(SIM_DIR)/models/$(KIT)_cells.v
CELL_MODEL_DELAY_NS := 0.01

$(SIM_DIR)/models/%_cells.v: checks/scan_flush/cell_models.py
	$(PYTHON) $< $* $@ $(CELL_MODEL_DELAY_NS)

# SCAN FLUSH
# Every chain of the placed netlist, shifted with both clocks at their shift periods.
SCAN_NETLIST ?= $(LEVEL_DIR)/place/placed.v
SCAN_REPORT ?= $(LEVEL_DIR)/reports/scan_chains.txt
SCAN_WORK ?= $(SIM_DIR)/$(LEVEL)/scan_flush

# $(call scan_flush,NETLIST,REPORT,WORK)
define scan_flush
	clk_ns=$(call clock_period,clk,shift); cfg_ns=$(call clock_period,cfg_clk,shift); \
	{ test -n "$$clk_ns" && test -n "$$cfg_ns" || { echo "no clock periods in $(LIMITS)"; false; }; } && \
	$(PYTHON) checks/scan_flush/run_flush.py --kit $(KIT) --level $(LEVEL) --netlist $(1) --report $(2) \
	  --models $(CELL_MODELS) --work $(3) \
	  -- $(call simulate,$(3)/files.f,scan_flush_tb,+clk_ns=$$clk_ns +cfg_ns=$$cfg_ns)
endef

scan-flush: $(CELL_MODELS)
	@$(call scan_flush,$(SCAN_NETLIST),$(SCAN_REPORT),$(SCAN_WORK))

# Each spoilt copy must fail the flush.
SCAN_SPOILS := swapped_scan_inputs gate_test_enable_low length_off_by_one

scan-flush-selftest: $(CELL_MODELS)
	@failed=0; \
	for case in $(SCAN_SPOILS); do \
	  work=$(SCAN_WORK)_selftest/$$case; \
	  $(PYTHON) checks/scan_flush/spoil.py $$case --kit $(KIT) --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	    --out $$work/input || { failed=1; continue; }; \
	  if ($(call scan_flush,$$work/input/netlist.v,$$work/input/chains.txt,$$work)) > $$work.log 2>&1; then \
	    echo "SELFTEST FAIL $$case: the flush passed"; failed=1; \
	  else \
	    grep -E '^(FAIL|SCAN FLUSH)' $$work.log || true; echo "SELFTEST PASS $$case: the flush failed"; \
	  fi; \
	done; \
	test $$failed -eq 0

# RESET TO KNOWN OUTPUTS
# The RTL with the kit's clock gate, the synthesized netlist and the placed netlist, each from an unknown start.
RESET_WORK ?= $(SIM_DIR)/$(LEVEL)/reset_x
RESET_SYNTH_NETLIST ?= $(SYNTH_DIR)/wmv.v
RESET_PLACED_NETLIST ?= $(LEVEL_DIR)/place/placed.v

# $(call reset_x,NAME,WORK,SOURCES)
define reset_x
	clk_ns=$(call clock_period,clk,func); cfg_ns=$(call clock_period,cfg_clk,func); \
	{ test -n "$$clk_ns" && test -n "$$cfg_ns" || { echo "no clock periods in $(LIMITS)"; false; }; } && \
	$(PYTHON) checks/reset_x/run_reset_x.py --name "$(LEVEL) $(1)" --models $(CELL_MODELS) --work $(2) \
	  --sources $(3) -- $(call simulate,$(2)/files.f,reset_x_tb,+clk_ns=$$clk_ns +cfg_ns=$$cfg_ns)
endef

reset-x: $(CELL_MODELS)
	@failed=0; \
	$(call reset_x,rtl,$(RESET_WORK)/rtl,$(RTL)) || failed=1; \
	$(call reset_x,synthesized,$(RESET_WORK)/synth,$(RESET_SYNTH_NETLIST)) || failed=1; \
	$(call reset_x,placed,$(RESET_WORK)/placed,$(RESET_PLACED_NETLIST)) || failed=1; \
	test $$failed -eq 0

# Each RTL copy with one reset taken away must fail.
RESET_SPOILS := freeze_without_reset log_full_without_reset control_gate_without_reset

reset-x-selftest: $(CELL_MODELS)
	@failed=0; \
	for case in $(RESET_SPOILS); do \
	  work=$(RESET_WORK)_selftest/$$case; \
	  $(PYTHON) checks/reset_x/spoil_rtl.py $$case $$work/rtl $(RTL) || { failed=1; continue; }; \
	  if ($(call reset_x,$$case,$$work,$(addprefix $$work/rtl/,$(notdir $(RTL))))) > $$work.log 2>&1; then \
	    echo "SELFTEST FAIL $$case: the check passed"; failed=1; \
	  else \
	    grep -E '^ *(FAIL|unknown)|^RESET X' $$work.log || true; echo "SELFTEST PASS $$case: the check failed"; \
	  fi; \
	done; \
	test $$failed -eq 0
