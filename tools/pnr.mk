FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
LAYOUT_ROOT ?= $(CURDIR)
LAYOUT_WORK ?= $(LAYOUT_ROOT)/build/layout
LAYOUT_NETLIST ?= $(LAYOUT_ROOT)/build/synth/charleston.v
LAYOUT_CONSTRAINTS ?= $(LAYOUT_ROOT)/constraints/flow.sdc
LAYOUT_THREADS ?= 8
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/charleston/base

# The stock flow would copy the netlist again on every call and redo every
# stage, so the copies are made here and passed as old files.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk WORK_HOME=$(LAYOUT_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_CONSTRAINTS) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(LAYOUT_RESULTS)
	cp $< $@
	rm -f $(LAYOUT_RESULTS)/1_synth.odb

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_CONSTRAINTS)
	mkdir -p $(LAYOUT_RESULTS)
	cp $< $@
	rm -f $(LAYOUT_RESULTS)/1_synth.odb

# The stock flow does not follow its hook scripts, so a change to a stage's
# scripts removes that stage's databases.
LAYOUT_FLOORPLAN_SCRIPTS = $(addprefix $(LAYOUT_ROOT)/flow/,config.mk floorplan.tcl geometry.tcl pins.tcl \
  scan_swap.tcl macros.tcl blockages.tcl pdn.tcl)
LAYOUT_PLACE_SCRIPTS = $(addprefix $(LAYOUT_ROOT)/flow/,scan_stitch.tcl timing_report.tcl)
LAYOUT_CTS_SCRIPTS = $(addprefix $(LAYOUT_ROOT)/flow/,clock_tree.tcl repair.tcl clock_report.tcl timing_report.tcl)

$(LAYOUT_RESULTS)/floorplan.scripts: $(LAYOUT_FLOORPLAN_SCRIPTS)
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/2_*
	touch $@

$(LAYOUT_RESULTS)/place.scripts: $(LAYOUT_PLACE_SCRIPTS)
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/3_*
	touch $@

$(LAYOUT_RESULTS)/cts.scripts: $(LAYOUT_CTS_SCRIPTS)
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/4_*
	touch $@

# a DEF beside a stage's database, for tools that read no database
define layout-def
	test $(LAYOUT_RESULTS)/$(1).def -nt $(LAYOUT_RESULTS)/$(1).odb || { \
	  printf 'read_db %s\nwrite_def %s\n' $(LAYOUT_RESULTS)/$(1).odb $(LAYOUT_RESULTS)/$(1).def > $(LAYOUT_RESULTS)/$(1).def.tcl \
	  && $(LAYPNR) -exit -no_splash $(LAYOUT_RESULTS)/$(1).def.tcl > $(LAYOUT_RESULTS)/$(1).def.log 2>&1; }
endef

.PHONY: layout-floorplan layout-place layout-cts layout-check layout-check-def layout-clean
layout-floorplan: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc $(LAYOUT_RESULTS)/floorplan.scripts
	$(LAYOUT_FLOW) floorplan

layout-place: layout-floorplan $(LAYOUT_RESULTS)/place.scripts
	$(LAYOUT_FLOW) place
	$(call layout-def,3_place)

layout-cts: layout-place $(LAYOUT_RESULTS)/cts.scripts
	$(LAYOUT_FLOW) cts
	$(call layout-def,4_cts)

# floorplan and scan rules on the placed design
layout-check:
	LAYOUT_DESIGN=$(LAYOUT_RESULTS)/3_place.odb LAYOUT_CHAINS=$(LAYOUT_RESULTS)/scan_chains.txt \
	  LAYOUT_CONFIG=$(LAYOUT_ROOT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	  $(LAYPNR) -exit -no_splash -threads 4 $(LAYOUT_ROOT)/scripts/check_floorplan.tcl

# the same rules on a DEF, for a layout handed over from elsewhere
layout-check-def:
	LAYOUT_DESIGN=$(LAYOUT_DEF) LAYOUT_CHAINS=$(LAYOUT_RESULTS)/scan_chains.txt \
	  LAYOUT_CONFIG=$(LAYOUT_ROOT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	  $(LAYPNR) -exit -no_splash -threads 4 $(LAYOUT_ROOT)/scripts/check_floorplan.tcl

layout-clean:
	rm -rf $(LAYOUT_WORK)
