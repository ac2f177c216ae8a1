# ------------------------------------------------------------------
# checks.mk   scan, reset, BIST and layout checks of the project
# ------------------------------------------------------------------
CHECKS_TOP     := $(firstword $(MAKEFILE_LIST))
CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_PYTHON  ?= python3
CHECKS_FLOW    ?= $(CHECKS_ROOT)/build/flow
CHECKS_RESULTS ?= $(CHECKS_FLOW)/results/asap7/lce/base
CHECKS_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
CHECKS_DB      ?= $(CHECKS_RESULTS)/6_final.odb
CHECKS_PLAN_DB ?= $(CHECKS_RESULTS)/2_floorplan.odb
CHECKS_CHAINS  ?= $(CHECKS_FLOW)/scan/chains.txt
CHECKS_WORK    ?= $(CHECKS_ROOT)/build/checks
CHECKS_SCRIPTS := $(CHECKS_ROOT)/scripts

.PHONY: own-checks check-scan check-reset-x check-reset-x-rtl check-bist-netlist check-figures

# Every check runs even when an earlier one fails, and the target fails if any did.
own-checks:
	@failed=""; \
	for check in check-scan check-reset-x check-bist-netlist check-figures; do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory -f $(CHECKS_TOP) $$check || failed="$$failed $$check"; \
	    echo "$$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

check-scan:
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/scan_shift_sim.py $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS) \
	    --work $(CHECKS_WORK)/scan

check-reset-x:
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/reset_x_sim.py $(CHECKS_NETLIST) --work $(CHECKS_WORK)/reset

check-reset-x-rtl:
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/reset_x_sim.py --rtl --work $(CHECKS_WORK)/reset_rtl

check-bist-netlist:
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/bist_netlist_sim.py $(CHECKS_NETLIST) --work $(CHECKS_WORK)/bist

check-figures:
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/own_figures.py --database $(CHECKS_DB) --floorplan $(CHECKS_PLAN_DB) \
	    --views $(CHECKS_FLOW)/views --work $(CHECKS_WORK)/figures
