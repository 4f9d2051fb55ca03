SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp

CONFIG := signoff/charleston.toml
SIGNOFF := signoff
SIGNOFF_JOBS ?= 8
# the full run renews runs/signoff.csv, which is then committed
SIGNOFF_ARGS ?= --record

include tools/tools.mk
include tools/pnr.mk
include tools/occ.mk
include tools/checks.mk
include views.mk

.PHONY: all ci lock-check bench bench-quick model-test early floorplan-check place route final signoff clean

all: views

# function
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/bench

bench-quick:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench-quick

model-test:
	mkdir -p build/model
	verilator --binary --timing -j 4 -Wno-fatal -f tests/model/dse_model_test.f \
	  --top-module dse_model_test -Mdir build/model > build/model/build.log 2>&1 || { tail -n 20 build/model/build.log; exit 1; }
	build/model/Vdse_model_test +verilator+quiet > build/model/run.log 2>&1; status=$$?; tail -n 3 build/model/run.log; exit $$status

# constraints and taps on the placed design
early: layout-place
	$(SIGNOFF) run $(CONFIG) --early $(LAYOUT_RESULTS)/3_place.def --out build/signoff/early

floorplan-check: layout-place
	$(MAKE) --no-print-directory layout-check

place: layout-place


# Each step runs even when an earlier one failed, so that one run shows every
# miss; the last line counts them. A step whose name is a key of
# signoff/pending is still run and printed, and counts as open, not failed.
CI_STEPS := bench occ-sim model-test synth layout-place floorplan-check equivalence-placed early

ci:
	@passed=0; failed=0; open=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  elif grep -q "^$$step[[:space:]]" signoff/pending 2>/dev/null; then open=$$((open + 1)); echo "OPEN: $$step (listed in signoff/pending)"; \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "open: $$open"; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# the whole sign-off from a clean checkout: layout to GDS, the hand-off
# views (which the sign-off compares with the committed ones), then the
# sign-off command and the project's own checks
signoff: final
	python3 scripts/bump_sources.py build/flow/final.def build/flow/bumps.toml
	cmp -s build/flow/bumps.toml signoff/bumps.toml || { echo "signoff/bumps.toml is stale: copy build/flow/bumps.toml"; exit 1; }
	status=0; \
	  $(MAKE) --no-print-directory -j $(VIEWS_SESSIONS) views-files || status=1; \
	  $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) --no-print-directory checks || status=1; exit $$status

clean:
	rm -rf build/*
