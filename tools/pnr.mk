FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
LAYOUT_ROOT ?= $(CURDIR)
LAYOUT_WORK ?= $(LAYOUT_ROOT)/build/layout
LAYOUT_NETLIST ?= build/synth/charleston.v
LAYOUT_CONSTRAINTS ?= $(LAYOUT_ROOT)/constraints/flow.sdc
LAYOUT_THREADS ?= 8
# a layout whose pins stand where they are in this DEF (a speed grade's)
LAYOUT_PIN_DEF ?=
# a speed grade's or derivative's own settings, flow/GRADE.mk, and its own
# floorplan scripts, flow/GRADE_*.tcl
LAYOUT_GRADE ?=
LAYOUT_GRADE_SETTINGS = $(if $(LAYOUT_GRADE),$(LAYOUT_ROOT)/flow/$(LAYOUT_GRADE).mk $(sort $(wildcard $(LAYOUT_ROOT)/flow/$(LAYOUT_GRADE)_*.tcl)))
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/charleston/base
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/asap7/charleston/base

# The stock flow would copy the netlist again on every call and redo every
# stage, so the copies are made here and passed as old files.
# The stock flow also follows the dates of some hook scripts, so it runs on
# copies in the work folder that are rewritten only when their content
# changes.
LAYOUT_HOOKS = $(LAYOUT_WORK)/hooks
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_HOOKS)/config.mk WORK_HOME=$(LAYOUT_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_CONSTRAINTS) PIN_POSITIONS_DEF=$(LAYOUT_PIN_DEF) FLOW_GRADE=$(LAYOUT_GRADE) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: layout-hooks
layout-hooks:
	@mkdir -p $(LAYOUT_HOOKS)
	@for file in $(wildcard $(LAYOUT_ROOT)/flow/*.mk) $(wildcard $(LAYOUT_ROOT)/flow/*.tcl); do \
	  cmp -s $$file $(LAYOUT_HOOKS)/$$(basename $$file) || cp $$file $(LAYOUT_HOOKS)/; \
	done

# The netlist and constraints are copied only when their content differs, and
# a copy removes the flow's first database, so a checkout with new file dates
# redoes nothing.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST) tools-always
	mkdir -p $(LAYOUT_RESULTS)
	cmp -s $< $@ || { cp $< $@ && rm -f $(LAYOUT_RESULTS)/1_synth.odb; }

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_CONSTRAINTS) tools-always
	mkdir -p $(LAYOUT_RESULTS)
	cmp -s $< $@ || { cp $< $@ && rm -f $(LAYOUT_RESULTS)/1_synth.odb; }

# The stock flow does not follow its hook scripts. Each stage has a stamp with
# the sha256 of its scripts and settings; the stamp is rewritten only when
# that content changes, and then the stage's databases are removed.
LAYOUT_FLOORPLAN_SCRIPTS = $(addprefix $(LAYOUT_ROOT)/flow/,config.mk floorplan.tcl geometry.tcl pins.tcl \
  scan_swap.tcl macros.tcl blockages.tcl pdn.tcl) \
  $(sort $(wildcard $(LAYOUT_ROOT)/constraints/*.sdc) $(wildcard $(dir $(LAYOUT_CONSTRAINTS))*.sdc)) $(LAYOUT_PIN_DEF) \
  $(LAYOUT_GRADE_SETTINGS)
LAYOUT_PLACE_SCRIPTS = $(addprefix $(LAYOUT_ROOT)/flow/,scan_stitch.tcl fronts.tcl fronts_clear.tcl timing_report.tcl)
LAYOUT_CTS_SCRIPTS = $(addprefix $(LAYOUT_ROOT)/flow/,clock_tree.tcl repair.tcl scan_clock.tcl clock_report.tcl timing_report.tcl)
LAYOUT_ROUTE_SCRIPTS = $(addprefix $(LAYOUT_ROOT)/flow/,global_route.tcl timing_report.tcl)
LAYOUT_FINAL_SCRIPTS = $(addprefix $(LAYOUT_ROOT)/flow/,layer_rc.tcl final_report.tcl clock_report.tcl timing_report.tcl)

define layout-stamp
$(LAYOUT_RESULTS)/$(1).scripts: tools-always
	@mkdir -p $(LAYOUT_RESULTS)
	@new=$$@.new.$$$$$$$$; { sha256sum $(2); echo "$(LAYPNR) $(LAYOUT_THREADS)"; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else echo "$(1) scripts changed: removing $(3)*"; rm -f $(LAYOUT_RESULTS)/$(3)*; mv $$$$new $$@; fi
endef
$(eval $(call layout-stamp,floorplan,$(LAYOUT_FLOORPLAN_SCRIPTS),2_))
$(eval $(call layout-stamp,place,$(LAYOUT_PLACE_SCRIPTS),3_))
$(eval $(call layout-stamp,cts,$(LAYOUT_CTS_SCRIPTS),4_))
$(eval $(call layout-stamp,route,$(LAYOUT_ROUTE_SCRIPTS),5_))
$(eval $(call layout-stamp,final,$(LAYOUT_FINAL_SCRIPTS),6_))

# a DEF beside a stage's database, for tools that read no database
define layout-def
	test $(LAYOUT_RESULTS)/$(1).def -nt $(LAYOUT_RESULTS)/$(1).odb || { \
	  printf 'read_db %s\nwrite_def %s\n' $(LAYOUT_RESULTS)/$(1).odb $(LAYOUT_RESULTS)/$(1).def > $(LAYOUT_RESULTS)/$(1).def.tcl \
	  && $(LAYPNR) -exit -no_splash $(LAYOUT_RESULTS)/$(1).def.tcl > $(LAYOUT_RESULTS)/$(1).def.log 2>&1; }
endef

.PHONY: layout-floorplan layout-place layout-cts layout-route layout-final layout-image layout-check layout-check-def layout-clean route final
layout-floorplan: layout-hooks $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc $(LAYOUT_RESULTS)/floorplan.scripts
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

# Fill, the final report and the GDS merge, then one ECO round for hold on
# the routed database, whose result is the final layout. The round works on
# a fresh extraction with a hold margin of ECO_HOLD_MARGIN ps, wider than the
# flow's, since sign-off read the hold of some port paths in shift mode up
# to 3 ps worse than the flow. The files that sign-off reads are copied only
# when the flow has rewritten them.
LAYOUT_OUT ?= $(LAYOUT_ROOT)/build/flow
ECO_HOLD_MARGIN ?= 7
layout-final: layout-route $(LAYOUT_RESULTS)/final.scripts
	$(LAYOUT_FLOW) finish
	$(MAKE) --no-print-directory $(LAYOUT_RESULTS)/7_eco.odb
	mkdir -p $(LAYOUT_OUT)
	cp -p -u $(LAYOUT_RESULTS)/7_eco.def $(LAYOUT_OUT)/final.def
	cp -p -u $(LAYOUT_RESULTS)/7_eco.odb $(LAYOUT_OUT)/final.odb
	cp -p -u $(LAYOUT_RESULTS)/7_eco.gds $(LAYOUT_OUT)/final.gds
	cp -p -u $(LAYOUT_RESULTS)/7_eco.v $(LAYOUT_OUT)/final.v
	cp -p -u $(LAYOUT_RESULTS)/scan_chains.txt $(LAYOUT_OUT)/scan_chains.txt

$(eval $(call layout-stamp,eco,$(LAYOUT_ROOT)/eco/eco.tcl $(LAYOUT_ROOT)/tools/pnr.mk,7_))

$(LAYOUT_RESULTS)/7_eco.odb: $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/eco.scripts
	$(LAYOUT_FLOW) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) ECO_SPEF=none \
	  --eval '$(LAYOUT_ECO_RULE)' layout-eco || { tail -n 20 $(LAYOUT_LOGS)/7_eco.log; exit 1; }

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
  ECO_FLOW_DIR=$(LAYOUT_ROOT)/flow ECO_SPEF_DIR=$$(ECO_SPEF) ECO_ENDPOINTS=$(ECO_ENDPOINTS) \
  $$(OPENROAD_CMD) $(LAYOUT_ROOT)/eco/eco.tcl > $$(LOG_DIR)/7_eco.log 2>&1 \
  && $$(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$$(DESIGN_NAME) -rd in_def=$$(RESULTS_DIR)/7_eco.def \
  -rd in_files="$$(GDSOAS_FILES) $$(WRAPPED_GDSOAS)" -rd seal_file="" -rd out_file=$$(RESULTS_DIR)/7_eco.gds \
  -rd tech_file=$$(OBJECTS_DIR)/klayout.lyt -rd layer_map=$$(GDS_LAYER_MAP) \
  -r $$(UTILS_DIR)/def2stream.py > $$(LOG_DIR)/7_eco_merge.log 2>&1

.PHONY: eco
eco: layout-final
	$(LAYOUT_FLOW) ECO_SPEF=$(ECO_SPEF_DIR) --eval '$(LAYOUT_ECO_RULE)' layout-eco || { tail -n 20 $(LAYOUT_LOGS)/7_eco.log; exit 1; }
	cp $(LAYOUT_RESULTS)/7_eco.def $(LAYOUT_OUT)/eco.def
	cp $(LAYOUT_RESULTS)/7_eco.gds $(LAYOUT_OUT)/eco.gds
	cp $(LAYOUT_RESULTS)/7_eco.v $(LAYOUT_OUT)/eco.v

# floorplan and scan rules on the placed design
layout-check:
	LAYOUT_DESIGN=$(LAYOUT_RESULTS)/3_place.odb LAYOUT_CHAINS=$(LAYOUT_RESULTS)/scan_chains.txt \
	  LAYOUT_CONFIG="$(LAYOUT_ROOT)/flow/config.mk $(filter %.mk,$(LAYOUT_GRADE_SETTINGS))" FLOW_HOME=$(FLOW_HOME) \
	  $(LAYPNR) -exit -no_splash -threads 4 $(LAYOUT_ROOT)/scripts/check_floorplan.tcl

# the same rules on a DEF, for a layout handed over from elsewhere
layout-check-def:
	LAYOUT_DESIGN=$(LAYOUT_DEF) LAYOUT_CHAINS=$(LAYOUT_RESULTS)/scan_chains.txt \
	  LAYOUT_CONFIG="$(LAYOUT_ROOT)/flow/config.mk $(filter %.mk,$(LAYOUT_GRADE_SETTINGS))" FLOW_HOME=$(FLOW_HOME) \
	  $(LAYPNR) -exit -no_splash -threads 4 $(LAYOUT_ROOT)/scripts/check_floorplan.tcl

layout-clean:
	rm -rf $(LAYOUT_WORK)

# Static drop of both rails on the placed database, fed at the bump points of
# its M9 straps. Cells toggle at a flat rate and each macro draws the power
# that the sign-off analysis gave it under the workload (run signoff-1). The
# run fails above IR_DESIGN_PCT, which keeps margin to the 3% limit.
IR_DB ?= $(LAYOUT_RESULTS)/3_place.odb
IR_DEF ?= $(LAYOUT_RESULTS)/3_place.def
IR_WORK ?= $(LAYOUT_ROOT)/build/ir
IR_DESIGN_PCT ?= 2.4
IR_ACTIVITY ?= 0.1
IR_MACRO_W ?= fakeregfile_64x64 6.64e-3 fakeregfile_128x64 3.96e-3 fakeram_256x64 4.90e-3 fakeram7_64x256 6.00e-3
IR_LIBS = $(SLOW_LIBS)

.PHONY: layout-ir
layout-ir:
	mkdir -p $(IR_WORK)
	@status=0; for rail in VDD VSS; do \
	  IR_DESIGN=$(IR_DB) IR_NET=$$rail IR_OUT=$(IR_WORK) IR_LIBS="$(IR_LIBS)" IR_VOLTS=0.63 IR_SDC=constraints/func.sdc \
	  IR_ACTIVITY=$(IR_ACTIVITY) IR_MACRO_W="$(IR_MACRO_W)" IR_FEED_UM=1.6 \
	  IR_SOURCES="$$(python3 scripts/bump_points.py $(IR_DEF) $$rail)" \
	  $(LAYPNR) -exit -no_splash -threads 4 flow/ir_drop.tcl > $(IR_WORK)/$$rail.log 2>&1 \
	  || { tail -n 5 $(IR_WORK)/$$rail.log; exit 1; }; \
	  python3 scripts/ir_summary.py $(IR_WORK)/$$rail.voltage.csv $$rail 0.63 | tee $(IR_WORK)/$$rail.summary; \
	  python3 scripts/drop_map.py $(IR_WORK)/$$rail.voltage.csv $$rail 0.63 3 $(IR_WORK)/$$rail.png; \
	  awk -v limit=$(IR_DESIGN_PCT) '$$2 > limit { bad = 1 } END { exit bad }' $(IR_WORK)/$$rail.summary || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "drop above $(IR_DESIGN_PCT)%"; fi; exit $$status

# cells of a database by the cause that added them
CELLS_DB ?= $(LAYOUT_OUT)/final.odb
.PHONY: layout-cells
layout-cells:
	@CELLS_DB=$(CELLS_DB) $(LAYPNR) -exit -no_splash scripts/cell_causes.tcl 2>&1 | grep '^cells' || { echo "no cell count from $(CELLS_DB)"; exit 1; }

# Breakdown of the drop by layer group: each group is made almost ideal in
# turn, and the fall of the drop at the worst table macro, the worst other
# memory and the worst cell is that group's share. Shares overlap, since
# current finds other paths, so they do not add up to the total.
IR_GROUPS := mesh:M9,V8,M8 v7:V7 m7:M7 v6:V6 m6:M6 v5:V5 m5:M5 m4:V4,M4 rails:V3,M3,V2,M2,V1,M1
.PHONY: layout-ir-breakdown
layout-ir-breakdown:
	mkdir -p $(IR_WORK)/breakdown
	@for rail in VDD VSS; do \
	  sources="$$(python3 scripts/bump_points.py $(IR_DEF) $$rail)"; \
	  for group in full:none $(IR_GROUPS); do \
	    name=$${group%%:*}; layers=$$(echo $${group#*:} | tr , ' '); \
	    mkdir -p $(IR_WORK)/breakdown/$$name; \
	    IR_DESIGN=$(IR_DB) IR_NET=$$rail IR_OUT=$(IR_WORK)/breakdown/$$name IR_LIBS="$(IR_LIBS)" IR_VOLTS=0.63 \
	    IR_SDC=constraints/func.sdc IR_ACTIVITY=$(IR_ACTIVITY) IR_MACRO_W="$(IR_MACRO_W)" IR_FEED_UM=1.6 \
	    IR_SOURCES="$$sources" IR_IDEAL="$$layers" \
	    $(LAYPNR) -exit -no_splash -threads 4 flow/ir_drop.tcl > $(IR_WORK)/breakdown/$$name/$$rail.log 2>&1 \
	    || { tail -n 5 $(IR_WORK)/breakdown/$$name/$$rail.log; exit 1; }; \
	    python3 scripts/ir_summary.py $(IR_WORK)/breakdown/$$name/$$rail.voltage.csv $$rail 0.63 \
	      > $(IR_WORK)/breakdown/$$name/$$rail.summary || exit 1; \
	  done; \
	done; \
	python3 scripts/ir_breakdown.py $(IR_WORK)/breakdown "$(foreach group,$(IR_GROUPS),$(firstword $(subst :, ,$(group))))"

# Endpoint slack by unit and path class at the slow corner, for closure plans:
# SLACK_DB (a stage's database), SLACK_SDC, optional SLACK_SPEF.
SLACK_DB ?= $(LAYOUT_RESULTS)/3_place.odb
SLACK_SDC ?= constraints/func.sdc
SLACK_SPEF ?=
SLACK_MARGIN ?= 30
SLACK_REPORT ?= $(basename $(SLACK_DB))_slack.rpt
.PHONY: layout-slack
layout-slack:
	SLACK_DB=$(SLACK_DB) SLACK_LIBS="$(SLOW_LIBS)" SLACK_SDC=$(SLACK_SDC) SLACK_SPEF=$(SLACK_SPEF) SLACK_MARGIN=$(SLACK_MARGIN) \
	  SLACK_REPORT=$(SLACK_REPORT) FLOW_HOME=$(FLOW_HOME) $(LAYPNR) -exit -no_splash -threads 4 flow/slack_by_unit.tcl \
	  > $(SLACK_REPORT:.rpt=.log) 2>&1 || { tail -n 20 $(SLACK_REPORT:.rpt=.log); exit 1; }
	head -n 60 $(SLACK_REPORT)
