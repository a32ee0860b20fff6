PYTHON ?= python3

.PHONY: drop-in-check drop-in-selftest drop-in-inputs

# INPUTS
# The level's built views against the reference level's committed LEF and integration constraints.
DROP_IN_REFERENCE ?= wmv_ihp_eco
DROP_IN_VIEWS ?= $(LEVEL_DIR)/views
DROP_IN_CONSTRAINTS ?= $(DROP_IN_VIEWS)
DROP_IN_REFERENCE_LEF = views/$(DROP_IN_REFERENCE)/wmv.lef
DROP_IN_REFERENCE_CONSTRAINTS = constraints/integration/$(DROP_IN_REFERENCE)
DROP_IN_MODES := func shift
DROP_IN_INPUTS = $(DROP_IN_VIEWS)/wmv.lef $(DROP_IN_REFERENCE_LEF) \
  $(foreach mode,$(DROP_IN_MODES),$(DROP_IN_CONSTRAINTS)/wmv_$(mode).sdc $(DROP_IN_REFERENCE_CONSTRAINTS)/wmv_$(mode).sdc)

# $(call drop_in,LEF,SDC_DIR)
drop_in = $(PYTHON) checks/drop_in.py --level $(LEVEL) --reference $(DROP_IN_REFERENCE) --modes "$(DROP_IN_MODES)" \
  --lef $(1) --sdc-dir $(2) --reference-lef $(DROP_IN_REFERENCE_LEF) --reference-sdc-dir $(DROP_IN_REFERENCE_CONSTRAINTS)

drop-in-inputs:
	@for file in $(DROP_IN_INPUTS); do \
	  test -s $$file || { echo "drop-in: $$file is missing"; exit 1; }; \
	done

drop-in-check: drop-in-inputs
	$(call drop_in,$(DROP_IN_VIEWS)/wmv.lef,$(DROP_IN_CONSTRAINTS))

# SELFTEST
# The level's views pass unchanged, and each spoilt copy must fail with the difference that its case expects, so
# that a copy which fails for another reason is not counted. A pin is moved by one Metal2 and Metal4 track.
DROP_IN_SELFTEST_DIR := build/drop_in_selftest
DROP_IN_SELFTEST_CASES := pin_track pin_layer pin_direction pin_missing pin_added outline clock_period port_budget \
  exception_removed delay_port
DROP_IN_TRACK ?= 0.48

drop-in-selftest: drop-in-inputs
	@failed=0; \
	for case in intact $(DROP_IN_SELFTEST_CASES); do \
	  work=$(DROP_IN_SELFTEST_DIR)/$$case; rm -rf $$work; \
	  if ! $(PYTHON) checks/drop_in.py --spoil $$case --track $(DROP_IN_TRACK) --modes "$(DROP_IN_MODES)" \
	    --lef $(DROP_IN_VIEWS)/wmv.lef --sdc-dir $(DROP_IN_CONSTRAINTS) --out $$work; then \
	    echo "SELFTEST FAIL $$case: no spoilt copy"; failed=1; continue; \
	  fi; \
	  expect=$$(cat $$work/expect); \
	  if $(call drop_in,$$work/wmv.lef,$$work) > $$work.log 2>&1; then status=0; else status=$$?; fi; \
	  found=$$(grep -F -m 1 -- "$$expect" $$work.log || true); \
	  if test $$case = intact -a $$status -eq 0 -a -n "$$found"; then \
	    echo "SELFTEST PASS $$case: $$found"; \
	  elif test $$case != intact -a $$status -ne 0 -a -n "$$found" && ! grep -q '^ERROR' $$work.log; then \
	    echo "SELFTEST PASS $$case: $$found"; \
	  else \
	    cat $$work.log; echo "SELFTEST FAIL $$case: exit status $$status without '$$expect'"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
