VERIFY_ROOT := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/..)

include $(VERIFY_ROOT)/tools/sim.mk

VERIFY_DIR ?= $(or $(BUILD_DIR),$(VERIFY_ROOT)/build)/verify
PLACED_NETLIST ?= $(or $(RESULTS_DIR),$(VERIFY_ROOT)/build/pnr/results)/4_place.v
MACRO_MODELS = $(foreach macro,$(call json_field,macros),$(VERIFY_ROOT)/models/$(macro).v)

.PHONY: scan_shift reset_xcheck reset_xcheck_rtl reset_xcheck_netlist verify_bad

# cell models
# The kit models its RVT cells only. The LVT and SLVT cells of the netlist
# differ from them in name alone, so renamed copies stand in for them.
KIT_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*.v)
CELL_MODEL_DIR ?= $(VERIFY_DIR)/cells
CELL_MODELS = $(foreach model,$(KIT_MODELS),$(foreach vt,R L SL,\
  $(CELL_MODEL_DIR)/$(basename $(notdir $(model)))_$(vt).v)) $(CELL_MODEL_DIR)/empty.v

$(CELL_MODEL_DIR)/models.done: $(KIT_MODELS)
	@test -n "$(KIT_MODELS)" || { echo "no cell models in $(KIT_MODEL_DIR)" >&2; exit 1; }
	@rm -rf $(CELL_MODEL_DIR) && mkdir -p $(CELL_MODEL_DIR)
	@for model in $(KIT_MODELS); do \
	  for vt in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(CELL_MODEL_DIR)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	@cp $(KIT_MODEL_DIR)/empty.v $(CELL_MODEL_DIR)/empty.v
	@touch $@

# scan shift
# Every chain shifts on its own clock, and its output is matched against its
# input to measure its length and polarity.
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_REPORT ?= $(or $(REPORTS_DIR),$(VERIFY_ROOT)/build/pnr/reports)/scan_chains.rpt
SCAN_CHAINS = 29
SCAN_MAX_LENGTH = 450
SCAN_SHIFT_DIR = $(VERIFY_DIR)/scan_shift

scan_shift: $(SCAN_NETLIST) $(CELL_MODEL_DIR)/models.done
	@mkdir -p $(SCAN_SHIFT_DIR)
	@python3 $(VERIFY_ROOT)/scripts/scan_shift.py options --report $(SCAN_REPORT) --out $(SCAN_SHIFT_DIR)/options.f
	$(call sim_file_list,$(SCAN_SHIFT_DIR)/files.f,$(CELL_MODELS) $(MACRO_MODELS),$(SCAN_NETLIST) $(VERIFY_ROOT)/scripts/scan_shift.sv)
	$(call sim_run,$(SCAN_SHIFT_DIR)/files.f,scan_shift_tb,$(SIM_NETLIST_OPTIONS) -f $(SCAN_SHIFT_DIR)/options.f,$(SCAN_SHIFT_DIR)/sim.log)
	@python3 $(VERIFY_ROOT)/scripts/scan_shift.py check --report $(SCAN_REPORT) --log $(SCAN_SHIFT_DIR)/sim.log \
	  --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --max-length $(SCAN_MAX_LENGTH) | tee $(SCAN_SHIFT_DIR)/check.txt

# reset x check
# The RTL and the placed netlist start from X, take both resets and then run
# idle and enabled. A run passes on exit 0 with its PASS line.
XCHECK_RTL_FILES ?= $(addprefix $(VERIFY_ROOT)/,$(RTL_FILES)) $(wildcard $(VERIFY_ROOT)/models/*.v)
XCHECK_NETLIST ?= $(PLACED_NETLIST)
XCHECK_DIR = $(VERIFY_DIR)/reset_xcheck

define xcheck_verdict
	@grep -qx 'reset_xcheck PASS' $(1) || { echo "reset_xcheck: no PASS line in $(1)" >&2; exit 1; }
	@grep -E '^reset_xcheck ' $(1)
endef

reset_xcheck: reset_xcheck_rtl reset_xcheck_netlist

reset_xcheck_rtl:
	$(call sim_file_list,$(XCHECK_DIR)/rtl.f,,$(XCHECK_RTL_FILES) $(VERIFY_ROOT)/scripts/reset_xcheck.sv)
	$(call sim_run,$(XCHECK_DIR)/rtl.f,reset_xcheck_tb,,$(XCHECK_DIR)/rtl.log)
	$(call xcheck_verdict,$(XCHECK_DIR)/rtl.log)

reset_xcheck_netlist: $(XCHECK_NETLIST) $(CELL_MODEL_DIR)/models.done
	$(call sim_file_list,$(XCHECK_DIR)/netlist.f,$(CELL_MODELS) $(MACRO_MODELS),$(XCHECK_NETLIST) $(VERIFY_ROOT)/scripts/reset_xcheck.sv)
	$(call sim_run,$(XCHECK_DIR)/netlist.f,reset_xcheck_tb,$(SIM_NETLIST_OPTIONS),$(XCHECK_DIR)/netlist.log)
	$(call xcheck_verdict,$(XCHECK_DIR)/netlist.log)

# bad inputs
# Each case plants one fault in a copy of the real inputs and expects the
# check to stop on it.
verify_bad: $(PLACED_NETLIST) $(CELL_MODEL_DIR)/models.done
	VERIFY_BAD_MAKE='$(MAKE) --no-print-directory -C $(VERIFY_ROOT)' VERIFY_BAD_DIR='$(abspath $(VERIFY_DIR))/verify_bad' \
	  CELL_MODEL_DIR='$(abspath $(CELL_MODEL_DIR))' PLACED_NETLIST='$(abspath $(PLACED_NETLIST))' \
	  SCAN_REPORT='$(abspath $(SCAN_REPORT))' \
	  RTL_FILES='$(RTL_FILES)' sh $(VERIFY_ROOT)/tests/verify_bad/run.sh
