# Scan shift flush

SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

.PHONY: scan-shift scan-shift-fault

scan-shift:
	cd $(SCAN_ROOT) && bash scripts/run_scan_shift.sh

# Run the flush on a netlist copy in which one chain skips a flip-flop
# The target passes only when the check ran and named the broken chain as one flip-flop short, so
# a trace, compile or simulation that could not run does not count as a detection.
scan-shift-fault:
	@cd $(SCAN_ROOT) && bash scripts/run_scan_shift.sh --fault; \
	status=$$?; \
	log=build/scan/fault/run.log; \
	read -r chain rest < build/scan/fault/fault_link.txt; \
	length=$$(awk -v chain=$$chain '$$1 == chain { print $$2 }' build/scan/fault/chains.txt); \
	if [ $$status -eq 1 ] && grep -q "^SCAN ERROR: chain $$chain shifts as a chain of $$((length - 1)) flip-flops" $$log \
	     && [ $$(grep -c '^scan: chain [0-9] PASS' $$log) -eq 5 ]; then \
	  echo "scan-shift-fault: PASS, the check failed on chain $$chain and passed the other five"; \
	else \
	  echo "scan-shift-fault: FAIL, the check returned $$status on the broken netlist"; \
	  exit 1; \
	fi
