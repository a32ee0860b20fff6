.PHONY: check-spares check-spares-eco check-spares-selftest spare-inventory

# SPARE CELLS AFTER EACH STAGE
# Every stage's DEF against the level's spare settings and the inventory that the spare insertion wrote.
SPARE_CHECK_DIR ?= build/spare_checks/$(LEVEL)
# A metal-only ECO is checked against the settings and insertion inventory of the level that it changes, and
# against its mapping table, which names the spares that it uses.
SPARE_BASE_wmv_ihp_spares_eco := wmv_ihp_spares
SPARE_MAPPING_wmv_ihp_spares_eco := runs/spares/wmv_ihp_spares_eco_mapping.csv
SPARE_BASE = $(or $(SPARE_BASE_$(LEVEL)),$(LEVEL))
SPARE_MAPPING ?= $(SPARE_MAPPING_$(LEVEL))
SPARES_PLACED ?= build/$(SPARE_BASE)/reports/spares_placed.csv
# An ECO level has only its ECO stage and final layout.
SPARE_STAGES_wmv_ihp_spares_eco := eco final
SPARE_STAGES = $(or $(SPARE_STAGES_$(LEVEL)),gp clone placed cts grt routed eco final)
SPARE_DEF_gp = $(PLACE_DIR)/gp.def
SPARE_DEF_clone = $(PLACE_DIR)/clone.def
SPARE_DEF_placed = $(PLACE_DIR)/placed.def
SPARE_DEF_cts = $(CTS_DIR)/cts.def
SPARE_DEF_grt = $(ROUTE_DIR)/grt.def
SPARE_DEF_routed = $(ROUTE_DIR)/routed.def
SPARE_DEF_eco = $(ECO_DIR)/eco.def
SPARE_DEF_final = $(FINAL_DIR)/wmv.def

# $(call spare_check,STAGE,DEF,INVENTORY,LOG) prints the PASS and FAIL lines of one DEF and fails if any check fails.
spare_check = if LEVEL=$(SPARE_BASE) SPARE_LEVEL=$(LEVEL) SPARE_MAPPING=$(SPARE_MAPPING) CHECK_STAGE=$(1) DEF_FILE=$(2) \
  SPARES_PLACED=$(3) $(VIEWER) checks/spares.tcl > $(4) 2>&1; \
  then status=0; else status=$$?; fi; \
  grep -E '^(PASS|FAIL) ' $(4) || true; \
  test $$status -eq 0 && grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(4) \
  || { grep -qE '^FAIL ' $(4) || { tail -5 $(4); echo "FAIL $(1) spare_check: stopped with status $$status"; }; false; }

