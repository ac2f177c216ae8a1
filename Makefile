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
lint:
	verilator --lint-only -Wno-fatal --timing -Isim --top-module lce \
	  $$(jq -r '.files[]' design.json) sim/*.sv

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

# ------------------------------------------------------------------
# sign-off
# ------------------------------------------------------------------
signoff:
	$(SIGNOFF) run $(CONFIG)
