# handshake crossings with wire delays on the RTL, at the periods of both
# grades (make crossing-sim)

CROSSING_BUILD ?= build/crossing
CROSSING_PERIODS ?= constraints/periods.sdc constraints/g1228/periods.sdc
CROSSING_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
CROSSING_CELLS := \
	$(wildcard sim/cells/*.v) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v

.PHONY: crossing-sim

crossing-sim:
	mkdir -p $(CROSSING_BUILD)
	status=0; \
	for periods in $(CROSSING_PERIODS); do \
	  log=$(CROSSING_BUILD)/crossing_$$(basename $$(dirname $$periods)).log; \
	  period=$$(tclsh scripts/check_periods.tcl bench $$periods) || { echo "$$period"; exit 1; }; \
	  $(SIM) $(addprefix $(SOURCE_PREFIX),$(RTL_FILES)) $(wildcard sim/macros/*.v) $(addprefix -v ,$(CROSSING_CELLS)) \
	    $(CROSSING_BENCH) tb/crossing_tb.sv -Itb --top crossing_tb -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
	    --timescale 1ns/1ps --threads 1 --build-threads 4 +test=crossings $$period > $$log 2>&1 || status=1; \
	  echo "$$periods: $$(tail -n 1 $$log)"; \
	done; \
	exit $$status
