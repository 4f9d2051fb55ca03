# The project's own sign-off checks (doc/signoff.rst). Included by the top
# Makefile; every path may be overridden on the command line.

FLOW_HOME ?= /opt/orfs/flow
CHECK_SIM ?= poppy sim
CHECK_OPENROAD ?= openroad -no_init -no_splash -exit
CHECK_WORK ?= build/checks
CHECK_TIMEOUT ?= 1800

# the final layout and its parasitics
CHECK_DEF ?= build/flow/final.def
CHECK_SPEF_SS ?= build/signoff/charleston/parasitics/SS.spef
CHECK_SPEF_FF ?= build/signoff/charleston/parasitics/FF.spef

CHECK_CELLS := $(CHECK_WORK)/cells/cells.v
CHECK_NETLIST := $(CHECK_WORK)/netlist/charleston.v
CHECK_MACRO_MODELS := $(wildcard $(SOURCE_PREFIX)sim/macros/*.v)
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
CHECK_BENCH := $(shell python3 -c 'import json; b = json.load(open("$(DESIGN_JSON)"))["bench"] or {}; print(" ".join(b.get("files") or []))')
CHECK_BENCH_INCLUDES := $(shell python3 -c 'import json; b = json.load(open("$(DESIGN_JSON)"))["bench"] or {}; print(" ".join("-I" + d for d in (b.get("inc") or [])))')

# Clock periods of the grade, from its one periods file, and the folder of
# its mode constraints (func.sdc, shift.sdc and capture.sdc). The benches
# take the periods as plusargs, and every check compares them with the
# clocks of the constraints that it reads.
CHECK_PERIODS ?= constraints/periods.sdc
CHECK_CONSTRAINTS ?= constraints
CHECK_PERIOD_SETTINGS = CHECK_PERIODS=$(CHECK_PERIODS) CHECK_CONSTRAINTS=$(CHECK_CONSTRAINTS)
CHECK_PERIOD_STAMP := $(CHECK_WORK)/periods.sha256
CHECK_PERIODS_OF = tclsh scripts/check_periods.tcl $(1) $(CHECK_PERIODS)

# Runs that keep their results between calls rerun when the grade's periods
# change, also when CHECK_PERIODS names another file.
$(CHECK_PERIOD_STAMP): tools-always
	$(call content-stamp,$(CHECK_PERIODS),"$(CHECK_PERIODS)")

# The simulator is four-state and runs netlists without specify delays.
CHECK_SIM_NETLIST = $(CHECK_SIM) -nospecify --threads 4 --seed 1 -v $(CHECK_CELLS) $(CHECK_MACRO_MODELS)

export FLOW_HOME CHECK_TIMEOUT

.PHONY: checks scan-description check-clock-tree check-vt-share check-xprop check-scan check-scan-enable check-power

checks:
	@failed=0; \
	for target in check-clock-tree check-vt-share check-xprop check-scan check-scan-enable check-power occ-sim-routed occ-sim-routed-fault; do \
	  $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed failed"; test $$failed -eq 0

$(CHECK_CELLS): scripts/cell_models.tcl
	mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

$(CHECK_NETLIST): $(CHECK_DEF) scripts/final_netlist.tcl
	mkdir -p $(@D)
	CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST_OUT=$@ $(CHECK_OPENROAD) scripts/final_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -n 5 $(@D)/netlist.log; exit 1; }

# insertion delay, skew and clock-path slew, each mode at SS and FF
check-clock-tree:
	mkdir -p $(CHECK_WORK)/clock_tree
	CHECK_DEF=$(CHECK_DEF) CHECK_SPEF_SS=$(CHECK_SPEF_SS) CHECK_SPEF_FF=$(CHECK_SPEF_FF) $(CHECK_PERIOD_SETTINGS) \
	  CHECK_DIR=$(abspath $(CHECK_WORK)/clock_tree) \
	  $(CHECK_OPENROAD) scripts/clock_tree.tcl > $(CHECK_WORK)/clock_tree/summary.log 2>&1; \
	  status=$$?; grep -v '^\[' $(CHECK_WORK)/clock_tree/summary.log; exit $$status

check-vt-share:
	mkdir -p $(CHECK_WORK)/vt_share
	CHECK_DEF=$(CHECK_DEF) $(CHECK_OPENROAD) scripts/vt_share.tcl > $(CHECK_WORK)/vt_share/vt_share.log 2>&1; \
	  status=$$?; grep -v '^\[' $(CHECK_WORK)/vt_share/vt_share.log; exit $$status

# four-state run of the RTL through each reset
check-xprop: $(CHECK_CELLS)
	mkdir -p $(CHECK_WORK)/xprop
	$(call CHECK_PERIODS_OF,compare) $(CHECK_CONSTRAINTS) func
	plusargs=$$($(call CHECK_PERIODS_OF,plusargs)) || { echo "$$plusargs"; exit 1; }; \
	$(CHECK_SIM) $(CHECK_RTL) $(CHECK_MACRO_MODELS) -v $(CHECK_CELLS) $(SOURCE_PREFIX)tb/xprop_tb.sv --top xprop_tb \
	  --threads 1 --seed 1 $$plusargs > $(CHECK_WORK)/xprop/xprop.log 2>&1; \
	  status=$$?; grep -E '^(period|FIGURE|[0-9]+ passed|ERROR|[0-9.]+ ns)' $(CHECK_WORK)/xprop/xprop.log; \
	  $(call CHECK_PERIODS_OF,ran) $(CHECK_WORK)/xprop/xprop.log || status=1; \
	  tail -n 1 $(CHECK_WORK)/xprop/xprop.log | grep -q '^1 passed, 0 failed$$' && test $$status -eq 0

# Scan description of the final layout. The controllers' capture sequence is
# measured on the RTL, the chains are traced in the layout.
CHECK_SCAN := $(CHECK_WORK)/scan
CHECK_SCAN_DESCRIPTION ?= $(CHECK_SCAN)/charleston.scan

$(CHECK_SCAN)/protocol.log: $(CHECK_CELLS) $(CHECK_RTL) scripts/scan_description.sv $(CHECK_PERIOD_STAMP)
	mkdir -p $(@D)
	plusargs=$$($(call CHECK_PERIODS_OF,plusargs)) || { echo "$$plusargs"; exit 1; }; \
	$(CHECK_SIM) $(CHECK_RTL) $(CHECK_MACRO_MODELS) -v $(CHECK_CELLS) scripts/scan_description.sv \
	  --top scan_protocol_tb --threads 1 --seed 1 $$plusargs > $@ 2>&1 || { tail -n 5 $@; exit 1; }

$(CHECK_SCAN)/charleston.scan: $(CHECK_DEF) $(CHECK_SCAN)/protocol.log scripts/scan_description.tcl scripts/periods.tcl
	CHECK_DEF=$(CHECK_DEF) SCAN_PROTOCOL_LOG=$(CHECK_SCAN)/protocol.log SCAN_DESCRIPTION=$@ CHECK_PERIODS=$(CHECK_PERIODS) \
	  $(CHECK_OPENROAD) scripts/scan_description.tcl > $(@D)/description.log 2>&1 \
	  || { tail -n 5 $(@D)/description.log; exit 1; }
	grep '^period:' $(@D)/description.log; tail -n 1 $(@D)/description.log

scan-description: $(CHECK_SCAN)/charleston.scan

# shift through every chain of the final netlist and one capture per domain,
# as the description gives them
check-scan: $(CHECK_CELLS) $(CHECK_NETLIST) $(CHECK_SCAN_DESCRIPTION)
	mkdir -p $(CHECK_SCAN)
	$(call CHECK_PERIODS_OF,compare) $(CHECK_CONSTRAINTS) shift capture
	tclsh scripts/scan_shift.tcl $(CHECK_SCAN_DESCRIPTION) $(CHECK_SCAN)/scan_tb.sv $(CHECK_PERIODS)
	$(CHECK_SIM_NETLIST) $(CHECK_NETLIST) $(CHECK_SCAN)/scan_tb.sv --top scan_tb \
	  > $(CHECK_SCAN)/scan.log 2>&1; \
	  status=$$?; grep -E '^(period|FIGURE|[0-9]+ passed|ERROR|chain |clk_)' $(CHECK_SCAN)/scan.log; \
	  $(call CHECK_PERIODS_OF,ran) $(CHECK_SCAN)/scan.log || status=1; \
	  tail -n 1 $(CHECK_SCAN)/scan.log | grep -q '^1 passed, 0 failed$$' && test $$status -eq 0

# scan_en at every scan enable pin against the capture pulses and the tester
CHECK_SCAN_EN_BUDGET ?= 2000

check-scan-enable: $(CHECK_SCAN_DESCRIPTION)
	mkdir -p $(CHECK_WORK)/scan_enable
	CHECK_DEF=$(CHECK_DEF) CHECK_SPEF_SS=$(CHECK_SPEF_SS) CHECK_SPEF_FF=$(CHECK_SPEF_FF) $(CHECK_PERIOD_SETTINGS) \
	  CHECK_SCAN_DESCRIPTION=$(abspath $(CHECK_SCAN_DESCRIPTION)) CHECK_SCAN_EN_BUDGET=$(CHECK_SCAN_EN_BUDGET) \
	  CHECK_DIR=$(abspath $(CHECK_WORK)/scan_enable) \
	  tclsh scripts/scan_enable_timing.tcl > $(CHECK_WORK)/scan_enable/summary.log 2>&1; \
	  status=$$?; grep -v '^\[' $(CHECK_WORK)/scan_enable/summary.log; exit $$status

# Idle and workload runs of the testbench on the final netlist. The first run
# of each gives the bench's window, the second writes the activity of that
# window alone and is stopped at its end. Both run at the grade's clk_dp
# period, and the bench runs clk_obs at twice that.
CHECK_POWER := $(CHECK_WORK)/power
CHECK_SIM_BENCH = $(CHECK_SIM_NETLIST) $(CHECK_BENCH_INCLUDES) $(CHECK_BENCH) $(CHECK_NETLIST) --top charleston_tb

define check-activity
$(CHECK_POWER)/$(1).log: $(CHECK_CELLS) $(CHECK_NETLIST) $(CHECK_PERIOD_STAMP)
	mkdir -p $(CHECK_POWER)
	@test -n "$(CHECK_BENCH)" || { echo "$(DESIGN_JSON) names no testbench"; exit 1; }
	$(call CHECK_PERIODS_OF,compare) $(CHECK_CONSTRAINTS) func
	period=$$$$($(call CHECK_PERIODS_OF,bench)) || { echo "$$$$period"; exit 1; }; \
	{ echo "plusarg $$$$period"; $(CHECK_SIM_BENCH) +test=$(1) $$$$period; } > $$@ 2>&1 || { tail -n 5 $$@; exit 1; }

$(CHECK_POWER)/$(1).saif: $(CHECK_POWER)/$(1).log
	start=$$$$(awk '$$$$1 == "FIGURE" && $$$$2 == "$(2)_start_ns" { print $$$$3 }' $$<); \
	end=$$$$(awk '$$$$1 == "FIGURE" && $$$$2 == "$(2)_end_ns" { print $$$$3 }' $$<); \
	test -n "$$$$start" -a -n "$$$$end" || { echo "no $(2) window in $$<"; exit 1; }; \
	period=$$$$($(call CHECK_PERIODS_OF,bench)) || { echo "$$$$period"; exit 1; }; \
	$(CHECK_SIM_BENCH) +test=$(1) $$$$period --activity $$@ --activity-scope charleston_tb.dut \
	  --activity-from $$$$((start * 1000)) -timeout $$$$((end * 1000)) \
	  --status $$@.status --status-ended > $$(@:.saif=_window.log) 2>&1; \
	  grep -q '^timeout' $$@.status || { echo "the $(1) run ended before its window"; rm -f $$@; exit 1; }
endef
$(eval $(call check-activity,idle,idle))
$(eval $(call check-activity,workload,load))

# the grade's limits give the power corner and the macro figures
CHECK_LIMITS ?= signoff/charleston.limits.toml

check-power: $(CHECK_POWER)/idle.saif $(CHECK_POWER)/workload.saif
	CHECK_LIMITS=$(abspath $(CHECK_LIMITS)) CHECK_DEF=$(CHECK_DEF) CHECK_SPEF_SS=$(CHECK_SPEF_SS) CHECK_SPEF_FF=$(CHECK_SPEF_FF) CHECK_POWER_DIR=$(abspath $(CHECK_POWER)) \
	  $(CHECK_PERIOD_SETTINGS) \
	  $(CHECK_OPENROAD) scripts/power_ratio.tcl > $(CHECK_POWER)/power_ratio.log 2>&1; \
	  status=$$?; grep -v '^\[' $(CHECK_POWER)/power_ratio.log; exit $$status
