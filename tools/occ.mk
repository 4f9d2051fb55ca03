# clock controller testbench (make occ-sim OCC_SEED=N)

OCC_SEED ?= 1
OCC_BUILD := build/occ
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
	poppy sim $(OCC_SOURCES) $(addprefix -v ,$(OCC_POPPY_CELLS)) --top occ_tb \
		-nospecify --timescale 1ns/1ps --threads 1 --build-threads 4 \
		--seed $(OCC_SEED) +seed=$(OCC_SEED) > $(OCC_BUILD)/occ_sim.log 2>&1; \
	status=$$?; tail -n 12 $(OCC_BUILD)/occ_sim.log; exit $$status

occ-sim-verilator:
	mkdir -p $(OCC_BUILD)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
		--Mdir $(OCC_BUILD)/verilator --top-module occ_tb -o occ_tb \
		$(OCC_SOURCES) $(OCC_VERILATOR_CELLS) > $(OCC_BUILD)/occ_verilator_build.log 2>&1
	$(OCC_BUILD)/verilator/occ_tb +seed=$(OCC_SEED) > $(OCC_BUILD)/occ_verilator.log 2>&1; \
	status=$$?; tail -n 12 $(OCC_BUILD)/occ_verilator.log; exit $$status
