SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

# LEVELS
# The released levels, and the grades: further implementations of a released RTL on one kit, at their own clock.
LEVELS := wmv_asap7 wmv_ihp
GRADES := wmv_asap7_1200
# The production layouts: a released RTL laid out anew on one kit, with spare cells for a later metal-only fix.
SPARES := wmv_ihp_spares
# The metal-only ECOs on a production layout: a later release's RTL in the metal and vias of its final layout.
LOCKS := wmv_ihp_spares_eco
LEVEL ?= wmv_asap7
KIT_wmv_asap7_1200 := asap7
KIT_wmv_ihp_spares := ihp
KIT = $(or $(KIT_$(LEVEL)),$(patsubst wmv_%,%,$(LEVEL)))
LEVEL_DIR = build/$(LEVEL)
SYNTH_DIR = $(LEVEL_DIR)/synth

# GRADE
# The 1.2 GHz ASAP7 grade implements release 1.1: the patched copy of the sources that eco/eco.mk writes. The SDC
# reads the grade from WMV_GRADE. Synthesis may use SLVT there, in combinational cells only.
GRADE_wmv_asap7_1200 := 1200
SOURCES_wmv_asap7_1200 := build/eco/src/
SOURCES_STAMP_wmv_asap7_1200 := build/eco/src/applied
ASAP7_VTS_wmv_asap7_1200 := LVT RVT SLVT
SYNTH_DONT_USE_wmv_asap7_1200 := DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_R
WMV_GRADE = $(GRADE_$(LEVEL))
export WMV_GRADE

# IHP PRODUCTION LAYOUT
# Release 1.1's function on IHP, laid out anew in release 1.0's outline with spare cells: the patched copy again.
SOURCES_wmv_ihp_spares := build/eco/src/
SOURCES_STAMP_wmv_ihp_spares := build/eco/src/applied

# RELEASE 1.4 ON THE PRODUCTION LAYOUT
# The configuration lock as a metal-only change on the production layout: release 1.1's copy with the lock's
# patches (eco/lock.mk). Its synthesis gives the netlist that the spares are mapped to and that equivalence reads.
KIT_wmv_ihp_spares_eco := ihp
SOURCES_wmv_ihp_spares_eco := build/lock/src/
SOURCES_STAMP_wmv_ihp_spares_eco := build/lock/src/applied

