FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)

ifndef pnr_run
include $(ROOT_DIR)/tools/pnr.mk
endif

DESIGN_NAME ?= $(or $(TOP),elaenia_seq)
BUILD_DIR ?= $(ROOT_DIR)/$(or $(BUILD),build)
NETLIST ?= $(or $(SYNTH_NETLIST),$(BUILD_DIR)/synth/$(DESIGN_NAME).v)
FUNC_SDC ?= $(ROOT_DIR)/constraints/func.sdc
SHIFT_SDC ?= $(ROOT_DIR)/constraints/shift.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= $(or $(PNR_THREADS),4)
PNR_DIR ?= $(BUILD_DIR)/pnr
RESULTS_DIR ?= $(PNR_DIR)/results
REPORTS_DIR ?= $(PNR_DIR)/reports
LOG_DIR ?= $(PNR_DIR)/logs
STAMP_DIR ?= $(PNR_DIR)/stamps
OPENROAD ?= openroad

export DESIGN_NAME NETLIST FUNC_SDC SHIFT_SDC PLATFORM_DIR NUM_CORES RESULTS_DIR REPORTS_DIR

.PHONY: floorplan place check_layout check_layout_bad check_flow_bad FORCE
.DELETE_ON_ERROR:

floorplan: $(RESULTS_DIR)/3_pdn.odb $(STAMP_DIR)/ir.done
place: $(RESULTS_DIR)/4_place.odb $(REPORTS_DIR)/4_place.png

# The equivalence check proves the placed netlist, with the scan chains stitched.
EQUIV_NETLIST ?= $(RESULTS_DIR)/4_place.v

# Files that a grade's floorplan reads beside the netlist.
FLOORPLAN_INPUTS ?=

# content stamps
# A stamp is rewritten only when the content of a stage's inputs changes, so
# a stage reruns from the first input that really changed, whatever the dates.
settings = tclsh $(FLOW_DIR)/stamp.tcl $(foreach word,$(1),'$(word)')
define stamp
	@mkdir -p $(@D)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# threads
# A stage repeats exactly only at one thread count, so each stage has its own,
# whatever target builds it and whatever NUM_CORES is given. Release 1.0 was
# built at these counts.
FLOORPLAN_THREADS = 8
SCAN_THREADS = 8
PDN_THREADS = 8
IR_THREADS = 4
PLACE_THREADS = 8
CTS_THREADS = 8
ROUTE_THREADS = 8
REPORT_THREADS = 4

# stage run
# $(call stage,SCRIPT,NAME) runs one flow script and keeps its log and time.
define stage
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@start=$$(date +%s); \
	$(call pnr_run,$(FLOW_DIR)/$(1),$(LOG_DIR)/$(2).log) || exit 1; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(LOG_DIR)/times.log
endef

$(STAMP_DIR)/1_floorplan: $(NETLIST) FORCE
	$(call stamp,md5sum $< $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/checks.tcl $(FLOORPLAN_INPUTS); echo 'threads $(FLOORPLAN_THREADS)'; $(call settings,floorplan scan(twin_map)))

$(STAMP_DIR)/2_scan: $(RESULTS_DIR)/1_floorplan.odb FORCE
	$(call stamp,md5sum $< $(FLOW_DIR)/scan_swap.tcl; echo 'threads $(SCAN_THREADS)'; $(call settings,scan(twin_map) scan(enable_port)))

$(STAMP_DIR)/3_pdn: $(RESULTS_DIR)/2_scan.odb FORCE
	$(call stamp,md5sum $< $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/checks.tcl; echo 'threads $(PDN_THREADS)'; $(call settings,pdn floorplan(halo)))

$(STAMP_DIR)/ir: $(RESULTS_DIR)/3_pdn.odb FORCE
	$(call stamp,md5sum $< $(FLOW_DIR)/ir.tcl; echo 'threads $(IR_THREADS)'; $(call settings,ir pdn))

$(STAMP_DIR)/4_place: $(RESULTS_DIR)/3_pdn.odb FORCE
	$(call stamp,md5sum $< $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/checks.tcl; echo 'threads $(PLACE_THREADS)'; $(call settings,place scan))

$(STAMP_DIR)/picture: $(RESULTS_DIR)/4_place.def FORCE
	$(call stamp,md5sum $< $(FLOW_DIR)/picture.tcl)

