ECO_ROOT := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/..)

ECO_DIR ?= $(BUILD_DIR)/eco
ECO_KIT = $(ECO_DIR)/asap7
ECO_STAMP_DIR = $(ECO_DIR)/stamps
ECO_START ?= $(RESULTS_DIR)/6_route.odb
ECO_EXCEPT ?= $(ECO_ROOT)/signoff/elaenia_seq_eco.except.toml
# The ECO repeats exactly only at one thread count, as the flow's stages do.
ECO_THREADS = 8
KIT_DIR = $(FLOW_HOME)/platforms/asap7
ECO_OUTPUTS = $(ECO_DIR)/eco.odb $(ECO_DIR)/eco.def $(ECO_DIR)/eco.v $(ECO_DIR)/eco_summary.rpt

.PHONY: eco eco_kit kit_update_bad drc_draws drc_windows_bad

eco: $(ECO_DIR)/eco.gds $(ECO_DIR)/eco_report.rpt
	@cat $(ECO_DIR)/eco_report.rpt

eco_kit: $(ECO_KIT)/banned.txt

kit_update_bad:
	KIT_DIR=$(KIT_DIR) sh $(ECO_ROOT)/tests/kit_update_bad/run.sh

# further drc draws on the ECO layout
# A whole sign-off run checks a fifth of the die's 10 um windows. Each seed
# draws another fifth, two runs at a time, and the count covers the whole
# run's draw and these.
DRC_SEEDS ?= 1 2 3 4 5
DRC_DRAWS_DIR ?= $(BUILD_DIR)/signoff/drc_draws
DRC_DRAWS_JOBS ?= 4
DRC_WHOLE_RUN ?= $(BUILD_DIR)/signoff/elaenia_seq_eco

drc_draws:
	@mkdir -p $(DRC_DRAWS_DIR)
	@printf '%s\n' $(DRC_SEEDS) | xargs -P 2 -I {} sh -c \
	  'signoff run $(ECO_ROOT)/signoff/elaenia_seq_eco.toml --only drc --seed {} -j $(DRC_DRAWS_JOBS) \
	    --out $(DRC_DRAWS_DIR)/seed{} > $(DRC_DRAWS_DIR)/seed{}.log 2>&1; echo "drc seed {}: exit $$?"'
	$(PYTHON_EXE) $(ECO_ROOT)/scripts/drc_windows.py --def $(ECO_DIR)/eco.def $(DRC_WHOLE_RUN) \
	  $(foreach seed,$(DRC_SEEDS),$(DRC_DRAWS_DIR)/seed$(seed)) | tee $(DRC_DRAWS_DIR)/windows.txt

drc_windows_bad:
	PYTHON_EXE=$(PYTHON_EXE) sh $(ECO_ROOT)/tests/drc_windows_bad/run.sh

# content stamps
$(ECO_STAMP_DIR)/kit: FORCE
	$(call stamp,md5sum $(ECO_ROOT)/eco/kit_update.py; (cd $(KIT_DIR) && find . -type f | LC_ALL=C sort | xargs md5sum))

$(ECO_STAMP_DIR)/eco: $(ECO_START) $(ECO_KIT)/banned.txt FORCE
	$(call stamp,md5sum $(ECO_START) $(ECO_ROOT)/eco/eco.tcl $(FUNC_SDC) $(SHIFT_SDC) $(ECO_STAMP_DIR)/kit $(ECO_KIT)/banned.txt $(ECO_KIT)/recipes.tcl $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules $(KIT_DIR)/rcx_patterns.rules; echo 'ECO_THREADS $(ECO_THREADS)'; $(call settings,place pdn))

