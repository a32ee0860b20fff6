SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

# LEVELS
LEVELS := wmv_asap7 wmv_ihp
LEVEL ?= wmv_asap7
KIT = $(patsubst wmv_%,%,$(LEVEL))
LEVEL_DIR = build/$(LEVEL)
SYNTH_DIR = $(LEVEL_DIR)/synth

# SOURCES
RTL_COMMON := $(sort $(wildcard rtl/*.sv))
RTL = $(RTL_COMMON) rtl/$(KIT)/wmv_clock_gate.sv
SDC := constraints/wmv.sdc

# TOOLS AND LAYOUT FLOW
include tools/tools.mk
FLOW_SDC := $(SDC)
-include flow/flow.mk

.PHONY: help synth synth-all eqcheck signoff-function early ci ci-level signoff signoff-level versions

help:
	@echo "make synth LEVEL=wmv_asap7|wmv_ihp    synthesis into $(SYNTH_DIR)"
	@echo "make eqcheck LEVEL=.. [EQ_NETLIST=..]   netlist against the RTL"
	@echo "make signoff-function LEVEL=..         sign-off lock, design and bench"
	@echo "make early LEVEL=.. [EARLY_DEF=..]     sign-off early checks on the placed DEF"
	@echo "make ci                                what CI runs, both levels"
	@echo "make signoff                           every level from RTL to sign-off"

# SYNTHESIS
$(SYNTH_DIR)/wmv.v: $(RTL) $(SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(KIT),$(SYNTH_DIR),$(SDC),$(RTL))
	test -s $@

synth: $(SYNTH_DIR)/wmv.v

synth-all:
	for level in $(LEVELS); do $(MAKE) synth LEVEL=$$level; done

# EQUIVALENCE
# The synthesized netlist by default; the layout's netlists through EQ_NETLIST.
EQ_NETLIST ?= $(SYNTH_DIR)/wmv.v
EQ_DIR = $(LEVEL_DIR)/eqcheck

eqcheck: $(SYNTH_DIR)/wmv.v
	$(call prove_equal,$(KIT),$(EQ_NETLIST),$(SYNTH_DIR)/stages,$(EQ_DIR),$(RTL))

versions:
	@$(tool_versions)
