FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
LAYOUT_ROOT ?= $(CURDIR)
LAYOUT_WORK ?= $(LAYOUT_ROOT)/build/layout
LAYOUT_NETLIST ?= $(LAYOUT_ROOT)/build/synth/charleston.v
LAYOUT_CONSTRAINTS ?= $(LAYOUT_ROOT)/constraints/flow.sdc
LAYOUT_THREADS ?= 8
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/charleston/base
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/asap7/charleston/base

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
LAYOUT_ROUTE_SCRIPTS = $(addprefix $(LAYOUT_ROOT)/flow/,global_route.tcl timing_report.tcl)
LAYOUT_FINAL_SCRIPTS = $(addprefix $(LAYOUT_ROOT)/flow/,layer_rc.tcl final_report.tcl clock_report.tcl timing_report.tcl)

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

$(LAYOUT_RESULTS)/route.scripts: $(LAYOUT_ROUTE_SCRIPTS)
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/5_*
	touch $@

$(LAYOUT_RESULTS)/final.scripts: $(LAYOUT_FINAL_SCRIPTS)
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/6_*
	touch $@

# a DEF beside a stage's database, for tools that read no database
define layout-def
	test $(LAYOUT_RESULTS)/$(1).def -nt $(LAYOUT_RESULTS)/$(1).odb || { \
	  printf 'read_db %s\nwrite_def %s\n' $(LAYOUT_RESULTS)/$(1).odb $(LAYOUT_RESULTS)/$(1).def > $(LAYOUT_RESULTS)/$(1).def.tcl \
	  && $(LAYPNR) -exit -no_splash $(LAYOUT_RESULTS)/$(1).def.tcl > $(LAYOUT_RESULTS)/$(1).def.log 2>&1; }
endef

.PHONY: layout-floorplan layout-place layout-cts layout-route layout-final layout-image layout-check layout-check-def layout-clean route final
layout-floorplan: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc $(LAYOUT_RESULTS)/floorplan.scripts
	$(LAYOUT_FLOW) floorplan

layout-place: layout-floorplan $(LAYOUT_RESULTS)/place.scripts
	$(LAYOUT_FLOW) place
	$(call layout-def,3_place)

layout-cts: layout-place $(LAYOUT_RESULTS)/cts.scripts
	$(LAYOUT_FLOW) cts
	$(call layout-def,4_cts)

layout-route: layout-cts $(LAYOUT_RESULTS)/route.scripts
	$(LAYOUT_FLOW) route
	$(call layout-def,5_route)

# fill, the final report and the GDS merge, then the files that sign-off
# reads, copied only when the flow has rewritten them
LAYOUT_OUT ?= $(LAYOUT_ROOT)/build/flow
layout-final: layout-route $(LAYOUT_RESULTS)/final.scripts
	$(LAYOUT_FLOW) finish
	mkdir -p $(LAYOUT_OUT)
	cp -p -u $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_OUT)/final.def
	cp -p -u $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_OUT)/final.odb
	cp -p -u $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_OUT)/final.gds
	cp -p -u $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_OUT)/final.v
	cp -p -u $(LAYOUT_RESULTS)/scan_chains.txt $(LAYOUT_OUT)/scan_chains.txt

# pictures of the final layout, drawn by OpenROAD from the DEF
LAYOUT_VIEWER ?= openroad
layout-image:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_OUT)/final.def LAYOUT_IMAGE_DIR=$(LAYOUT_OUT) FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_VIEWER) -no_init -no_splash -exit -threads 4 $(LAYOUT_ROOT)/flow/layout_image.tcl > $(LAYOUT_OUT)/layout_image.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_OUT)/layout_image.log; exit 1; }

route: layout-route

final: layout-final
	$(MAKE) --no-print-directory layout-image

# An ECO round on the routed database, run inside the stock flow's make so
# that it sees the flow's settings. It repairs on sign-off's parasitics where
# they exist and on the endpoints listed in eco/endpoints.txt, if any.
ECO_SPEF_DIR ?= $(LAYOUT_ROOT)/build/signoff/charleston/parasitics
ECO_ENDPOINTS ?= $(LAYOUT_ROOT)/eco/endpoints.txt
LAYOUT_ECO_RULE = layout-eco: ; \
  ECO_FLOW_DIR=$(LAYOUT_ROOT)/flow ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_ENDPOINTS=$(ECO_ENDPOINTS) \
  $$(OPENROAD_CMD) $(LAYOUT_ROOT)/eco/eco.tcl > $$(LOG_DIR)/7_eco.log 2>&1 \
  && $$(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$$(DESIGN_NAME) -rd in_def=$$(RESULTS_DIR)/7_eco.def \
  -rd in_files="$$(GDSOAS_FILES) $$(WRAPPED_GDSOAS)" -rd seal_file="" -rd out_file=$$(RESULTS_DIR)/7_eco.gds \
  -rd tech_file=$$(OBJECTS_DIR)/klayout.lyt -rd layer_map=$$(GDS_LAYER_MAP) \
  -r $$(UTILS_DIR)/def2stream.py > $$(LOG_DIR)/7_eco_merge.log 2>&1

.PHONY: eco
eco: layout-final
	$(LAYOUT_FLOW) --eval '$(LAYOUT_ECO_RULE)' layout-eco || { tail -n 20 $(LAYOUT_LOGS)/7_eco.log; exit 1; }
	cp $(LAYOUT_RESULTS)/7_eco.def $(LAYOUT_OUT)/eco.def
	cp $(LAYOUT_RESULTS)/7_eco.gds $(LAYOUT_OUT)/eco.gds
	cp $(LAYOUT_RESULTS)/7_eco.v $(LAYOUT_OUT)/eco.v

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
