# ------------------------------------------------------------------
# Makefile   build, test and sign-off of the line compression engine
# ------------------------------------------------------------------
SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/lce.toml

.PHONY: all lint bench model model-test signoff ci

all: bench

# ------------------------------------------------------------------
# function
# ------------------------------------------------------------------
# The clock gate wrapper instantiates the kit's ICG cell, whose model is in
# the kit's sequential cell file.
lint:
	verilator --lint-only -Wno-fatal --timing -Isim --top-module lce \
	  $$(jq -r '.files[]' design.json) sim/*.sv \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

model-test:
	$(PYTHON) -m pytest -q model

model:
	bash model/murphi/run.sh

# ------------------------------------------------------------------
# physical flow
# ------------------------------------------------------------------
-include flow/flow.mk
-include scripts/checks.mk

# ------------------------------------------------------------------
# sign-off
# ------------------------------------------------------------------
# The whole level from a clean checkout: flow to GDS, the swap ECO (the
# database that signs off), then side by side the sign-off command and, in
# turn, the hand-off views and the project's own checks, all on the ECO's
# database. Every step runs, and the target fails if any did. The sign-off
# command exits 0 with the verdict SIGNOFF OPEN (every miss on the pending
# list), so the target reads the verdict line: only SIGNOFF PASS passes it.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_JOBS ?= 10
SIGNOFF_OUT  := build/signoff/lce

signoff: signoff-db sources
	@mkdir -p $(dir $(SIGNOFF_OUT)); rm -f $(SIGNOFF_OUT).rc; failed=""; \
	( $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) -D flow=$(SIGNOFF_BUILD) --out $(SIGNOFF_OUT) \
	      $(SIGNOFF_ARGS) > $(SIGNOFF_OUT).out 2>&1; echo $$? > $(SIGNOFF_OUT).rc ) & \
	$(MAKE) --no-print-directory handoff-views FLOW_BUILD=$(SIGNOFF_BUILD) || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory own-checks CHECKS_FLOW=$(SIGNOFF_BUILD) || failed="$$failed own-checks"; \
	wait; cat $(SIGNOFF_OUT).out; \
	test "$$(cat $(SIGNOFF_OUT).rc 2>/dev/null)" = 0 || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAIL:$$failed"; exit 1; fi; \
	if ! grep -qE "^SIGNOFF PASS( |$$)" $(SIGNOFF_OUT).out; then \
	  echo "MAKE SIGNOFF OPEN: the sign-off command's verdict is not SIGNOFF PASS (not signed off)"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS"

# ------------------------------------------------------------------
# continuous integration
# ------------------------------------------------------------------
CI_STEPS = ci-bench ci-bench-order ci-model ci-place ci-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); echo "CI $$step PASS"; \
	  else failed=$$((failed+1)); echo "CI $$step FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Coverage runs from RTL freeze on. Mutants join once every bench run passes.
ci-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage --out build/signoff/ci-bench

# The bench's stimulus must not follow the simulator's process order: two
# Verilator builds (plain, line coverage) give the same port traces.
ci-bench-order:
	scripts/bench_order_check.sh build/bench-order

ci-model: model-test

ci-early:
	$(SIGNOFF) run $(CONFIG) --early build/flow/results/asap7/lce/base/3_3_place_gp.odb --out build/signoff/ci-early
