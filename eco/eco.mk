# RELEASE 1.1: FUNCTIONAL ECO ON RELEASE 1.0'S LAYOUTS
# The committed RTL, model and testbench stay those of release 1.0, so that make still rebuilds it. The change is
# held as patches in eco/, applied here to a copy under build/, which the ECO's synthesis, layout stage and
# sign-off configurations read. LEVEL names the base level (wmv_asap7 or wmv_ihp); its ECO level is LEVEL_eco.

ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv rtl/*/*.sv model/*.sv tb/*.sv))
ECO_LEVEL = $(LEVEL)_eco
ECO_LEVEL_DIR = build/$(ECO_LEVEL)
ECO_SYNTH_DIR = $(ECO_LEVEL_DIR)/synth
ECO_RTL = $(patsubst %,$(ECO_SRC)/%,$(RTL))

.PHONY: eco-src eco-synth

# PATCHED COPY
# Redone when the content of the committed sources or the patches changes. patch fails on any hunk that does
# not apply, and then no copy is left behind.
# Both levels read the one copy, so its stamp is written through a file of each make's own.
$(ECO_SRC).md5: FORCE
	@mkdir -p $(dir $@)
	@{ md5sum $(ECO_COPIED) $(ECO_PATCHES); echo eco; } | md5sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO_SRC)/applied: $(ECO_SRC).md5 $(ECO_PATCHES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --batch < $$patch || { rm -rf $(ECO_SRC); exit 1; }; \
	done
	find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | { ! grep .; } || { rm -rf $(ECO_SRC); exit 1; }
	touch $@

eco-src: $(ECO_SRC)/applied

# The ECO of release 1.1 exists for the released levels only; other levels name their own ECOs.
ifneq ($(filter $(LEVEL),$(LEVELS)),)

# SYNTHESIS OF THE PATCHED RTL
$(ECO_SYNTH_DIR)/synth.md5: $(ECO_SRC)/applied FORCE
	$(call write_stamp,$(ECO_RTL) $(SDC) tools/synth.tcl,$(LEVEL))

$(ECO_SYNTH_DIR)/wmv.v: $(ECO_SYNTH_DIR)/synth.md5
	mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(KIT),$(ECO_SYNTH_DIR),$(SDC),$(ECO_RTL))
	test -s $@

eco-synth: $(ECO_SYNTH_DIR)/wmv.v

# PATCH FOR THE LAYOUT
# The registers whose next state changed, and the new logic that feeds them, from the released and the patched
# netlists.
ECO_PATCH_DIR = $(ECO_LEVEL_DIR)/patch
ECO_LEF_asap7 = $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
ECO_LIBERTY_asap7 = $(wildcard $(foreach vt,$(ASAP7_VTS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))
ECO_LEF_ihp = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
ECO_LIBERTY_ihp = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_PATCH_DIR)/patch.tcl: $(SYNTH_DIR)/wmv.v $(ECO_SYNTH_DIR)/wmv.v flow/scripts/eco_cones.py
	mkdir -p $(ECO_PATCH_DIR)
	$(PYTHON) flow/scripts/eco_cones.py --kit $(KIT) --base $(SYNTH_DIR)/wmv.v --new $(ECO_SYNTH_DIR)/wmv.v \
	  --patch $@.new --report $(ECO_PATCH_DIR)/cones.txt --lef $(ECO_LEF_$(KIT)) --liberty $(ECO_LIBERTY_$(KIT))
	mv $@.new $@

# ECO STAGE
# On release 1.0's final database: the new logic in free space, released cells locked, only changed nets routed,
# then repair on the extracted wires with the flow's margins, and fill.
ECO_STAGE_DIR = $(ECO_LEVEL_DIR)/eco
ECO_FINAL_DIR = $(ECO_LEVEL_DIR)/final
ECO_START = $(FINAL_DIR)/wmv.odb
ECO_ENV = PLACE_DIR=$(ECO_LEVEL_DIR)/place REPORT_DIR=$(ECO_LEVEL_DIR)/reports ECO_DIR=$(ECO_STAGE_DIR) \
  FINAL_DIR=$(ECO_FINAL_DIR) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_PATCH_DIR)/patch.tcl ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK)

$(ECO_STAGE_DIR)/eco.md5: $(ECO_PATCH_DIR)/patch.tcl $(FINAL_DIR)/wmv.gds FORCE
	$(call write_stamp,$(ECO_PATCH_DIR)/patch.tcl $(ECO_START) $(ROUTE_INPUTS) flow/scripts/eco_functional.tcl flow/$(LEVEL)/eco.tcl $(wildcard flow/$(LEVEL)/eco_functional.tcl) $(ECO_REPAIR_HOOK),$(LEVEL))

$(ECO_STAGE_DIR)/eco.odb: $(ECO_STAGE_DIR)/eco.md5
	mkdir -p $(ECO_LEVEL_DIR)/reports $(ECO_LEVEL_DIR)/logs
	$(ECO_ENV) $(PNR) flow/scripts/eco_functional.tcl > $(ECO_LEVEL_DIR)/logs/eco_functional.log 2>&1 \
	  || { tail -20 $(ECO_LEVEL_DIR)/logs/eco_functional.log; exit 1; }

# FINAL VIEWS AND GDS
# As for release 1.0: database, DEF and netlists, the merged GDS, and metal fill where the level has it.
$(ECO_FINAL_DIR)/final.md5: $(ECO_STAGE_DIR)/eco.odb FORCE
	$(call write_stamp,$(ECO_STAGE_DIR)/eco.def $(COMMON) flow/$(LEVEL)/route.tcl flow/$(LEVEL)/gds.tcl flow/scripts/final.tcl flow/scripts/merge_gds.py $(FILL_INPUTS),$(LEVEL))

$(ECO_FINAL_DIR)/wmv.gds: $(ECO_FINAL_DIR)/final.md5
	$(ECO_ENV) $(PNR) flow/scripts/final.tcl > $(ECO_LEVEL_DIR)/logs/final.log 2>&1 \
	  || { tail -20 $(ECO_LEVEL_DIR)/logs/final.log; exit 1; }
	$(KLAYOUT) -zz -r flow/scripts/merge_gds.py -rd inputs=$(ECO_FINAL_DIR)/gds_inputs.txt > $(ECO_LEVEL_DIR)/logs/merge_gds.log 2>&1 \
	  || { tail -20 $(ECO_LEVEL_DIR)/logs/merge_gds.log; rm -f $@; exit 1; }
ifneq ($(FILL_SETTINGS),)
	$(KLAYOUT) -zz -r flow/scripts/metal_fill.py -rd settings=$(FILL_SETTINGS) -rd gds=$@ -rd out=$@ -rd top=wmv \
	  > $(ECO_LEVEL_DIR)/logs/metal_fill.log 2>&1 || { tail -20 $(ECO_LEVEL_DIR)/logs/metal_fill.log; rm -f $@; exit 1; }
endif

.PHONY: eco-patch eco-stage eco-layout
eco-patch: $(ECO_PATCH_DIR)/patch.tcl
eco-stage: $(ECO_STAGE_DIR)/eco.odb
eco-layout: $(ECO_FINAL_DIR)/wmv.gds
endif

# VIEWS
# Built and checked as release 1.0's, from the ECO's final layout, under the ECO level's name.
ECO_VIEWS_VARIABLES = LEVEL=$(LEVEL) LEVEL_DIR=$(ECO_LEVEL_DIR) VIEWS_WORK=build/views_work/$(ECO_LEVEL) \
  VIEWS_COMMITTED=views/$(ECO_LEVEL) VIEWS_CONSTRAINTS=constraints/integration/$(ECO_LEVEL) VIEWS_NAME=$(ECO_LEVEL) \
  VIEWS_TARGET=eco-views

.PHONY: eco-views eco-views-commit eco-views-selftest eco-equivalence eco-scripts eco-signoff-function eco-signoff-level

eco-views:
	$(MAKE) --no-print-directory views views-check $(ECO_VIEWS_VARIABLES)

eco-views-selftest:
	$(MAKE) --no-print-directory views-selftest $(ECO_VIEWS_VARIABLES)

eco-views-commit:
	$(MAKE) --no-print-directory views-commit $(ECO_VIEWS_VARIABLES)

# EQUIVALENCE
# The ECO's final netlist against the patched RTL. Its register clones are those of release 1.0, and no netlist
# without them exists, so the base of the two-step proof is the final netlist with each clone folded into its source.
ECO_EQ_DIR = $(ECO_LEVEL_DIR)/equivalence_final
ECO_EQ_BASE = $(ECO_EQ_DIR)_base/wmv.v

eco-equivalence: $(ECO_SYNTH_DIR)/wmv.v
	test -s $(ECO_FINAL_DIR)/wmv.v
	mkdir -p $(dir $(ECO_EQ_BASE))
	$(PYTHON) checks/equivalence/declone.py $(ECO_FINAL_DIR)/wmv.v $(ECO_EQ_BASE)
	EQ_BASE=$(ECO_EQ_BASE) $(MAKE) --no-print-directory equivalence LEVEL=$(LEVEL) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  EQ_NETLIST=$(ECO_FINAL_DIR)/wmv.v EQ_DIR=$(ECO_EQ_DIR) EQ_BASE=$(ECO_EQ_BASE) RTL="$(ECO_RTL)"

# PLACED-DESIGN CHECK
# The check of release 1.0's layouts on the ECO's final DEF: pins, layers, SLVT share, TopMetal2 spacing and the
# chains, which must still be those of release 1.0's stitching report. Utilization is only reported, because the
# target is a starting figure and the ECO keeps release 1.0's outline. It reads the final layout as it is.
ECO_CHECK_LOG = $(ECO_LEVEL_DIR)/logs/check_final.log

.PHONY: eco-check-place eco-timing-correlation eco-check-selftest
eco-check-place:
	test -s $(ECO_FINAL_DIR)/wmv.def
	test -s $(REPORT_DIR)/scan_chains.txt
	mkdir -p $(ECO_LEVEL_DIR)/logs
	LEVEL=$(ECO_LEVEL) CHECK_STAGE=final DEF_FILE=$(ECO_FINAL_DIR)/wmv.def CHAIN_REPORT=$(REPORT_DIR)/scan_chains.txt \
	  $(VIEWER) checks/placed_design.tcl > $(ECO_CHECK_LOG) 2>&1 || { grep -E '^(FAIL|PASS|NOTE)|rror' $(ECO_CHECK_LOG); exit 1; }
	grep -E '^(FAIL|PASS|NOTE)' $(ECO_CHECK_LOG)

# TIMING CORRELATION
# Release 1.0's scripts, on the ECO's final database and the ECO level's sign-off run. That run must have read the
# same final DEF, which correlate.py holds to its report.json.
ECO_SIGNOFF_TIMING ?= build/signoff/$(ECO_LEVEL)/timing/func
ECO_CORRELATION_DIR = $(ECO_LEVEL_DIR)/correlation

eco-timing-correlation:
	test -s $(ECO_FINAL_DIR)/wmv.odb
	test -d $(ECO_SIGNOFF_TIMING)
	mkdir -p $(ECO_CORRELATION_DIR) $(ECO_LEVEL_DIR)/logs $(ECO_LEVEL_DIR)/reports
	FINAL_DIR=$(ECO_FINAL_DIR) SLACK_DIR=$(ECO_CORRELATION_DIR) $(PNR) flow/scripts/slack_dump.tcl \
	  > $(ECO_LEVEL_DIR)/logs/slack_dump.log 2>&1 || { tail -20 $(ECO_LEVEL_DIR)/logs/slack_dump.log; exit 1; }
	$(PYTHON) flow/scripts/correlate.py --level $(ECO_LEVEL) --flow $(ECO_CORRELATION_DIR)/flow_slack.tsv \
	  --signoff $(ECO_SIGNOFF_TIMING) --def $(ECO_FINAL_DIR)/wmv.def --out $(ECO_LEVEL_DIR)/reports/timing_correlation.txt

# Each of the two must fail on an input spoilt in the way that it guards against. The correlation's cases read the
# slack that eco-timing-correlation wrote.
eco-check-selftest:
	test -s $(ECO_CORRELATION_DIR)/flow_slack.tsv
	VIEWER="$(VIEWER)" $(PYTHON) eco/check_selftest.py --level $(ECO_LEVEL) --def $(ECO_FINAL_DIR)/wmv.def \
	  --chains $(REPORT_DIR)/scan_chains.txt --flow-slack $(ECO_CORRELATION_DIR)/flow_slack.tsv \
	  --signoff $(ECO_SIGNOFF_TIMING) --work $(ECO_LEVEL_DIR)/checks

# PROJECT SCRIPTS
# Equivalence, the placed-design check, and the scan flush through the unchanged chains and the four-state reset,
# on the ECO's netlists.
eco-scripts: eco-equivalence
	$(MAKE) --no-print-directory eco-check-place LEVEL=$(LEVEL)
	$(MAKE) --no-print-directory scan-flush LEVEL=$(LEVEL) SCAN_NETLIST=$(ECO_FINAL_DIR)/wmv.v \
	  SCAN_REPORT=$(REPORT_DIR)/scan_chains.txt SCAN_WORK=$(SIM_DIR)/$(ECO_LEVEL)/scan_flush
	$(MAKE) --no-print-directory reset-x LEVEL=$(LEVEL) RTL="$(ECO_RTL)" RESET_SYNTH_NETLIST=$(ECO_SYNTH_DIR)/wmv.v \
	  RESET_PLACED_NETLIST=$(ECO_FINAL_DIR)/wmv.v RESET_WORK=$(SIM_DIR)/$(ECO_LEVEL)/reset_x

# SIGN-OFF
ECO_SIGNOFF_CONFIG = signoff/$(ECO_LEVEL).toml
ECO_FUNCTION_CHECKS ?= lock,design,bench

eco-signoff-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(ECO_FUNCTION_CHECKS) --out build/signoff_function/$(ECO_LEVEL)

eco-signoff-level: eco-layout
	status=0; \
	$(MAKE) --no-print-directory eco-views LEVEL=$(LEVEL) || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/$(ECO_LEVEL) || status=1; \
	$(MAKE) --no-print-directory eco-timing-correlation LEVEL=$(LEVEL) || status=1; \
	$(MAKE) --no-print-directory eco-scripts LEVEL=$(LEVEL) || status=1; \
	exit $$status

# FROZEN EXCEPTIONS
# The released cells that the sweep removes are listed in the ECO configuration's frozen table; eco-except writes
# the list from the ECO stage's report, and eco-except-check holds the committed list to it.
.PHONY: eco-except eco-except-check
eco-except: $(ECO_STAGE_DIR)/eco.odb
	$(PYTHON) eco/except.py $(ECO_LEVEL_DIR)/reports/eco_changes.txt $(ECO_SIGNOFF_CONFIG)

eco-except-check: $(ECO_STAGE_DIR)/eco.odb
	$(PYTHON) eco/except.py --check $(ECO_LEVEL_DIR)/reports/eco_changes.txt $(ECO_SIGNOFF_CONFIG)

# ECO PICTURE
# The ECO's final placement over release 1.0's: kept, added and removed cells, with an inset on the changed
# region. It reads the final layouts as they are and rebuilds neither, so a missing input fails the script.
.PHONY: eco-picture
eco-picture:
	mkdir -p doc/images $(PICTURE_DIR)
	$(KLAYOUT) -zz -r flow/scripts/eco_picture.py -rd base=$(FINAL_DIR)/gds_inputs.txt \
	  -rd eco=$(ECO_FINAL_DIR)/gds_inputs.txt -rd changes=$(ECO_LEVEL_DIR)/reports/eco_changes.txt \
	  -rd level=$(ECO_LEVEL) -rd image=doc/images/$(ECO_LEVEL).png > $(PICTURE_DIR)/$(ECO_LEVEL).log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/$(ECO_LEVEL).log; exit 1; }
	cat $(PICTURE_DIR)/$(ECO_LEVEL).log
