# trial ECO under the late kit update, on a copy of the routed database
ECO_TRIAL_DIR ?= $(BUILD_DIR)/eco_trial

eco_trial: $(RESULTS_DIR)/6_route.odb
	rm -rf $(ECO_TRIAL_DIR)
	mkdir -p $(ECO_TRIAL_DIR)
	python3 eco/kit_update.py $(ECO_TRIAL_DIR)/asap7
	cp $(RESULTS_DIR)/6_route.odb $(ECO_TRIAL_DIR)/6_route_copy.odb
	PLATFORM_DIR=$(abspath $(ECO_TRIAL_DIR))/asap7 ECO_DIR=$(abspath $(ECO_TRIAL_DIR)) \
	  ECO_DB=$(abspath $(ECO_TRIAL_DIR))/6_route_copy.odb ECO_ROUTE=detailed NUM_CORES=4 \
	  $(call pnr_run,eco/trial.tcl,$(ECO_TRIAL_DIR)/trial.log)
	cat $(ECO_TRIAL_DIR)/trial_summary.rpt

.PHONY: eco_trial
