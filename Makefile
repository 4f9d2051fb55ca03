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
include tools/crossing.mk
include tools/lag.mk
include tools/checks.mk
include views.mk

.PHONY: all ci lock-check bench bench-quick model-test early floorplan-check place route final signoff clean
.PHONY: mute-src mute-synth mute-bench mute-checks mute-layout signoff-release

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
CI_STEPS := bench mute-bench g1228-bench compact-lock occ-sim crossing-sim model-test synth layout-place floorplan-check equivalence-placed early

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

# Release 1.1 is release 1.0 with the MUTE register, laid out afresh with the
# release flow in release 1.0's outline and with every pin where release
# 1.0's final DEF has it. Its sources are a copy of the project's with
# eco/mute.patch applied, and its own design file points the synthesis, the
# checks and the sign-off command into that copy.
MUTE_DIR := build/mute
MUTE_SOURCES := $(MUTE_DIR)/src
MUTE_DESIGN := $(MUTE_DIR)/design.json
MUTE_PATCH := eco/mute.patch
MUTE_COPIED := rtl model tb tests sim doc design.json
MUTE_CONFIG := signoff/charleston_mute.toml
MUTE_LAYOUT ?= $(MUTE_DIR)/flow
MUTE_PARASITICS ?= build/signoff/charleston_mute/parasitics

# patched sources
$(MUTE_DIR)/src.sha256: tools-always
	$(call content-stamp,$(MUTE_PATCH) $(sort $(shell find $(MUTE_COPIED) -type f)),"$(MUTE_COPIED)")

# Builds that share the patched sources may run side by side (the layouts of
# a study): the copy and its synthesis each hold a lock on the copy, so that
# no synthesis reads a copy that another build is rewriting.
MUTE_LOCK = mkdir -p $(MUTE_DIR) && flock $(MUTE_DIR)/.lock

$(MUTE_DESIGN): $(MUTE_DIR)/src.sha256 scripts/patched_sources.py
	$(MUTE_LOCK) python3 scripts/patched_sources.py $(MUTE_PATCH) $(MUTE_SOURCES) $@ $(MUTE_COPIED)

mute-src: $(MUTE_DESIGN)

MUTE_SETTINGS := DESIGN_JSON=$(MUTE_DESIGN) SOURCE_PREFIX=$(MUTE_SOURCES)/

mute-synth: mute-src
	$(MUTE_LOCK) $(MAKE) --no-print-directory $(MUTE_SETTINGS) SYNTH_DIR=$(MUTE_DIR)/synth synth

