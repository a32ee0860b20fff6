MODEL_TEST_DIR := build/model_test
PYTHON ?= python3

.PHONY: model-test model-test-selftest

# COPIES UNDER TEST
# Release 1.0 is the committed model and test, release 1.1 and release 1.4 the patched copies. The copies' stamps
# are named by their paths, because eco/eco.mk and eco/lock.mk are read after this file.
MODEL_TEST_STAMP := build/eco/src/applied
MODEL_TEST_LOCK_STAMP := build/lock/src/applied
MODEL_TEST_COPIES := release_1_0 release_1_1 release_1_4
MODEL_TEST_MODEL_release_1_0 := model/wmv_model_pkg.sv
MODEL_TEST_TEST_release_1_0 := tb/wmv_model_test.sv
MODEL_TEST_MODEL_release_1_1 := $(dir $(MODEL_TEST_STAMP))model/wmv_model_pkg.sv
MODEL_TEST_TEST_release_1_1 := $(dir $(MODEL_TEST_STAMP))tb/wmv_model_test.sv
MODEL_TEST_MODEL_release_1_4 := $(dir $(MODEL_TEST_LOCK_STAMP))model/wmv_model_pkg.sv
MODEL_TEST_TEST_release_1_4 := $(dir $(MODEL_TEST_LOCK_STAMP))tb/wmv_model_test.sv
# The release before, whose model a copy's unit test must fail on
MODEL_TEST_PREVIOUS_release_1_4 := $(MODEL_TEST_MODEL_release_1_1)

# UNIT TEST
# $(call model_test,NAME,MODEL,TEST,PLUSARGS): passes on the simulator's status 0 with the test's pass line in its log.
define model_test
	( work=$(MODEL_TEST_DIR)/$(1); rm -rf $$work; mkdir -p $$work; \
	if ! test -s $(2) || ! test -s $(3); then \
	  echo "MODEL TEST FAIL $(1): missing input"; false; \
	else \
	  realpath $(2) $(3) > $$work/files.f; \
	  if $(call simulate,$$work/files.f,wmv_model_test,$(4)) > $$work/run.log 2>&1; then status=0; else status=$$?; fi; \
	  grep -E '^(FAIL|FATAL|ERROR)' $$work/run.log || true; \
	  if test $$status -ne 0; then \
	    echo "MODEL TEST FAIL $(1): simulator exit $$status"; false; \
	  elif ! grep -qx 'MODEL TESTS PASS' $$work/run.log; then \
	    echo "MODEL TEST FAIL $(1): no pass line in $$work/run.log"; false; \
	  else \
	    echo "MODEL TEST PASS $(1)"; \
	  fi; \
	fi )
endef

model_test_intact = $(foreach copy,$(MODEL_TEST_COPIES),\
  $(call model_test,$(copy),$(MODEL_TEST_MODEL_$(copy)),$(MODEL_TEST_TEST_$(copy))) || failed=1;)

model-test: $(MODEL_TEST_STAMP) $(MODEL_TEST_LOCK_STAMP)
	@failed=0; \
	$(model_test_intact) \
	test $$failed -eq 0

# SELFTEST
# Each case must fail the unit test, and its log must give the reason that the case expects.
MODEL_TEST_CASES_release_1_0 := crc_polynomial rounding_bias lfsr_tap switch_crc pass_line exit_status missing_model
MODEL_TEST_CASES_release_1_1 := crc_polynomial revision previous_frame_bank switch_id_revision pass_line
MODEL_TEST_CASES_release_1_4 := crc_polynomial revision_2 lock_ignored lock_bit lock_survives_reset switch_lock_set \
  previous_model pass_line

# $(call model_test_selftest,COPY)
define model_test_selftest
	for case in $(MODEL_TEST_CASES_$(1)); do \
	  name=$(1)_$$case; input=$(MODEL_TEST_DIR)/broken/$$name; \
	  $(PYTHON) checks/model_test/spoil.py $$case $$input $(MODEL_TEST_MODEL_$(1)) $(MODEL_TEST_TEST_$(1)) \
	    $(MODEL_TEST_PREVIOUS_$(1)) || { failed=1; continue; }; \
	  plusargs=$$(cat $$input/plusargs); expect=$$(cat $$input/expect); \
	  if $(call model_test,selftest/$$name,$$input/wmv_model_pkg.sv,$$input/wmv_model_test.sv,$$plusargs) \
	    > $$input.log 2>&1; then \
	    echo "SELFTEST FAIL $$name: the unit test passed"; failed=1; \
	  elif ! grep -qF -- "$$expect" $$input.log; then \
	    cat $$input.log; echo "SELFTEST FAIL $$name: the unit test failed without '$$expect'"; failed=1; \
	  else \
	    grep -E '^(FAIL|MODEL TEST)' $$input.log; echo "SELFTEST PASS $$name: the unit test failed"; \
	  fi; \
	done;
endef

model-test-selftest: $(MODEL_TEST_STAMP) $(MODEL_TEST_LOCK_STAMP)
	@failed=0; \
	$(model_test_intact) \
	$(foreach copy,$(MODEL_TEST_COPIES),$(call model_test_selftest,$(copy))) \
	test $$failed -eq 0
