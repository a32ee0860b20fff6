# RELEASE 1.4: CONFIGURATION LOCK, A METAL-ONLY ECO ON THE IHP PRODUCTION LAYOUT
# The change is held as patches in eco/lock/, applied on top of release 1.1's patched copy to a copy of its own,
# which the new level's synthesis, the bench and the model's unit test read.

LOCK_SRC := build/lock/src
LOCK_PATCHES := $(sort $(wildcard eco/lock/*.patch))

.PHONY: lock-src

# PATCHED COPY
# Redone when release 1.1's copy or these patches change. Any hunk that does not apply leaves no copy behind.
$(LOCK_SRC).md5: $(ECO_SRC)/applied FORCE
	@mkdir -p $(dir $@)
	@{ cd $(ECO_SRC) && find . -type f ! -name applied | sort | xargs md5sum; cd - >/dev/null; md5sum $(LOCK_PATCHES); echo lock; } \
	  | md5sum > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(LOCK_SRC)/applied: $(LOCK_SRC).md5 $(LOCK_PATCHES)
	rm -rf $(LOCK_SRC) && mkdir -p $(LOCK_SRC)
	cp -r $(ECO_SRC)/. $(LOCK_SRC)/ && rm $(LOCK_SRC)/applied
	for patch in $(LOCK_PATCHES); do \
	  patch -d $(LOCK_SRC) -p1 --no-backup-if-mismatch --batch < $$patch || { rm -rf $(LOCK_SRC); exit 1; }; \
	done
	find $(LOCK_SRC) -name '*.orig' -o -name '*.rej' | { ! grep .; } || { rm -rf $(LOCK_SRC); exit 1; }
	touch $@

lock-src: $(LOCK_SRC)/applied

# LEVEL wmv_ihp_spares_eco
# The lock goes into the final layout of wmv_ihp_spares, built by the same make, in metal and vias alone. Its
# 1.4 netlist comes from `make synth LEVEL=wmv_ihp_spares_eco`.
LOCK_LEVEL := wmv_ihp_spares_eco
LOCK_BASE := wmv_ihp_spares
LOCK_DIR := build/$(LOCK_LEVEL)
LOCK_SYNTH := $(LOCK_DIR)/synth/wmv.v
LOCK_MAP_DIR := $(LOCK_DIR)/map
LOCK_STAGE_DIR := $(LOCK_DIR)/eco
LOCK_FINAL_DIR := $(LOCK_DIR)/final
LOCK_REPORT_DIR := $(LOCK_DIR)/reports
LOCK_LOG_DIR := $(LOCK_DIR)/logs
LOCK_START_DIR := build/$(LOCK_BASE)/final
LOCK_INVENTORY := build/$(LOCK_BASE)/reports/spares_placed.csv
LOCK_MAPPING := runs/spares/$(LOCK_LEVEL)_mapping.csv
LOCK_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
LOCK_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# Masks that the change keeps: the cells' pins and rails, the grid, and Via4 and Metal5 above the route.
LOCK_HELD_LAYERS := Metal1 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
LOCK_ROUTE_LAYERS := Metal2 Metal3 Metal4 Via1 Via2 Via3
LOCK_ENV = LEVEL=$(LOCK_BASE) THREADS=$(THREADS) PLACE_DIR=build/$(LOCK_BASE)/place REPORT_DIR=$(LOCK_REPORT_DIR) \
  ECO_DIR=$(LOCK_STAGE_DIR) FINAL_DIR=$(LOCK_FINAL_DIR) FLOW_SDC=$(FLOW_SDC) \
  ECO_START_DEF=$(LOCK_START_DIR)/wmv.def ECO_PATCH=$(LOCK_MAP_DIR)/patch.tcl ECO_ENDPOINTS=$(LOCK_MAP_DIR)/endpoints.txt
LOCK_MAP_COMMAND = $(PYTHON) flow/scripts/eco_spare_map.py --netlist $(LOCK_START_DIR)/wmv.v --def $(LOCK_START_DIR)/wmv.def \
  --inventory $(LOCK_INVENTORY) --liberty $(LOCK_LIBERTY) --held-layers "$(LOCK_HELD_LAYERS)" \
  --blocked $(LOCK_STAGE_DIR)/blocked_spares.txt --mapping $(LOCK_MAP_DIR)/mapping.csv --patch $(LOCK_MAP_DIR)/patch.tcl \
  --endpoints $(LOCK_MAP_DIR)/endpoints.txt --command "make lock-stage"
LOCK_ROUNDS := 8

.PHONY: lock-synth lock-stage lock-layout lock-mapping-check lock-mapping-commit

lock-synth: lock-src
	$(MAKE) --no-print-directory synth LEVEL=$(LOCK_LEVEL)

# MAPPING AND ROUTE
# The mapping takes the free spares nearest to each gate's nets. A spare whose open output the router cannot
# reach without Metal1 is left out, and the mapping is made again, for a few rounds at most.
# Under LEVEL=wmv_ihp_spares_eco the layout flow names these files too, so they are made from the base level.
ifeq ($(LEVEL),$(LOCK_BASE))
$(LOCK_STAGE_DIR)/eco.md5: $(LOCK_START_DIR)/wmv.gds FORCE
	$(call write_stamp,$(LOCK_START_DIR)/wmv.def $(LOCK_START_DIR)/wmv.v $(LOCK_INVENTORY) $(COMMON) \
	  flow/$(LOCK_BASE)/route.tcl flow/scripts/eco_spare_map.py flow/scripts/eco_metal.tcl flow/scripts/eco_hold.tcl \
	  flow/scripts/eco_splice.py flow/scripts/eco_metal_db.tcl $(LOCK_LEFS) flow/scripts/extract.tcl flow/scripts/clock_report.tcl,\
	  $(LOCK_HELD_LAYERS) $(LOCK_ROUTE_LAYERS) $(THREADS))

$(LOCK_STAGE_DIR)/eco.odb: $(LOCK_STAGE_DIR)/eco.md5
	mkdir -p $(LOCK_MAP_DIR) $(LOCK_REPORT_DIR) $(LOCK_LOG_DIR)
	rm -f $(LOCK_STAGE_DIR)/blocked_spares.txt; touch $(LOCK_STAGE_DIR)/blocked_spares.txt
	for round in $$(seq $(LOCK_ROUNDS)); do \
	  $(LOCK_MAP_COMMAND) > $(LOCK_LOG_DIR)/eco_map.log 2>&1 || { cat $(LOCK_LOG_DIR)/eco_map.log; exit 1; }; \
	  if $(LOCK_ENV) $(PNR) flow/scripts/eco_metal.tcl > $(LOCK_LOG_DIR)/eco_metal.log 2>&1; then break; fi; \
	  blocked=$$(sed -n 's/.*No access point for \(spare_[^/ ]*\)\/.*/\1/p' $(LOCK_LOG_DIR)/eco_metal.log); \
	  test -n "$$blocked" || { tail -20 $(LOCK_LOG_DIR)/eco_metal.log; exit 1; }; \
	  echo "lock-stage: round $$round, no access to $$blocked"; \
	  echo "$$blocked" >> $(LOCK_STAGE_DIR)/blocked_spares.txt; \
	  test $$round -lt $(LOCK_ROUNDS) || { echo "lock-stage: no mapping after $(LOCK_ROUNDS) rounds"; exit 1; }; \
	done
	head -1 $(LOCK_LOG_DIR)/eco_map.log
	$(PYTHON) flow/scripts/eco_splice.py --patched $(LOCK_STAGE_DIR)/patched.def --routed $(LOCK_STAGE_DIR)/routed_scratch.def \
	  --nets $(LOCK_STAGE_DIR)/changed_nets.txt --layers "$(LOCK_ROUTE_LAYERS)" --start $(LOCK_START_DIR)/wmv.def \
	  --lef $(LOCK_LEFS) --out $(LOCK_STAGE_DIR)/eco_spliced.def
	$(LOCK_ENV) $(PNR) flow/scripts/eco_metal_db.tcl > $(LOCK_LOG_DIR)/eco_metal_db.log 2>&1 \
	  || { tail -20 $(LOCK_LOG_DIR)/eco_metal_db.log; exit 1; }
	cat $(LOCK_REPORT_DIR)/eco_slack.rpt

lock-stage: $(LOCK_STAGE_DIR)/eco.odb
endif

# The committed mapping table is the one that the stage writes.
lock-mapping-check: $(LOCK_STAGE_DIR)/eco.odb
	cmp $(LOCK_MAP_DIR)/mapping.csv $(LOCK_MAPPING)

lock-mapping-commit: $(LOCK_STAGE_DIR)/eco.odb
	cp $(LOCK_MAP_DIR)/mapping.csv $(LOCK_MAPPING)

# FINAL VIEWS AND GDS
# As for the base level. The metal fill is drawn again on the whole GDS: drawn from each layer's own shapes, it
# comes out the same on a held layer and anew on a changed one.
LOCK_FILL_SETTINGS := flow/$(LOCK_BASE)/fill.toml

ifeq ($(LEVEL),$(LOCK_BASE))
$(LOCK_FINAL_DIR)/final.md5: $(LOCK_STAGE_DIR)/eco.odb FORCE
	$(call write_stamp,$(LOCK_STAGE_DIR)/eco.def $(COMMON) flow/$(LOCK_BASE)/route.tcl flow/$(LOCK_BASE)/gds.tcl \
	  flow/scripts/final.tcl flow/scripts/merge_gds.py $(LOCK_FILL_SETTINGS) flow/scripts/metal_fill.py,$(LOCK_LEVEL))

$(LOCK_FINAL_DIR)/wmv.gds: $(LOCK_FINAL_DIR)/final.md5
	$(LOCK_ENV) $(PNR) flow/scripts/final.tcl > $(LOCK_LOG_DIR)/final.log 2>&1 || { tail -20 $(LOCK_LOG_DIR)/final.log; exit 1; }
	$(KLAYOUT) -zz -r flow/scripts/merge_gds.py -rd inputs=$(LOCK_FINAL_DIR)/gds_inputs.txt > $(LOCK_LOG_DIR)/merge_gds.log 2>&1 \
	  || { tail -20 $(LOCK_LOG_DIR)/merge_gds.log; rm -f $@; exit 1; }
	$(KLAYOUT) -zz -r flow/scripts/metal_fill.py -rd settings=$(LOCK_FILL_SETTINGS) -rd gds=$@ -rd out=$@ -rd top=wmv \
	  > $(LOCK_LOG_DIR)/metal_fill.log 2>&1 || { tail -20 $(LOCK_LOG_DIR)/metal_fill.log; rm -f $@; exit 1; }

lock-layout: $(LOCK_FINAL_DIR)/wmv.gds
endif

# VIEWS
# Built and checked as the base level's, from the ECO's final layout, under the new level's name.
LOCK_VIEWS_VARIABLES = LEVEL=$(LOCK_BASE) LEVEL_DIR=$(LOCK_DIR) VIEWS_WORK=build/views_work/$(LOCK_LEVEL) \
  VIEWS_COMMITTED=views/$(LOCK_LEVEL) VIEWS_CONSTRAINTS=constraints/integration/$(LOCK_LEVEL) VIEWS_NAME=$(LOCK_LEVEL) \
  VIEWS_TARGET=lock-views

.PHONY: lock-views lock-views-commit
lock-views:
	$(MAKE) --no-print-directory views views-check $(LOCK_VIEWS_VARIABLES)

lock-views-commit:
	$(MAKE) --no-print-directory views-commit $(LOCK_VIEWS_VARIABLES)

# TOUCHED ENDPOINTS
# Slow-corner setup and fast-corner hold of every endpoint whose cone the lock changes, without and with the
# metal fill of each layout's GDS, on the base layout (before) and on the ECO's (after).
LOCK_ENDPOINT_DIR := $(LOCK_DIR)/endpoints

.PHONY: lock-endpoints
lock-endpoints: $(LOCK_FINAL_DIR)/wmv.gds
	for side in before:$(LOCK_START_DIR) after:$(LOCK_FINAL_DIR); do \
	  name=$${side%%:*}; final=$${side#*:}; work=$(LOCK_ENDPOINT_DIR)/$$name; mkdir -p $$work; \
	  $(KLAYOUT) -zz -r flow/scripts/fill_shapes.py -rd settings=$(LOCK_FILL_SETTINGS) -rd gds=$$final/wmv.gds -rd top=wmv \
	    -rd shapes=$$work/fill_shapes.txt > $$work/fill_shapes.log 2>&1 || { tail -20 $$work/fill_shapes.log; exit 1; }; \
	  $(LOCK_ENV) ENDPOINT_DB=$$final/wmv.odb ENDPOINT_DIR=$$work FILL_SHAPES=$$work/fill_shapes.txt \
	    $(PNR) flow/scripts/eco_endpoints.tcl > $$work/endpoints.log 2>&1 || { tail -20 $$work/endpoints.log; exit 1; }; \
	done
	$(PYTHON) flow/scripts/eco_endpoint_table.py --before $(LOCK_ENDPOINT_DIR)/before/endpoints.tsv \
	  --after $(LOCK_ENDPOINT_DIR)/after/endpoints.tsv --out $(LOCK_REPORT_DIR)/endpoints.txt
	cat $(LOCK_REPORT_DIR)/endpoints.txt

# HELD MASKS
# Sign-off's frozen check counts a new Via1 as a Metal1 change even where its landing lies inside a cell's pin.
# This compares the masks themselves: every datatype of each held layer, merged over the hierarchy, in the base
# and the ECO's GDS. The self-test gives it Metal2, which the change reroutes, and it must fail there.
LOCK_HELD_GDS_LAYERS := Metal1:8 Via4:66 Metal5:67 TopVia1:125 TopMetal1:126 TopVia2:133 TopMetal2:134

.PHONY: lock-held-layers lock-held-layers-selftest
lock-held-layers: $(LOCK_FINAL_DIR)/wmv.gds
	mkdir -p $(LOCK_LOG_DIR)
	$(KLAYOUT) -zz -r flow/scripts/held_layers.py -rd start=$(LOCK_START_DIR)/wmv.gds -rd final=$(LOCK_FINAL_DIR)/wmv.gds \
	  -rd top=wmv -rd layers="$(LOCK_HELD_GDS_LAYERS)" > $(LOCK_LOG_DIR)/held_layers.log 2>&1 \
	  || { cat $(LOCK_LOG_DIR)/held_layers.log; exit 1; }
	cat $(LOCK_LOG_DIR)/held_layers.log

lock-held-layers-selftest: $(LOCK_FINAL_DIR)/wmv.gds
	mkdir -p $(LOCK_LOG_DIR)
	if $(KLAYOUT) -zz -r flow/scripts/held_layers.py -rd start=$(LOCK_START_DIR)/wmv.gds -rd final=$(LOCK_FINAL_DIR)/wmv.gds \
	  -rd top=wmv -rd layers="Metal2:10" > $(LOCK_LOG_DIR)/held_layers_selftest.log 2>&1; then \
	  echo "SELFTEST FAIL: Metal2 read as unchanged"; exit 1; fi
	grep -q '^FAIL Metal2: [1-9]' $(LOCK_LOG_DIR)/held_layers_selftest.log || { cat $(LOCK_LOG_DIR)/held_layers_selftest.log; exit 1; }
	echo "SELFTEST PASS: $$(grep '^FAIL Metal2' $(LOCK_LOG_DIR)/held_layers_selftest.log)"
