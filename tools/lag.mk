# the lag run with its seed offset by +draws=N, to see the carrier case's
# rounds beyond the bench's own draws (make lag-draws)

LAG_BUILD ?= build/lag
LAG_DRAWS ?= 0 1 2 3 4
LAG_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
LAG_CELLS := \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v

.PHONY: lag-draws

# a run that ends without a verdict fails the target; a BENCH FAIL is reported
lag-draws:
	mkdir -p $(LAG_BUILD)
	period=$$(tclsh scripts/check_periods.tcl bench constraints/periods.sdc) || { echo "$$period"; exit 1; }; \
	status=0; \
	for draws in $(LAG_DRAWS); do \
	  log=$(LAG_BUILD)/lag_draws$$draws.log; \
	  $(SIM) $(addprefix $(SOURCE_PREFIX),$(RTL_FILES)) $(wildcard sim/macros/*.v) $(addprefix -v ,$(LAG_CELLS)) \
	    -nospecify -Itb $(LAG_BENCH) --top charleston_tb --timescale 1ns/1ps --threads 2 --build-threads 4 \
	    +test=lag $$period +draws=$$draws > $$log 2>&1; \
	  grep -h "carrier: true lag\|^ERROR" $$log | sed "s/^/draws $$draws: /"; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	  [ -n "$$verdict" ] || { verdict="no verdict"; status=1; }; \
	  echo "draws $$draws: $$verdict"; \
	done; \
	exit $$status
