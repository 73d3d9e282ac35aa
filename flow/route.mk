SHIFT_SDC ?= $(ROOT_DIR)/constraints/shift.sdc
PYTHON_EXE ?= python3
FINAL_DEF ?= $(PNR_DIR)/final.def
FINAL_GDS ?= $(PNR_DIR)/final.gds
CTS_ARGS ?=

export SHIFT_SDC FINAL_DEF CTS_ARGS

.PHONY: cts route final

cts: $(RESULTS_DIR)/5_cts.odb
route: $(FINAL_DEF) $(RESULTS_DIR)/6_route.v
final: $(FINAL_GDS) $(REPORTS_DIR)/7_final_timing.rpt $(REPORTS_DIR)/6_route.png

# content stamps
$(STAMP_DIR)/5_cts: $(RESULTS_DIR)/4_place.odb FORCE
	$(call stamp,md5sum $< $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/checks.tcl; echo 'CTS_ARGS $(CTS_ARGS)'; echo 'threads $(CTS_THREADS)'; $(call settings,place))

$(STAMP_DIR)/6_route: $(RESULTS_DIR)/5_cts.odb FORCE
	$(call stamp,md5sum $< $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_DIR)/route.tcl $(FLOW_DIR)/checks.tcl; echo 'threads $(ROUTE_THREADS)'; $(call settings,place pdn))

$(STAMP_DIR)/7_report: $(RESULTS_DIR)/6_route.odb FORCE
	$(call stamp,md5sum $< $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_DIR)/report.tcl; echo 'threads $(REPORT_THREADS)')

$(STAMP_DIR)/7_gds: $(FINAL_DEF) FORCE
	$(call stamp,md5sum $< $(FLOW_DIR)/gds.py)

$(STAMP_DIR)/6_picture: $(FINAL_DEF) FORCE
	$(call stamp,md5sum $< $(FLOW_DIR)/picture.tcl)

# stages
CTS_OUTPUTS = $(RESULTS_DIR)/5_cts.odb $(RESULTS_DIR)/5_cts.def
$(CTS_OUTPUTS): override private NUM_CORES = $(CTS_THREADS)
$(CTS_OUTPUTS) &: $(STAMP_DIR)/5_cts
	$(call stage,cts.tcl,5_cts)

ROUTE_OUTPUTS = $(RESULTS_DIR)/6_route.odb $(RESULTS_DIR)/6_route.def $(RESULTS_DIR)/6_route.v $(FINAL_DEF)
$(ROUTE_OUTPUTS): override private NUM_CORES = $(ROUTE_THREADS)
$(ROUTE_OUTPUTS) &: $(STAMP_DIR)/6_route
	$(call stage,route.tcl,6_route)

REPORT_OUTPUTS = $(REPORTS_DIR)/7_final_timing.rpt $(RESULTS_DIR)/7_final.spef
$(REPORT_OUTPUTS): override private NUM_CORES = $(REPORT_THREADS)
$(REPORT_OUTPUTS) &: $(STAMP_DIR)/7_report
	$(call stage,report.tcl,7_report)

# The macros have no layout in the kit and stay empty cells in the GDS.
$(FINAL_GDS): $(STAMP_DIR)/7_gds
	@mkdir -p $(LOG_DIR)
	@start=$$(date +%s); \
	GDS_DEF=$(FINAL_DEF) GDS_OUT=$@ GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' \
	  $(PYTHON_EXE) $(FLOW_DIR)/gds.py > $(LOG_DIR)/7_gds.log 2>&1 || { tail -5 $(LOG_DIR)/7_gds.log >&2; exit 1; }; \
	echo "7_gds $$(( $$(date +%s) - start )) s" >> $(LOG_DIR)/times.log

$(REPORTS_DIR)/6_route.png: $(STAMP_DIR)/6_picture
	@mkdir -p $(@D)
	PICTURE_DEF=$(FINAL_DEF) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(LOG_DIR)/6_picture.log 2>&1
	@test -s $@