# SOURCES
RTL_COMMON := $(sort $(wildcard rtl/*.sv))
RTL = $(addprefix $(SOURCES_$(LEVEL)),$(RTL_COMMON) rtl/$(KIT)/wmv_clock_gate.sv)
SDC := constraints/wmv.sdc

# TOOLS AND LAYOUT FLOW
include tools/tools.mk
FLOW_SDC := $(SDC)
# The flow exports its netlist, so it is set here per level, or a level started from another would inherit it.
NETLIST = $(SYNTH_DIR)/wmv.v
-include flow/flow.mk
-include flow/fill_timing.mk
-include checks/sim.mk
-include checks/model_test.mk
-include flow/views.mk
-include eco/eco.mk
-include eco/lock.mk
-include eco/lock_scripts.mk
-include eco/lock_picture.mk
-include checks/drop_in.mk
-include checks/spares.mk
-include checks/selftests.mk

.PHONY: help synth synth-all equivalence signoff-function early ci ci-level signoff signoff-level versions
.PHONY: ci-place ci-layout-check signoff-layout signoff-scripts clone-tables signoff-grade signoff-spares

help:
	@echo "make synth LEVEL=wmv_asap7|wmv_ihp    synthesis into $(SYNTH_DIR)"
	@echo "make equivalence LEVEL=.. [EQ_NETLIST=..]   netlist against the RTL"
	@echo "make signoff-function LEVEL=..         sign-off lock, design, bench and mutants"
	@echo "make early LEVEL=.. [EARLY_DEF=..]     sign-off early checks on the placed DEF (or a netlist)"
	@echo "make log-check-selftest                the placement gate's self-test on spoilt logs"
	@echo "make ci                                what CI runs: the model's unit test, both levels, the grade and the production layout"
	@echo "make model-test [model-test-selftest]  the model's unit test on release 1.0's, 1.1's and 1.4's model"
	@echo "make signoff                           every level from RTL to sign-off: release 1.1's ECO, the grades, the production layout and its metal-only ECO"
	@echo "make signoff-grade                     the grades (wmv_asap7_1200) from RTL to sign-off"
	@echo "make signoff-spares                    the production layout (wmv_ihp_spares) from RTL to sign-off"
	@echo "make lock-signoff-level LEVEL=wmv_ihp_spares   release 1.4: the lock as a metal-only ECO, to sign-off"
	@echo "make eco-layout LEVEL=..               release 1.1: the ECO on release 1.0's final layout"
	@echo "make selftests                         after make signoff: every check's self-test on spoilt inputs"

# SYNTHESIS
# Synthesis is redone when the content of its inputs changes, not their dates (write_stamp of the layout flow).
$(SYNTH_DIR)/synth.md5: $(SOURCES_STAMP_$(LEVEL)) FORCE
	$(call write_stamp,$(RTL) $(SDC) tools/synth.tcl,$(LEVEL) $(ASAP7_VTS) $(SYNTH_DONT_USE))

$(SYNTH_DIR)/wmv.v: $(SYNTH_DIR)/synth.md5
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(KIT),$(SYNTH_DIR),$(SDC),$(RTL))
	test -s $@

synth: $(SYNTH_DIR)/wmv.v

synth-all:
	for level in $(LEVELS); do $(MAKE) synth LEVEL=$$level; done

# EQUIVALENCE
# The synthesized netlist by default; the layout's netlists through EQ_NETLIST.
# A netlist with register clones needs the netlist from before the cloning stage as its base. The base is exported,
# so it is set per level, or a level started from another would inherit the other level's base.
EQ_NETLIST ?= $(SYNTH_DIR)/wmv.v
EQ_BASE = $(LEVEL_DIR)/place/gp.v
EQ_DIR = $(LEVEL_DIR)/equivalence
export EQ_BASE

equivalence: $(SYNTH_DIR)/wmv.v
	$(call prove_equal,$(KIT),$(EQ_NETLIST),$(SYNTH_DIR)/stages,$(EQ_DIR),$(RTL))

# SIGN-OFF
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
SIGNOFF_CORES ?= 4

# Mutants joined lock, design and bench once the testbench passed, and coverage at RTL freeze. The grade's RTL and
# testbench are release 1.1's, whose coverage and mutants its whole sign-off run repeats, so CI runs the first three.
FUNCTION_CHECKS_RELEASED := lock,design,bench,coverage,mutants
FUNCTION_CHECKS_wmv_asap7_1200 := lock,design,bench
FUNCTION_CHECKS_wmv_ihp_spares := lock,design,bench
# Release 1.4's RTL and testbench are new, so CI runs their coverage and mutants too.
FUNCTION_CHECKS_wmv_ihp_spares_eco := lock,design,bench,coverage,mutants
FUNCTION_CHECKS ?= $(if $(FUNCTION_CHECKS_$(LEVEL)),$(FUNCTION_CHECKS_$(LEVEL)),$(FUNCTION_CHECKS_RELEASED))

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out build/signoff_function/$(LEVEL)

# Constraints and taps on a placed DEF, in every mode and corner; on a netlist, constraints without taps.
EARLY_DEF ?= $(LEVEL_DIR)/place/gp.def

early:
	test -s $(EARLY_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(EARLY_DEF) --out build/signoff_early/$(LEVEL)

# LAYOUT HOOKS
# CI takes each level through global placement and runs the floorplan and scan check of the layout flow. These
# name the flow's targets and results.
CI_PLACE_TARGET ?= place-gp
CI_CHECK_TARGET ?= check-floorplan
CI_PLACED_DEF ?= $(LEVEL_DIR)/place/gp.def
CI_PLACED_NETLIST ?= $(LEVEL_DIR)/place/gp.v

ci-place: $(SYNTH_DIR)/wmv.v
	$(MAKE) $(CI_PLACE_TARGET) LEVEL=$(LEVEL)

ci-layout-check: ci-place
	$(MAKE) $(CI_CHECK_TARGET) LEVEL=$(LEVEL)

# CI
# Every step runs, and the last line counts them; any failed step fails the whole. The ECO level's lock, design and
# bench run on the patched copy of the sources.
CI_STEPS_RELEASED := signoff-function eco-signoff-function ci-place ci-layout-check equivalence early
CI_STEPS_wmv_asap7_1200 := signoff-function ci-place ci-layout-check equivalence early
CI_STEPS_wmv_ihp_spares := signoff-function ci-place ci-layout-check equivalence early
# The metal-only ECO needs the production layout's final database, which CI does not build: its RTL is
# synthesized and signed off for function, sign-off's early check reads the synthesized netlist, and equivalence
# proves that netlist equal to the patched RTL.
CI_STEPS_wmv_ihp_spares_eco := signoff-function early equivalence
CI_EARLY_INPUT_wmv_ihp_spares_eco = $(SYNTH_DIR)/wmv.v
CI_EQ_NETLIST_wmv_ihp_spares_eco = $(SYNTH_DIR)/wmv.v
CI_STEPS = $(or $(CI_STEPS_$(LEVEL)),$(CI_STEPS_RELEASED))

ci-level:
	passed=0; failed=0; \
	for step in synth $(CI_STEPS); do \
	  case $$step in \
	    equivalence) words="EQ_NETLIST=$(or $(CI_EQ_NETLIST_$(LEVEL)),$(CI_PLACED_NETLIST))" ;; \
	    early) words="EARLY_DEF=$(or $(CI_EARLY_INPUT_$(LEVEL)),$(CI_PLACED_DEF))" ;; \
	    *) words= ;; \
	  esac; \
	  echo "=== $(LEVEL) $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step LEVEL=$(LEVEL) $$words; then \
	    passed=$$((passed + 1)); echo "=== $(LEVEL) $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $(LEVEL) $$step FAILED after $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	echo "$$passed $$failed" > $(LEVEL_DIR)/ci.count; \
	test $$failed -eq 0

# The levels, the grade and the production layout run side by side, each on three threads, and each prints its
# output when it is done.
CI_THREADS ?= 3
CI_LEVELS = $(LEVELS) $(GRADES) $(SPARES) $(LOCKS)

ci-run-%:
	rm -f build/$*/ci.count
	mkdir -p build/$*
	$(MAKE) --no-print-directory ci-level LEVEL=$* THREADS=$(CI_THREADS) SIGNOFF_CORES=$(CI_THREADS)

ci:
	status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory eco-src || status=1; \
	$(MAKE) --no-print-directory lock-src || status=1; \
	mkdir -p build/model_test; passed=0; failed=0; \
	for step in model-test model-test-selftest log-check-selftest; do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); status=1; fi; \
	done; \
	echo "$$passed $$failed" > build/model_test/ci.count; \
	$(MAKE) --no-print-directory -j $(words $(CI_LEVELS)) --output-sync=recurse $(addprefix ci-run-,$(CI_LEVELS)) || status=1; \
	echo "ci: $$(( ($$(date +%s) - start) / 60 )) min"; \
	cat build/model_test/ci.count $(foreach level,$(CI_LEVELS),build/$(level)/ci.count) | awk '{p += $$1; f += $$2} END {printf "ci: %d passed, %d failed\n", p, f}'; \
	exit $$status

# Whole flow and sign-off of every level, outside CI: the layout to GDS, the hand-off views and their checks, the
# sign-off command, the timing correlation, the equivalence check of the final netlist and the project's own scripts
# (placed design, scan flush, four-state reset).
SIGNOFF_LAYOUT_TARGET ?= layout
SIGNOFF_SCRIPTS_RELEASED := check-place check-final scan-flush reset-x
# The production layout adds the spare checks after every stage and the spare inventory, the drop-in check of its
# views against release 1.1's, and its timing with the metal fill.
SIGNOFF_SCRIPTS_wmv_ihp_spares := $(SIGNOFF_SCRIPTS_RELEASED) check-spares spare-inventory drop-in-check fill-timing
SIGNOFF_SCRIPTS ?= $(or $(SIGNOFF_SCRIPTS_$(LEVEL)),$(SIGNOFF_SCRIPTS_RELEASED))
FINAL_NETLIST ?= $(LEVEL_DIR)/final/wmv.v

signoff-layout: $(SYNTH_DIR)/wmv.v
	$(MAKE) $(SIGNOFF_LAYOUT_TARGET) LEVEL=$(LEVEL)

signoff-scripts:
	$(MAKE) equivalence LEVEL=$(LEVEL) EQ_NETLIST=$(FINAL_NETLIST) EQ_DIR=$(LEVEL_DIR)/equivalence_final
	for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) $$script LEVEL=$(LEVEL) SCAN_NETLIST=$(FINAL_NETLIST) RESET_PLACED_NETLIST=$(FINAL_NETLIST) || exit 1; \
	done