$(ECO_STAMP_DIR)/gds: $(ECO_DIR)/eco.def FORCE
	$(call stamp,md5sum $< $(FLOW_DIR)/gds.py $(ECO_KIT)/lef/*.lef $(ECO_KIT)/gds/*.gds)

# updated kit
# The copy is rewritten whole, so a failed update leaves no kit behind.
$(ECO_KIT)/banned.txt: $(ECO_STAMP_DIR)/kit
	@rm -rf $(ECO_KIT) $(ECO_KIT).partial
	@mkdir -p $(ECO_DIR)
	python3 $(ECO_ROOT)/eco/kit_update.py $(ECO_KIT) --platform $(KIT_DIR) --jobs 4 > $(ECO_DIR)/kit_update.log 2>&1 || { tail -5 $(ECO_DIR)/kit_update.log >&2; exit 1; }
	@head -5 $(ECO_DIR)/kit_update.log

# ECO on the frozen routed database
$(ECO_OUTPUTS): override private NUM_CORES = $(ECO_THREADS)
$(ECO_OUTPUTS) &: $(ECO_STAMP_DIR)/eco
	@rm -f $(ECO_OUTPUTS) $(ECO_DIR)/*_drc.rpt
	PLATFORM_DIR=$(ECO_KIT) ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_EXCEPT=$(ECO_EXCEPT) \
	  FROZEN_RULES=$(KIT_DIR)/rcx_patterns.rules \
	  $(call pnr_run,$(ECO_ROOT)/eco/eco.tcl,$(ECO_DIR)/eco.log) > /dev/null || { grep -E '^\[ERROR|^Error|eco:' $(ECO_DIR)/eco.log | tail -5 >&2; exit 1; }
	@test -s $(ECO_DIR)/eco_summary.rpt

# The cell layouts are the kit's own, and the updated copy's LEFs are taken
# for the DEF.
$(ECO_DIR)/eco.gds: $(ECO_STAMP_DIR)/gds
	GDS_DEF=$(ECO_DIR)/eco.def GDS_OUT=$@ GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' PLATFORM_DIR=$(ECO_KIT) \
	  $(PYTHON_EXE) $(FLOW_DIR)/gds.py > $(ECO_DIR)/gds.log 2>&1 || { tail -5 $(ECO_DIR)/gds.log >&2; exit 1; }

# timing read by the flow
# The flow's final report, with the updated kit, reads the frozen and the ECO
# layout alike.
$(ECO_STAMP_DIR)/frozen_read: $(ECO_START) $(ECO_KIT)/banned.txt FORCE
	$(call stamp,md5sum $(ECO_START) $(FLOW_DIR)/report.tcl $(FUNC_SDC) $(SHIFT_SDC) $(ECO_STAMP_DIR)/kit $(ECO_KIT)/rcx_patterns.rules)

$(ECO_STAMP_DIR)/eco_read: $(ECO_DIR)/eco.odb FORCE
	$(call stamp,md5sum $(ECO_DIR)/eco.odb $(FLOW_DIR)/report.tcl $(FUNC_SDC) $(SHIFT_SDC) $(ECO_STAMP_DIR)/kit $(ECO_KIT)/rcx_patterns.rules)

define flow_reading
	@rm -rf $(ECO_DIR)/$(1) && mkdir -p $(ECO_DIR)/$(1)
	@ln -s $(abspath $(2)) $(ECO_DIR)/$(1)/6_route.odb
	PLATFORM_DIR=$(ECO_KIT) RESULTS_DIR=$(ECO_DIR)/$(1) REPORTS_DIR=$(ECO_DIR)/$(1) \
	  $(call pnr_run,$(FLOW_DIR)/report.tcl,$(ECO_DIR)/$(1)/report.log) > /dev/null || { tail -5 $(ECO_DIR)/$(1)/report.log >&2; exit 1; }
endef

$(ECO_DIR)/frozen_read/7_final_timing.rpt: $(ECO_STAMP_DIR)/frozen_read
	$(call flow_reading,frozen_read,$(ECO_START))

$(ECO_DIR)/eco_read/7_final_timing.rpt: $(ECO_STAMP_DIR)/eco_read
	$(call flow_reading,eco_read,$(ECO_DIR)/eco.odb)

$(ECO_DIR)/eco_report.rpt: $(ECO_DIR)/eco_summary.rpt $(ECO_DIR)/frozen_read/7_final_timing.rpt $(ECO_DIR)/eco_read/7_final_timing.rpt
	@{ cat $(ECO_DIR)/eco_summary.rpt; echo; \
	  echo "timing (ps) by the flow's final report with the updated kit, frozen layout"; \
	  head -5 $(ECO_DIR)/frozen_read/7_final_timing.rpt; echo; \
	  echo "timing (ps) by the flow's final report with the updated kit, ECO layout"; \
	  head -5 $(ECO_DIR)/eco_read/7_final_timing.rpt; } > $@

# layout picture
$(ECO_STAMP_DIR)/picture: $(ECO_DIR)/eco.def FORCE
	$(call stamp,md5sum $< $(FLOW_DIR)/picture.tcl)

$(ECO_DIR)/eco.png: $(ECO_STAMP_DIR)/picture
	PICTURE_DEF=$(ECO_DIR)/eco.def PICTURE=$@ PLATFORM_DIR=$(ECO_KIT) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(ECO_DIR)/picture.log 2>&1
	@test -s $@

eco_picture: $(ECO_DIR)/eco.png
.PHONY: eco_picture

# macro paths
# The worst hold path into a macro input, the worst enable setup path into a
# macro clock gate and the transitions at the macro clock pins, on the frozen
# and the ECO layouts, each corner in a session of its own.
MACRO_PATHS_DIR ?= $(BUILD_DIR)/macro_paths

.PHONY: macro_paths

# Each run is a layout's name, its database and its kit. A grade names its own.
MACRO_PATHS_RUNS ?= frozen:$(RESULTS_DIR)/6_route.odb:$(KIT_DIR) eco:$(ECO_DIR)/eco.odb:$(ECO_KIT)

macro_paths: $(foreach run,$(MACRO_PATHS_RUNS),$(word 2,$(subst :, ,$(run))))
	@rm -rf $(MACRO_PATHS_DIR) && mkdir -p $(MACRO_PATHS_DIR)
	@for run in $(MACRO_PATHS_RUNS); do \
	  IFS=: read layout database kit <<< "$$run"; \
	  for corner in SS FF; do \
	    dir=$(MACRO_PATHS_DIR)/$${layout}_$$corner; mkdir -p $$dir; \
	    ( MACRO_PATHS_CORNER=$$corner MACRO_PATHS_DB=$$database PLATFORM_DIR=$$kit REPORTS_DIR=$$dir \
	      FUNC_SDC=$(ECO_ROOT)/$(FUNC_SDC) NUM_CORES=2 \
	      $(PNR) -exit -no_init -no_splash -threads 2 -log $$dir/log $(FLOW_DIR)/macro_paths.tcl > $$dir/out 2>&1; \
	      echo $$? > $$dir/status ) & \
	  done; \
	done; wait
	@status=0; \
	for dir in $(MACRO_PATHS_DIR)/*_*/; do \
	  name=$$(basename $$dir); \
	  lines=$$(grep -E '^macro_paths [A-Z]+: (worst|[0-9]+ clock pins)' $$dir/out | sed "s/^macro_paths/$$name/"); \
	  if [ "$$(cat $$dir/status)" != 0 ] || [ $$(echo "$$lines" | grep -c worst) -ne 2 ]; then \
	    echo "macro_paths: $$name gave no figures, see $$dir/log" >&2; status=1; \
	  fi; \
	  echo "$$lines" | tee -a $(MACRO_PATHS_DIR)/summary.txt; \
	done; \
	exit $$status
