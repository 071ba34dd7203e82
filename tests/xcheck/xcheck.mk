# Four-state reset check

XCHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
XCHECK_FAULT := tests/xcheck/lost_reset.patch

.PHONY: xcheck xcheck-fault

xcheck:
	cd $(XCHECK_ROOT) && bash scripts/run_xcheck.sh

# Run the check on a copy of the RTL with a lost reset
# The target passes only when the check ran and reported an unknown value, so a patch that no longer
# applies or a compile error does not count as a detection.
xcheck-fault:
	@cd $(XCHECK_ROOT) && bash scripts/run_xcheck.sh --patch $(XCHECK_FAULT); \
	status=$$?; \
	log=build/xcheck/$(basename $(notdir $(XCHECK_FAULT)))/run.log; \
	if [ $$status -eq 1 ] && grep -q '^xcheck: UNKNOWN' $$log; then \
	  echo "xcheck-fault: PASS, the check failed on $(XCHECK_FAULT)"; \
	else \
	  echo "xcheck-fault: FAIL, the check returned $$status on $(XCHECK_FAULT)"; \
	  exit 1; \
	fi