# A whole run records its figures in runs/signoff.csv, which is then committed; SIGNOFF_RECORD= leaves it alone.
SIGNOFF_RECORD ?= --record

signoff-level: signoff-layout
	status=0; \
	$(MAKE) views views-check LEVEL=$(LEVEL) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/$(LEVEL) || status=1; \
	$(MAKE) timing-correlation LEVEL=$(LEVEL) || status=1; \
	$(MAKE) signoff-scripts LEVEL=$(LEVEL) || status=1; \
	exit $$status

# The layouts of both levels are built side by side, each on four threads, since the thread count fixes the result.
# The sign-off runs then follow one level at a time, because each takes most of the machine's memory.
LAYOUT_THREADS ?= 4

layout-run-%:
	$(MAKE) --no-print-directory signoff-layout LEVEL=$* THREADS=$(LAYOUT_THREADS)

# Release 1.1 is an ECO on each level's final database, so its layouts follow release 1.0's.
eco-layout-run-%:
	$(MAKE) --no-print-directory eco-layout LEVEL=$* THREADS=$(LAYOUT_THREADS)

# The grades and the production layout follow side by side, each built on its own thread count, with their
# views, correlation and scripts.
grade-run-%:
	$(MAKE) --no-print-directory signoff-level LEVEL=$* THREADS=$(GRADE_THREADS)

