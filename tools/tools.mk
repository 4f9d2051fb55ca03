# commands
SYNTH := gatesyn
OPENROAD_EXE := /usr/local/bin/laypnr
SIM := poppy sim
SIM_VERILATE := poppy verilate
EQCHECK := eqcheck
export OPENROAD_EXE

empty :=
space := $(empty) $(empty)
comma := ,

TOP := charleston
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Sources, from the design file once it exists. A patched copy of the
# sources (the ECO's) gives its own design file and its folder as prefix.
DESIGN_JSON ?= design.json
SOURCE_PREFIX ?=
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')
else
RTL_FILES := $(filter-out %_tb.sv,$(wildcard rtl/*.sv))
RTL_INCLUDES :=
endif

# slow corner Liberty, as synthesis reads it
MEMORIES := fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_64x256
SLOW_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
SLOW_LIBS += $(foreach memory,$(MEMORIES),$(LIB_DIR)/$(memory).lib)

.PHONY: synth synth-timing eqcheck tools-always

# A stamp holds the sha256 of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content and never on a new date alone.
define content-stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo $(2); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

tools-always:

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_FLOW_SDC ?= constraints/flow.sdc
SYNTH_PARAMETERS ?=
SYNTH_SLVT ?= 0
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(filter-out constraints/shift.sdc constraints/capture.sdc,$(wildcard constraints/*.sdc)) \
  $(filter-out $(wildcard constraints/*.sdc),$(wildcard $(dir $(SYNTH_SDC))*.sdc))

$(SYNTH_DIR)/inputs.sha256: tools-always
	$(call content-stamp,$(SYNTH_INPUTS),"$(RTL_FILES) $(RTL_INCLUDES) $(SYNTH_SLVT) $(SYNTH_PARAMETERS) $(shell $(SYNTH) --version)")

$(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).sdc &: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).sdc
	printf '%s\n' $(addprefix +incdir+,$(RTL_INCLUDES)) $(RTL_FILES) > $(SYNTH_DIR)/files.txt
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_DIR)/files.txt $(SYNTH_SDC) $(SYNTH_FLOW_SDC) $(THREADS) $(SYNTH_SLVT) $(SYNTH_PARAMETERS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-046|PROOF-001' $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).sdc

# worst paths of the netlist in each mode, ideal clocks and no wires
TIMING_DIR := build/synth/timing
MODES := func shift capture

$(TIMING_DIR)/inputs.sha256: tools-always $(SYNTH_DIR)/$(TOP).v
	$(call content-stamp,$(SYNTH_DIR)/$(TOP).v $(wildcard constraints/*.sdc) tools/timing.tcl,"$(shell $(OPENROAD_EXE) --version)")

$(TIMING_DIR)/%.rpt: export TIMING_LIBS = $(SLOW_LIBS)
$(TIMING_DIR)/%.rpt: $(TIMING_DIR)/inputs.sha256
	TIMING_NETLIST=$(SYNTH_DIR)/$(TOP).v TIMING_SDC=constraints/$*.sdc TIMING_REPORT=$@ $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) tools/timing.tcl > $(@:.rpt=.log) 2>&1 || { tail -n 20 $(@:.rpt=.log); exit 1; }

synth-timing: $(foreach mode,$(MODES),$(TIMING_DIR)/$(mode).rpt)

# equivalence of the flow's last netlist with the RTL
EQCHECK_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQCHECK_DIR ?= build/eqcheck
EQCHECK_CLOCKS := clk_dp clk_obs scan_clk
EQCHECK_REMOVED := scan_out
EQCHECK_WALL_S ?= 900
PHYSICAL_CELLS := TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
EQCHECK_IGNORED ?= $(foreach cell,$(PHYSICAL_CELLS),$(foreach flavour,L R SL,$(cell)_ASAP7_75t_$(flavour)))
EQCHECK_ROOT_GATES := u_occ_(dp|obs)\.g_branch\[[0-9]+\]\.u_gate\.u_cell
EQCHECK_ROOT_CELLS := ICGx[0-9]+_ASAP7_75t_(L|R|SL)
EQCHECK_INPUTS = $(RTL_FILES) $(EQCHECK_NETLIST) tools/tools.mk tools/without_port.py tools/cut_gates.py
EQ_REAL = $(realpath $(EQCHECK_DIR))

$(EQCHECK_DIR)/inputs.sha256: tools-always $(EQCHECK_NETLIST)
	$(call content-stamp,$(EQCHECK_INPUTS),"$(shell $(EQCHECK) --version) $(shell $(SYNTH) --version)")

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one level below.
# The root gates of both clock controllers are the same cells in the RTL and in
# the netlist. They are cut out of the reference, the netlist and every stage:
# each gated clock becomes an input that the proof takes as a clock, and each
# pin into the gate an output that it compares. Left in, they put the leaf gates
# of synthesis behind the test clock mux, whose select flop has no reset, and
# the search finds no relation between the registers.
$(EQCHECK_DIR)/passed: $(EQCHECK_DIR)/inputs.sha256 $(EQCHECK_NETLIST)
	rm -f $@
	rm -rf $(EQ_REAL)/in && mkdir -p $(EQ_REAL)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -I ,$(RTL_INCLUDES)) --ignore-assertions \
	  $(addprefix --remove-port ,$(EQCHECK_REMOVED)) --findings $(EQ_REAL)/in/ref.findings -o $(EQ_REAL)/in/ref.v $(RTL_FILES) \
	  > $(EQ_REAL)/ref.log 2>&1 || { tail -n 20 $(EQ_REAL)/ref.log; exit 1; }
	python3 tools/without_port.py $(EQCHECK_NETLIST) $(EQ_REAL)/in/net.v $(TOP) $(EQCHECK_REMOVED)
	stages=; if [ -d $(SYNTH_DIR)/stages ]; then stages="--stages $(SYNTH_DIR)/stages $(EQ_REAL)/in/stages"; fi; \
	python3 tools/cut_gates.py --top $(TOP) --instances '$(EQCHECK_ROOT_GATES)' --cells '$(EQCHECK_ROOT_CELLS)' --clocks $(EQ_REAL)/in/cut_clocks.txt $$stages \
	  $(EQ_REAL)/in/ref.v:$(EQ_REAL)/in/ref.v $(EQ_REAL)/in/net.v:$(EQ_REAL)/in/net.v
	@clocks="$(strip $(EQCHECK_CLOCKS)) $$(cat $(EQ_REAL)/in/cut_clocks.txt)"; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "reset: {rst_dp_n: 0, rst_obs_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "clock_gates: as_enables"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_REAL)/in/ref.findings; then echo "golden_x: dont_care"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$(echo $$clocks | sed 's/ /, /g')]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "ignored_cells: [$(subst $(space),$(comma)$(space),$(strip $(EQCHECK_IGNORED)))]"; \
	  if [ -d $(EQ_REAL)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQ_REAL)/job.yaml
	cd $(EQ_REAL) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h 'Verdict' $(EQ_REAL)/eqcheck.log; exit $$status
	cp $(EQCHECK_DIR)/inputs.sha256 $@

eqcheck: $(EQCHECK_DIR)/passed


# every command that the build runs, for CI to check before it starts
.PHONY: tools-check equivalence-placed
tools-check:
	@for command in signoff $(SYNTH) $(OPENROAD_EXE) $(firstword $(SIM)) $(EQCHECK) openroad verilator yosys klayout; do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done

# the placed, scan-stitched netlist, proved equal to the RTL in CI
PLACED_DB ?= build/layout/results/asap7/charleston/base/3_place.odb
PLACED_NETLIST ?= build/layout/placed.v

$(PLACED_NETLIST): $(PLACED_DB) flow/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(OPENROAD_EXE) -exit -no_splash flow/write_netlist.tcl > $(@:.v=_netlist.log) 2>&1 \
	  || { tail -n 20 $(@:.v=_netlist.log); exit 1; }

equivalence-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=$(PLACED_NETLIST)
