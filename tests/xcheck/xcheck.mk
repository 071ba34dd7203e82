# Four-state reset check

XCHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
XCHECK_FAULT := tests/xcheck/lost_reset.patch
XCHECK_ODB ?= build/flow/results/sky130hd/vd_slice/base/3_3_place_gp.odb

.PHONY: xcheck xcheck-fault xcheck-netlist xcheck-netlist-fault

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

# Run the check on the netlist of a database, by default the placed one
xcheck-netlist:
	cd $(XCHECK_ROOT) && bash scripts/run_xcheck.sh --netlist $(XCHECK_ODB)

# Run the check on a copy of that netlist whose output mask flag loads an unknown value
# The target passes only when the check ran and reported an east output unknown.
xcheck-netlist-fault:
	@cd $(XCHECK_ROOT) && bash scripts/run_xcheck.sh --netlist $(XCHECK_ODB) --netlist-fault; \
	status=$$?; \
	log=build/xcheck/netlist_fault/run.log; \
	if [ $$status -eq 1 ] && grep -q '^xcheck: UNKNOWN out_' $$log; then \
	  echo "xcheck-netlist-fault: PASS, the check failed on the netlist with an unknown output mask flag"; \
	else \
	  echo "xcheck-netlist-fault: FAIL, the check returned $$status on the netlist fault"; \
	  exit 1; \
	fi
