.PHONY: selftests

# SELF-TESTS
# Each of the project's checks must fail on an input spoilt in the way that it guards against. After a whole
# `make signoff`, this runs every such self-test on the levels that the run built, one after another, and fails
# if any of them fails or cannot run. It changes no stage's database: each self-test writes into a folder of its own.
# A line is TARGET:LEVEL.
SELFTESTS := \
  model-test-selftest:wmv_asap7 log-check-selftest:wmv_asap7 \
  check-selftest:wmv_asap7 check-selftest:wmv_ihp check-selftest:wmv_asap7_1200 check-selftest:wmv_ihp_spares \
  scan-flush-selftest:wmv_asap7 scan-flush-selftest:wmv_ihp_spares \
  reset-x-selftest:wmv_asap7 reset-x-selftest:wmv_ihp \
  eco-check-selftest:wmv_asap7 eco-check-selftest:wmv_ihp \
  views-selftest:wmv_ihp_spares \
  recover-selftest:wmv_asap7_1200 \
  check-spares-selftest:wmv_ihp_spares check-spares-selftest:wmv_ihp_spares_eco \
  drop-in-selftest:wmv_ihp_spares \
  lock-held-layers-selftest:wmv_ihp_spares
SELFTEST_LOG_DIR ?= build/selftests

selftests:
	@mkdir -p $(SELFTEST_LOG_DIR); failed=0; passed=0; \
	for item in $(SELFTESTS); do \
	  target=$${item%%:*}; level=$${item##*:}; log=$(SELFTEST_LOG_DIR)/$$target-$$level.log; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target LEVEL=$$level > $$log 2>&1; then \
	    passed=$$((passed + 1)); echo "SELFTEST PASS $$target LEVEL=$$level in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); tail -15 $$log; echo "SELFTEST FAIL $$target LEVEL=$$level (log $$log)"; \
	  fi; \
	done; \
	echo "SELFTESTS: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