# stages
FLOORPLAN_OUTPUTS = $(RESULTS_DIR)/1_floorplan.odb $(RESULTS_DIR)/1_floorplan.def
SCAN_OUTPUTS = $(RESULTS_DIR)/2_scan.odb $(RESULTS_DIR)/2_scan.def
PDN_OUTPUTS = $(RESULTS_DIR)/3_pdn.odb $(RESULTS_DIR)/3_pdn.def
PLACE_OUTPUTS = $(RESULTS_DIR)/4_place.odb $(RESULTS_DIR)/4_place.def $(RESULTS_DIR)/4_place.v
$(FLOORPLAN_OUTPUTS): override private NUM_CORES = $(FLOORPLAN_THREADS)
$(SCAN_OUTPUTS): override private NUM_CORES = $(SCAN_THREADS)
$(PDN_OUTPUTS): override private NUM_CORES = $(PDN_THREADS)
$(STAMP_DIR)/ir.done: override private NUM_CORES = $(IR_THREADS)
$(PLACE_OUTPUTS): override private NUM_CORES = $(PLACE_THREADS)

$(FLOORPLAN_OUTPUTS) &: $(STAMP_DIR)/1_floorplan
	$(call stage,floorplan.tcl,1_floorplan)

$(SCAN_OUTPUTS) &: $(STAMP_DIR)/2_scan
	$(call stage,scan_swap.tcl,2_scan)

$(PDN_OUTPUTS) &: $(STAMP_DIR)/3_pdn
	$(call stage,pdn.tcl,3_pdn)

# The estimate keeps its report when the drop is over the limit; only the
# done mark is withheld.
$(STAMP_DIR)/ir.done: $(STAMP_DIR)/ir
	$(call stage,ir.tcl,3_ir)
	@touch $@

$(PLACE_OUTPUTS) &: $(STAMP_DIR)/4_place
	$(call stage,place.tcl,4_place)

$(REPORTS_DIR)/4_place.png: $(STAMP_DIR)/picture
	@mkdir -p $(@D)
	PICTURE_DEF=$(RESULTS_DIR)/4_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(LOG_DIR)/4_picture.log 2>&1
	@test -s $@

# layout checks
# The macro clock pins are also checked on the routed DEFs named in
# CHECK_LAYOUT_ROUTED, since the clock tree step rewires them.
CHECK_LAYOUT_ROUTED ?=

check_layout: $(RESULTS_DIR)/3_pdn.def $(RESULTS_DIR)/4_place.def $(CHECK_LAYOUT_ROUTED)
	python3 $(ROOT_DIR)/scripts/check_layout.py --settings $(FLOW_DIR)/settings.tcl \
	  --floorplan $(RESULTS_DIR)/3_pdn.def --placed $(RESULTS_DIR)/4_place.def \
	  $(if $(CHECK_LAYOUT_ROUTED),--routed $(CHECK_LAYOUT_ROUTED))

check_layout_bad:
	sh $(ROOT_DIR)/tests/layout_bad/run.sh

# Each case loads the placed design, plants one fault in memory and expects the
# flow's checks to stop on it.
check_flow_bad: $(RESULTS_DIR)/4_place.odb
	FLOW_BAD_RUN='$(call pnr_run,"$$1","$$2")' FLOW_BAD_DB=$(RESULTS_DIR)/4_place.odb \
	  sh $(ROOT_DIR)/tests/flow_bad/run.sh
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/ir_offsets.mk

# worst path of each class
# PATHS_STAGE names the stage's database: 4_place with ideal clocks, 5_cts
# with the tree and placement wires, 6_route with the tree and the routed
# wires that the final report extracts.
PATHS_STAGE ?= 4_place
PATHS_REPORT = $(REPORTS_DIR)/$(PATHS_STAGE)_classes.rpt

.PHONY: path_classes

path_classes: override NUM_CORES = 4
path_classes: $(RESULTS_DIR)/$(PATHS_STAGE).odb $(if $(filter 6_route,$(PATHS_STAGE)),$(RESULTS_DIR)/7_final.spef)
	PATHS_DB=$< PATHS_REPORT=$(PATHS_REPORT) PATHS_TREE=$(if $(filter 4_place,$(PATHS_STAGE)),0,1) \
	  PATHS_SPEF=$(if $(filter 6_route,$(PATHS_STAGE)),$(RESULTS_DIR)/7_final.spef) \
	  $(call pnr_run,$(FLOW_DIR)/path_classes.tcl,$(LOG_DIR)/$(PATHS_STAGE)_classes.log) > /dev/null
	@cat $(PATHS_REPORT)