check-spares:
	@mkdir -p $(SPARE_CHECK_DIR); failed=0; \
	for item in $(foreach stage,$(SPARE_STAGES),$(stage):$(SPARE_DEF_$(stage))); do \
	  stage=$${item%%:*}; def=$${item#*:}; \
	  if ! test -s $$def; then echo "FAIL $$stage spare_check: $$def is missing"; failed=1; continue; fi; \
	  { $(call spare_check,$$stage,$$def,$(SPARES_PLACED),$(SPARE_CHECK_DIR)/$$stage.log); } || failed=1; \
	done; \
	test $$failed -eq 0

# SPARES AFTER A METAL-ONLY ECO
# The ECO's layout against the insertion inventory of its base level: the used spares connected on every pin as
# the mapping gives, their unused inputs and every free spare on their own group's ties.
SPARE_ECO_DEF ?= $(FINAL_DIR)/wmv.def

check-spares-eco:
	@test -n "$(SPARE_MAPPING)" || { echo "FAIL eco spare_check: level $(LEVEL) has no mapping table"; exit 1; }
	@mkdir -p $(SPARE_CHECK_DIR); \
	test -s $(SPARE_ECO_DEF) || { echo "FAIL eco spare_check: $(SPARE_ECO_DEF) is missing"; exit 1; }; \
	$(call spare_check,eco,$(SPARE_ECO_DEF),$(SPARES_PLACED),$(SPARE_CHECK_DIR)/eco.log)

# SELFTEST
# Copies of a passing DEF and of the inventory are spoilt one way each. The unspoilt copy must pass, and each
# spoilt one must fail with the verdict that guards against its fault, so that a copy failing for another reason
# does not count. A copy is kept only where its case misbehaved.
SPARE_SELFTEST_DIR ?= build/spare_checks/selftest/$(LEVEL)
SPARE_SELFTEST_DEF ?= $(if $(SPARE_MAPPING),$(SPARE_ECO_DEF),$(SPARE_DEF_final))
SPARE_SELFTEST_CASES := intact moved resized removed tie_open tie_moved clock_swapped inventory_field inventory_missing \
  diode_missing chains_unbalanced
# An ECO's layout is also checked against spoilt copies of its mapping table.
SPARE_SELFTEST_ECO_CASES := mapping_net mapping_pin_missing mapping_unconnected used_moved used_tie_moved used_tie_foreign
SPARE_SELFTEST_RUN = $(SPARE_SELFTEST_CASES) $(if $(SPARE_MAPPING),$(SPARE_SELFTEST_ECO_CASES))

check-spares-selftest:
	@test -s $(SPARE_SELFTEST_DEF) && test -s $(SPARES_PLACED) || { echo "SELFTEST FAIL: no $(SPARE_SELFTEST_DEF) or $(SPARES_PLACED)"; exit 1; }
	@test -z "$(SPARE_MAPPING)" || test -s $(SPARE_MAPPING) || { echo "SELFTEST FAIL: no $(SPARE_MAPPING)"; exit 1; }
	@failed=0; \
	for case in $(SPARE_SELFTEST_RUN); do \
	  work=$(SPARE_SELFTEST_DIR)/$$case; rm -rf $$work; mkdir -p $$work; \
	  if ! LEVEL=$(SPARE_BASE) SPOIL_CASE=$$case SPOIL_DIR=$$work DEF_FILE=$(SPARE_SELFTEST_DEF) SPARES_PLACED=$(SPARES_PLACED) \
	    SPARE_MAPPING=$(SPARE_MAPPING) $(VIEWER) checks/spares_spoil.tcl > $$work/spoil.log 2>&1 || ! test -s $$work/expect; then \
	    tail -5 $$work/spoil.log; echo "SELFTEST FAIL $$case: no spoilt copy"; failed=1; continue; \
	  fi; \
	  expect=$$(cat $$work/expect); \
	  if LEVEL=$(SPARE_BASE) CHECK_STAGE=$$case DEF_FILE=$$work/wmv.def SPARES_PLACED=$$work/spares_placed.csv \
	    SPARE_MAPPING=$(if $(SPARE_MAPPING),$$work/mapping.csv) $(VIEWER) checks/spares.tcl > $$work/check.log 2>&1; \
	  then status=0; else status=$$?; fi; \
	  found=$$(grep -m 1 -E "^$$expect" $$work/check.log || true); \
	  if test -n "$$found" && { test $$case = intact -a $$status -eq 0 || test $$case != intact -a $$status -ne 0; }; then \
	    echo "SELFTEST PASS $$case: $$found"; rm -f $$work/wmv.def; \
	  else \
	    grep -E '^(PASS|FAIL) ' $$work/check.log; echo "SELFTEST FAIL $$case: status $$status without '$$expect'"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# INVENTORY OF THE FINAL LAYOUT
# The spares as the final layout holds them, used or free after an ECO, and the units whose worst slow-corner
# setup slack in the functional mode, with extracted wires and the metal fill of the final GDS, is below the cost
# of one inserted spare.
SPARE_INVENTORY_DIR ?= runs/spares
SPARE_COST_NS ?= 0.45

spare-inventory:
	test -s $(FINAL_DIR)/wmv.def
	test -s $(FINAL_DIR)/wmv.odb
	test -s $(FINAL_DIR)/wmv.gds
	mkdir -p $(SPARE_INVENTORY_DIR) $(SPARE_CHECK_DIR)
	rm -f $(SPARE_INVENTORY_DIR)/$(LEVEL).csv
	@export SPARE_INVENTORY=$(SPARE_INVENTORY_DIR)/$(LEVEL).csv; \
	$(call spare_check,final,$(FINAL_DIR)/wmv.def,$(SPARES_PLACED),$(SPARE_CHECK_DIR)/inventory.log)
	test -s $(SPARE_INVENTORY_DIR)/$(LEVEL).csv
	$(KLAYOUT) -zz -r flow/scripts/fill_shapes.py -rd settings=flow/$(SPARE_BASE)/fill.toml -rd gds=$(FINAL_DIR)/wmv.gds \
	  -rd top=wmv -rd shapes=$(SPARE_CHECK_DIR)/fill_shapes.txt > $(SPARE_CHECK_DIR)/fill_shapes.log 2>&1 \
	  || { tail -20 $(SPARE_CHECK_DIR)/fill_shapes.log; exit 1; }
	LEVEL=$(SPARE_BASE) SPARE_LEVEL=$(LEVEL) SIGNOFF_MODE=func SPARE_COST_NS=$(SPARE_COST_NS) \
	  SPARE_SLACK=$(SPARE_INVENTORY_DIR)/$(LEVEL)_slack.txt SLACK_DIR=$(SPARE_CHECK_DIR) \
	  FILL_SHAPES=$(SPARE_CHECK_DIR)/fill_shapes.txt $(PNR) flow/scripts/spare_slack.tcl > $(SPARE_CHECK_DIR)/spare_slack.log 2>&1 \
	  || { tail -20 $(SPARE_CHECK_DIR)/spare_slack.log; exit 1; }
	grep -h -E '^(fill boxes|net capacitance)' $(SPARE_CHECK_DIR)/spare_slack.log
	head -3 $(SPARE_INVENTORY_DIR)/$(LEVEL).csv
	cat $(SPARE_INVENTORY_DIR)/$(LEVEL)_slack.txt
