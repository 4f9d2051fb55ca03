# Release 1.1: the MUTE ECO, a script on release 1.0's final database that
# adds cells in free sites and routes only the nets that it touches. Release
# 1.0's results stay as they are.
MUTE_OUT ?= $(LAYOUT_ROOT)/build/mute/flow
$(eval $(call layout-stamp,mute,$(LAYOUT_ROOT)/eco/mute.tcl $(LAYOUT_ROOT)/flow/timing_report.tcl $(LAYOUT_ROOT)/tools/mute.mk,8_))

LAYOUT_MUTE_RULE = layout-mute: ; \
  MUTE_FLOW_DIR=$(LAYOUT_ROOT)/flow MUTE_REPORT_DIR=$$(REPORTS_DIR)/mute \
  $$(OPENROAD_CMD) $(LAYOUT_ROOT)/eco/mute.tcl > $$(LOG_DIR)/8_mute.log 2>&1 \
  && $$(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$$(DESIGN_NAME) -rd in_def=$$(RESULTS_DIR)/8_mute.def \
  -rd in_files="$$(GDSOAS_FILES) $$(WRAPPED_GDSOAS)" -rd seal_file="" -rd out_file=$$(RESULTS_DIR)/8_mute.gds \
  -rd tech_file=$$(OBJECTS_DIR)/klayout.lyt -rd layer_map=$$(GDS_LAYER_MAP) \
  -r $$(UTILS_DIR)/def2stream.py > $$(LOG_DIR)/8_mute_merge.log 2>&1

$(LAYOUT_RESULTS)/8_mute.odb: $(LAYOUT_RESULTS)/7_eco.odb $(LAYOUT_RESULTS)/mute.scripts
	$(LAYOUT_FLOW) --eval '$(LAYOUT_MUTE_RULE)' layout-mute || { tail -n 20 $(LAYOUT_LOGS)/8_mute.log; exit 1; }

.PHONY: mute-final
mute-final: layout-final $(LAYOUT_RESULTS)/8_mute.odb
	mkdir -p $(MUTE_OUT)
	cp -p -u $(LAYOUT_RESULTS)/8_mute.def $(MUTE_OUT)/final.def
	cp -p -u $(LAYOUT_RESULTS)/8_mute.odb $(MUTE_OUT)/final.odb
	cp -p -u $(LAYOUT_RESULTS)/8_mute.gds $(MUTE_OUT)/final.gds
	cp -p -u $(LAYOUT_RESULTS)/8_mute.v $(MUTE_OUT)/final.v
	grep -E '^(mute|clock slack)' $(LAYOUT_LOGS)/8_mute.log > $(MUTE_OUT)/mute.log
	$(MAKE) --no-print-directory layout-image LAYOUT_OUT=$(MUTE_OUT)
