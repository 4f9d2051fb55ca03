# clock controller testbench (make occ-sim OCC_SEED=N)

OCC_SEED ?= 1
OCC_BUILD ?= build/occ

# Clock periods of the grade, from its one periods file, and the folder of
# its mode constraints. The benches take the periods as plusargs, and each
# run first compares them with the clocks of every mode's constraints.
OCC_PERIODS ?= constraints/periods.sdc
OCC_CONSTRAINTS ?= constraints
OCC_PERIODS_OF = tclsh scripts/check_periods.tcl $(1) $(OCC_PERIODS)
OCC_PERIOD_COMPARE = $(call OCC_PERIODS_OF,compare) $(OCC_CONSTRAINTS) func shift capture
OCC_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OCC_SOURCES := \
	rtl/dse_clock_gate.sv \
	rtl/dse_clock_mux.sv \
	rtl/dse_sync.sv \
	rtl/dse_reset_sync.sv \
	rtl/dse_occ.sv \
	tb/occ_tb.sv

# the kit's sequential models race in Verilator, which takes the cells in sim/cells instead
OCC_POPPY_CELLS := \
	$(OCC_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(OCC_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v
OCC_VERILATOR_CELLS := \
	sim/cells/DFFASRHQNx1_ASAP7_75t_R.v \
	sim/cells/DFFLQx4_ASAP7_75t_R.v \
	sim/cells/ICGx4_ASAP7_75t_R.v \
	$(OCC_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v

.PHONY: occ-sim occ-sim-verilator

occ-sim:
	mkdir -p $(OCC_BUILD)
	$(OCC_PERIOD_COMPARE)
	plusargs=$$($(call OCC_PERIODS_OF,plusargs)) || { echo "$$plusargs"; exit 1; }; \
	poppy sim $(OCC_SOURCES) $(addprefix -v ,$(OCC_POPPY_CELLS)) --top occ_tb \
		-nospecify --timescale 1ns/1ps --threads 1 --build-threads 4 \
		--seed $(OCC_SEED) +seed=$(OCC_SEED) $$plusargs > $(OCC_BUILD)/occ_sim.log 2>&1; \
	status=$$?; grep '^period:' $(OCC_BUILD)/occ_sim.log; tail -n 12 $(OCC_BUILD)/occ_sim.log; \
	$(call OCC_PERIODS_OF,ran) $(OCC_BUILD)/occ_sim.log || status=1; exit $$status

occ-sim-verilator:
	mkdir -p $(OCC_BUILD)
	$(OCC_PERIOD_COMPARE)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
		--Mdir $(OCC_BUILD)/verilator --top-module occ_tb -o occ_tb \
		$(OCC_SOURCES) $(OCC_VERILATOR_CELLS) > $(OCC_BUILD)/occ_verilator_build.log 2>&1
	plusargs=$$($(call OCC_PERIODS_OF,plusargs)) || { echo "$$plusargs"; exit 1; }; \
	$(OCC_BUILD)/verilator/occ_tb +seed=$(OCC_SEED) $$plusargs > $(OCC_BUILD)/occ_verilator.log 2>&1; \
	status=$$?; grep '^period:' $(OCC_BUILD)/occ_verilator.log; tail -n 12 $(OCC_BUILD)/occ_verilator.log; \
	$(call OCC_PERIODS_OF,ran) $(OCC_BUILD)/occ_verilator.log || status=1; exit $$status

# routed controllers with the delays of the final layout (make occ-sim-routed)
OCC_DEF ?= build/flow/final.def
OCC_SPEF_SS ?= build/signoff/charleston/parasitics/SS.spef
OCC_SPEF_FF ?= build/signoff/charleston/parasitics/FF.spef
OCC_ROUTED ?= $(OCC_BUILD)/routed
OCC_CORNERS := SS FF

# SS takes the late and FF the early value of every delay
OCC_MTM_SS := MAXIMUM
OCC_MTM_FF := MINIMUM

# occ-routed-corner CORNER CUT_FOLDER CUT_OPTIONS: delays, cut and run of one
# corner. Entries of the delay file that the simulator could not place leave
# those cells at zero delay, so any of them fails the run.
define occ-routed-corner
	mkdir -p $(OCC_ROUTED)/$(1)
	OCC_CORNER=$(1) OCC_DEF=$(OCC_DEF) OCC_SPEF=$(OCC_SPEF_$(1)) OCC_NETLIST=$(OCC_ROUTED)/$(1)/final.v \
	  OCC_SDF=$(OCC_ROUTED)/$(1)/final.sdf $(OPENROAD_EXE) -no_splash -threads 4 -exit scripts/occ_sdf.tcl \
	  > $(OCC_ROUTED)/$(1)/sdf.log 2>&1 || { tail -n 5 $(OCC_ROUTED)/$(1)/sdf.log; exit 1; }
	python3 scripts/occ_cut.py $(OCC_ROUTED)/$(1)/final.v $(OCC_ROUTED)/$(1)/final.sdf $(OCC_CELLS) \
	  $(OCC_ROUTED)/$(1)/$(2) $(3)
	plusargs=$$($(call OCC_PERIODS_OF,plusargs)) || { echo "$$plusargs"; exit 1; }; \
	poppy sim $(SOURCE_PREFIX)tb/occ_routed_tb.sv $(OCC_ROUTED)/$(1)/$(2)/occ_netlist.v -v $(OCC_ROUTED)/$(1)/$(2)/occ_cells.v \
	  +incdir+$(OCC_ROUTED)/$(1)/$(2) --top occ_routed_tb --timescale-override 1ns/1fs --threads 1 --build-threads 4 \
	  --seed $(OCC_SEED) +seed=$(OCC_SEED) +sdf=$(OCC_ROUTED)/$(1)/$(2)/occ_netlist.sdf +sdf_mtm=$(OCC_MTM_$(1)) \
	  $$plusargs > $(OCC_ROUTED)/$(1)/$(2)/sim.log 2>&1; \
	status=$$?; grep -m 1 '^period:' $(OCC_ROUTED)/$(1)/$(2)/sim.log; grep -m 5 '^FAIL' $(OCC_ROUTED)/$(1)/$(2)/sim.log; \
	sed -n '/^shortest high and low/,$$p' $(OCC_ROUTED)/$(1)/$(2)/sim.log | grep -v -e '^FAIL' -e 'warning' -e '^ *Time:'; \
	if grep -q 'were not applied' $(OCC_ROUTED)/$(1)/$(2)/sim.log; then echo "$(1): delay file not fully applied"; status=1; fi; \
	echo "$(1) $(2): exit $$status" > $(OCC_ROUTED)/$(1)/$(2)/status
endef

.PHONY: occ-sim-routed occ-sim-routed-fault

occ-sim-routed:
	$(OCC_PERIOD_COMPARE)
	$(call occ-routed-corner,SS,cut,)
	$(call occ-routed-corner,FF,cut,)
	@failed=0; for corner in $(OCC_CORNERS); do cat $(OCC_ROUTED)/$$corner/cut/status; \
	  grep -q 'exit 0$$' $(OCC_ROUTED)/$$corner/cut/status || failed=1; \
	  $(call OCC_PERIODS_OF,ran) $(OCC_ROUTED)/$$corner/cut/sim.log || failed=1; done; exit $$failed

# The same run on a copy whose select registers are bypassed, so that mux and
# gates follow test_mode & scan_en at once. It must fail on its checks at both
# corners, with every delay placed, and this target passes only then.
occ-sim-routed-fault:
	$(OCC_PERIOD_COMPARE)
	$(call occ-routed-corner,SS,fault,--fault select-bypass)
	$(call occ-routed-corner,FF,fault,--fault select-bypass)
	@failed=0; for corner in $(OCC_CORNERS); do cat $(OCC_ROUTED)/$$corner/fault/status; \
	  log=$(OCC_ROUTED)/$$corner/fault/sim.log; \
	  if grep -q 'exit 0$$' $(OCC_ROUTED)/$$corner/fault/status || grep -q 'were not applied' $$log \
	    || ! grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $$log; then \
	    echo "$$corner: the faulty copy was not caught"; failed=1; \
	  else echo "$$corner: the faulty copy fails, as it must"; fi; \
	  $(call OCC_PERIODS_OF,ran) $$log || failed=1; done; exit $$failed