mute-bench: mute-src
	$(SIGNOFF) run $(MUTE_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/mute-bench

# own checks of the ECO layout, with the parasitics of its sign-off run
MUTE_CHECK_SETTINGS = $(MUTE_SETTINGS) CHECK_WORK=$(MUTE_DIR)/checks OCC_BUILD=$(MUTE_DIR)/occ \
  CHECK_DEF=$(MUTE_LAYOUT)/final.def CHECK_SPEF_SS=$(MUTE_PARASITICS)/SS.spef CHECK_SPEF_FF=$(MUTE_PARASITICS)/FF.spef \
  OCC_DEF=$(MUTE_LAYOUT)/final.def OCC_SPEF_SS=$(MUTE_PARASITICS)/SS.spef OCC_SPEF_FF=$(MUTE_PARASITICS)/FF.spef

mute-checks: mute-src
	$(MAKE) --no-print-directory $(MUTE_CHECK_SETTINGS) checks

# The pins come from release 1.0's final layout, which make final builds.
MUTE_PIN_DEF := build/flow/final.def
MUTE_LAYOUT_SETTINGS := LAYOUT_WORK=$(CURDIR)/$(MUTE_DIR)/layout LAYOUT_NETLIST=$(MUTE_DIR)/synth/$(TOP).v \
  LAYOUT_OUT=$(CURDIR)/$(MUTE_LAYOUT) LAYOUT_PIN_DEF=$(CURDIR)/$(MUTE_PIN_DEF)

.PHONY: mute-place mute-route mute-final
mute-place: mute-synth
	@test -f $(MUTE_PIN_DEF) || { echo "$(MUTE_PIN_DEF) is missing: make final first"; exit 1; }
	$(MAKE) --no-print-directory $(MUTE_LAYOUT_SETTINGS) layout-place

mute-route: mute-place
	$(MAKE) --no-print-directory $(MUTE_LAYOUT_SETTINGS) layout-route

mute-final: mute-route
	$(MAKE) --no-print-directory $(MUTE_LAYOUT_SETTINGS) final

# Speed grade G1228: release 1.1's function at clk_dp 1.2288 GHz and clk_obs
# 614.4 MHz (Architecture, Speed grade G1228). Its clock figures come from
# constraints/g1228/periods.sdc alone; its design file is release 1.1's with
# those periods and the testbench's period plusarg. It is synthesized from
# release 1.1's patched sources at its own clocks and laid out afresh with the
# release flow in a build folder of its own, in release 1.1's outline and
# with every pin where release 1.1's final DEF has it.
G1228_DIR := build/g1228
G1228_CONSTRAINTS := constraints/g1228
G1228_PERIODS := $(G1228_CONSTRAINTS)/periods.sdc
G1228_DESIGN := $(G1228_DIR)/design.json
G1228_CONFIG := signoff/charleston_g1228.toml
G1228_LAYOUT ?= $(G1228_DIR)/flow
G1228_PIN_DEF := $(MUTE_LAYOUT)/final.def
G1228_SETTINGS := DESIGN_JSON=$(G1228_DESIGN) SOURCE_PREFIX=$(MUTE_SOURCES)/
G1228_LAYOUT_SETTINGS := LAYOUT_WORK=$(CURDIR)/$(G1228_DIR)/layout LAYOUT_NETLIST=$(G1228_DIR)/synth/$(TOP).v \
  LAYOUT_CONSTRAINTS=$(CURDIR)/$(G1228_CONSTRAINTS)/flow.sdc LAYOUT_OUT=$(CURDIR)/$(G1228_LAYOUT) \
  LAYOUT_PIN_DEF=$(CURDIR)/$(G1228_PIN_DEF) LAYOUT_GRADE=g1228

.PHONY: g1228-src g1228-synth g1228-place g1228-route g1228-final g1228-bench g1228-slack

$(G1228_DESIGN): $(MUTE_DESIGN) $(G1228_PERIODS) scripts/grade.py
	mkdir -p $(@D)
	python3 scripts/grade.py design $(MUTE_DESIGN) $(G1228_PERIODS) $@

g1228-src: $(G1228_DESIGN)

g1228-synth: g1228-src
	$(MAKE) --no-print-directory $(G1228_SETTINGS) SYNTH_DIR=$(G1228_DIR)/synth \
	  SYNTH_SDC=$(G1228_CONSTRAINTS)/func.sdc SYNTH_FLOW_SDC=$(G1228_CONSTRAINTS)/flow.sdc synth

g1228-bench: g1228-src
	$(SIGNOFF) run $(G1228_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/g1228-bench

# The pins come from release 1.1's final layout, which make mute-layout builds.
g1228-place: g1228-synth
	@test -f $(G1228_PIN_DEF) || { echo "$(G1228_PIN_DEF) is missing: make mute-layout first"; exit 1; }
	$(MAKE) --no-print-directory $(G1228_LAYOUT_SETTINGS) layout-place

# endpoint slack by unit at the slow corner of the placed grade
g1228-slack:
	$(MAKE) --no-print-directory $(G1228_LAYOUT_SETTINGS) layout-slack SLACK_SDC=$(G1228_CONSTRAINTS)/func.sdc \
	  SLACK_DB=$(CURDIR)/$(G1228_DIR)/layout/results/asap7/charleston/base/3_place.odb

g1228-route: g1228-place
	$(MAKE) --no-print-directory $(G1228_LAYOUT_SETTINGS) layout-route

g1228-final: g1228-route
	$(MAKE) --no-print-directory $(G1228_LAYOUT_SETTINGS) final

# the grade's layout from a clean checkout, and its bumps against the sign-off's
g1228-layout: mute-layout
	$(MAKE) --no-print-directory g1228-final
	python3 scripts/bump_sources.py $(G1228_LAYOUT)/final.def $(G1228_LAYOUT)/bumps.toml
	cmp -s $(G1228_LAYOUT)/bumps.toml signoff/bumps.toml || { echo "signoff/bumps.toml does not fit the grade's layout"; exit 1; }

# own checks of the grade's layout at the grade's periods, with the parasitics
# of its sign-off run
G1228_PARASITICS ?= build/signoff/charleston_g1228/parasitics
G1228_CHECK_SETTINGS = $(G1228_SETTINGS) CHECK_WORK=$(G1228_DIR)/checks OCC_BUILD=$(G1228_DIR)/occ \
  CHECK_PERIODS=$(G1228_PERIODS) CHECK_CONSTRAINTS=$(G1228_CONSTRAINTS) CHECK_LIMITS=signoff/charleston_g1228.limits.toml \
  OCC_PERIODS=$(G1228_PERIODS) OCC_CONSTRAINTS=$(G1228_CONSTRAINTS) \
  CHECK_DEF=$(G1228_LAYOUT)/final.def CHECK_SPEF_SS=$(G1228_PARASITICS)/SS.spef CHECK_SPEF_FF=$(G1228_PARASITICS)/FF.spef \
  OCC_DEF=$(G1228_LAYOUT)/final.def OCC_SPEF_SS=$(G1228_PARASITICS)/SS.spef OCC_SPEF_FF=$(G1228_PARASITICS)/FF.spef

.PHONY: g1228-layout g1228-checks
g1228-checks: g1228-src
	$(MAKE) --no-print-directory $(G1228_CHECK_SETTINGS) checks

# Compact outline: release 1.1's function, netlist and clocks in a 1.5:1 die
# at least 15% smaller (Architecture, Compact outline). It is laid out afresh
# from release 1.1's synthesis with the release constraints, in a build
# folder of its own, with the settings of flow/compact.mk; its pins keep
# release 1.1's edges and order. COMPACT_DIR may name another folder, and
# MACRO_ARRANGEMENT another arrangement, for the floorplan study.
COMPACT_DIR ?= build/compact
COMPACT_CONFIG := signoff/charleston_compact.toml
COMPACT_LAYOUT ?= $(COMPACT_DIR)/flow
COMPACT_LAYOUT_SETTINGS = LAYOUT_WORK=$(CURDIR)/$(COMPACT_DIR)/layout LAYOUT_NETLIST=$(MUTE_DIR)/synth/$(TOP).v \
  LAYOUT_OUT=$(CURDIR)/$(COMPACT_LAYOUT) LAYOUT_PIN_DEF=$(CURDIR)/$(G1228_PIN_DEF) LAYOUT_GRADE=compact
COMPACT_RESULTS = $(CURDIR)/$(COMPACT_DIR)/layout/results/asap7/charleston/base

.PHONY: compact-place compact-route compact-final compact-slack compact-crossings compact-ir compact-floorplan-check

compact-place: mute-synth
	@test -f $(G1228_PIN_DEF) || { echo "$(G1228_PIN_DEF) is missing: make mute-layout first"; exit 1; }
	$(MAKE) --no-print-directory $(COMPACT_LAYOUT_SETTINGS) layout-place

compact-slack:
	$(MAKE) --no-print-directory $(COMPACT_LAYOUT_SETTINGS) layout-slack SLACK_DB=$(COMPACT_RESULTS)/3_place.odb

compact-route: compact-place
	$(MAKE) --no-print-directory $(COMPACT_LAYOUT_SETTINGS) layout-route

compact-final: compact-route
	$(MAKE) --no-print-directory $(COMPACT_LAYOUT_SETTINGS) final

# the derivative's layout from a clean checkout, and its bumps against the
# sign-off's
COMPACT_BUMPS := signoff/bumps_compact.toml
compact-layout: mute-layout
	$(MAKE) --no-print-directory compact-final
	python3 scripts/bump_sources.py $(COMPACT_LAYOUT)/final.def $(COMPACT_LAYOUT)/bumps.toml
	cmp -s $(COMPACT_LAYOUT)/bumps.toml $(COMPACT_BUMPS) || { echo "$(COMPACT_BUMPS) does not fit the derivative's layout"; exit 1; }

compact-lock:
	$(SIGNOFF) run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) --only lock --out build/signoff/compact-lock

# own checks of the derivative's layout, with the parasitics of its sign-off
# run, and the floorplan and scan check on its placed design
COMPACT_PARASITICS ?= build/signoff/charleston_compact/parasitics
COMPACT_CHECK_SETTINGS = $(MUTE_SETTINGS) CHECK_WORK=$(COMPACT_DIR)/checks OCC_BUILD=$(COMPACT_DIR)/occ CHECK_LIMITS=signoff/charleston_compact.limits.toml \
  CHECK_DEF=$(COMPACT_LAYOUT)/final.def CHECK_SPEF_SS=$(COMPACT_PARASITICS)/SS.spef CHECK_SPEF_FF=$(COMPACT_PARASITICS)/FF.spef \
  OCC_DEF=$(COMPACT_LAYOUT)/final.def OCC_SPEF_SS=$(COMPACT_PARASITICS)/SS.spef OCC_SPEF_FF=$(COMPACT_PARASITICS)/FF.spef

.PHONY: compact-layout compact-lock compact-checks compact-image
compact-checks: mute-src
	@failed=0; \
	$(MAKE) --no-print-directory compact-floorplan-check || failed=1; \
	$(MAKE) --no-print-directory $(COMPACT_CHECK_SETTINGS) checks || failed=1; \
	exit $$failed

# one own check of the derivative, as compact-check-NAME for check-NAME, or
# any target of the checks with the derivative's settings, as compact-do-NAME
compact-check-%: mute-src
	$(MAKE) --no-print-directory $(COMPACT_CHECK_SETTINGS) check-$*

compact-do-%: mute-src
	$(MAKE) --no-print-directory $(COMPACT_CHECK_SETTINGS) $*

# the derivative's layout picture for its run record, 640 pixels wide
compact-image:
	mkdir -p $(COMPACT_DIR)/readme
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(COMPACT_LAYOUT)/final.def LAYOUT_IMAGE_DIR=$(COMPACT_DIR)/readme LAYOUT_IMAGE_WIDTH=640 \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads 4 flow/layout_image.tcl > $(COMPACT_DIR)/readme/layout_image.log 2>&1 \
	  || { tail -n 20 $(COMPACT_DIR)/readme/layout_image.log; exit 1; }
	cp $(COMPACT_DIR)/readme/layout.png runs/compact_layout.png
	cp $(COMPACT_DIR)/readme/layout_clock.png runs/compact_layout_clock.png

# floorplan and scan rules on the placed derivative, against its own outline
# and utilization
compact-floorplan-check:
	$(MAKE) --no-print-directory $(COMPACT_LAYOUT_SETTINGS) layout-check

# nets across the table column in the global route
compact-crossings:
	python3 scripts/column_crossings.py $(COMPACT_RESULTS)/5_route.def $(COMPACT_RESULTS)/route.guide

# the placed design's static drop, fed at the derivative's own bumps
compact-ir:
	$(MAKE) --no-print-directory $(COMPACT_LAYOUT_SETTINGS) layout-ir IR_WORK=$(CURDIR)/$(COMPACT_DIR)/ir \
	  IR_DB=$(COMPACT_RESULTS)/3_place.odb IR_DEF=$(COMPACT_RESULTS)/3_place.def

# The whole sign-off from a clean checkout: releases 1.0, 1.1, 1.2 (G1228)
# and 1.3 (the compact outline), each with its own log under build/signoff,
# run by scripts/signoff_all.sh after release 1.0's layout: the four sign-off
# runs follow each other, with layouts, views and own checks beside them as
# their measured memory allows (the script and doc/signoff.rst give the order
# and the peaks).
MEMORY_LOG := build/signoff/memory.log

signoff: final
	MAKE="$(MAKE)" scripts/signoff_all.sh

# the sign-off runs of releases 1.1, 1.2 and 1.3, as make signoff runs them
.PHONY: signoff-mute signoff-g1228 signoff-compact
signoff-mute:
	$(SIGNOFF) run $(MUTE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-g1228:
	$(SIGNOFF) run $(G1228_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-compact:
	$(SIGNOFF) run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-release:
	python3 scripts/bump_sources.py build/flow/final.def build/flow/bumps.toml
	cmp -s build/flow/bumps.toml signoff/bumps.toml || { echo "signoff/bumps.toml is stale: copy build/flow/bumps.toml"; exit 1; }
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

mute-layout:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory mute-final
	python3 scripts/bump_sources.py $(MUTE_LAYOUT)/final.def $(MUTE_LAYOUT)/bumps.toml
	cmp -s $(MUTE_LAYOUT)/bumps.toml signoff/bumps.toml || { echo "signoff/bumps.toml does not fit release 1.1's layout"; exit 1; }

# the README's picture: the release 1.1 layout, 640 pixels wide
.PHONY: readme-image
readme-image:
	mkdir -p $(MUTE_DIR)/readme
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(MUTE_LAYOUT)/final.def LAYOUT_IMAGE_DIR=$(MUTE_DIR)/readme LAYOUT_IMAGE_WIDTH=640 \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads 4 flow/layout_image.tcl > $(MUTE_DIR)/readme/layout_image.log 2>&1 \
	  || { tail -n 20 $(MUTE_DIR)/readme/layout_image.log; exit 1; }
	cp $(MUTE_DIR)/readme/layout.png runs/layout.png

# the grade's layout picture for its run record, 640 pixels wide
.PHONY: g1228-image
g1228-image:
	mkdir -p $(G1228_DIR)/readme
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(G1228_LAYOUT)/final.def LAYOUT_IMAGE_DIR=$(G1228_DIR)/readme LAYOUT_IMAGE_WIDTH=640 \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads 4 flow/layout_image.tcl > $(G1228_DIR)/readme/layout_image.log 2>&1 \
	  || { tail -n 20 $(G1228_DIR)/readme/layout_image.log; exit 1; }
	cp $(G1228_DIR)/readme/layout.png runs/g1228_layout.png
	cp $(G1228_DIR)/readme/layout_clock.png runs/g1228_layout_clock.png

clean:
	rm -rf build/*