spares-run-%:
	$(MAKE) --no-print-directory signoff-level LEVEL=$* THREADS=$(LAYOUT_THREADS)

signoff:
	status=0; \
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse $(addprefix layout-run-,$(LEVELS)) || status=1; \
	$(MAKE) --no-print-directory eco-src || status=1; \
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse $(addprefix eco-layout-run-,$(LEVELS)) || status=1; \
	for level in $(LEVELS); do \
	  $(MAKE) signoff-level LEVEL=$$level THREADS=$(LAYOUT_THREADS) || status=1; \
	  $(MAKE) eco-signoff-level LEVEL=$$level THREADS=$(LAYOUT_THREADS) || status=1; \
	done; \
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse $(addprefix grade-run-,$(GRADES)) \
	  $(addprefix spares-run-,$(SPARES)) || status=1; \
	$(MAKE) --no-print-directory lock-src || status=1; \
	$(MAKE) --no-print-directory lock-signoff-level LEVEL=$(LOCK_BASE) THREADS=$(LAYOUT_THREADS) || status=1; \
	exit $$status

# A grade is built on eight threads, which fix its layout.
GRADE_THREADS ?= 8

signoff-grade:
	status=0; \
	$(MAKE) --no-print-directory eco-src || status=1; \
	for level in $(GRADES); do \
	  $(MAKE) signoff-level LEVEL=$$level THREADS=$(GRADE_THREADS) || status=1; \
	done; \
	exit $$status

# The production layout alone, from RTL to sign-off with its views and scripts.
signoff-spares:
	status=0; \
	$(MAKE) --no-print-directory eco-src || status=1; \
	for level in $(SPARES); do \
	  $(MAKE) signoff-level LEVEL=$$level THREADS=$(LAYOUT_THREADS) || status=1; \
	done; \
	exit $$status

versions:
	@$(tool_versions)

# The committed copies of the register cloning tables, which the placement stage writes, each placed on the thread
# count that its layout is built on in make signoff.
clone-tables:
	for level in $(LEVELS) $(SPARES); do \
	  $(MAKE) place LEVEL=$$level THREADS=$(LAYOUT_THREADS) && cp build/$$level/reports/clone_table.csv runs/clones/$$level.csv || exit 1; \
	done
	for level in $(GRADES); do \
	  $(MAKE) place LEVEL=$$level THREADS=$(GRADE_THREADS) && cp build/$$level/reports/clone_table.csv runs/clones/$$level.csv || exit 1; \
	done
