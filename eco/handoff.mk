# ECO inputs
# They follow the ECO's own folders where eco/eco.mk is included.
HANDOFF_ECO_DIR ?= $(or $(ECO_DIR),$(BUILD_DIR)/eco)
HANDOFF_DB ?= $(HANDOFF_ECO_DIR)/eco.odb
HANDOFF_KIT ?= $(HANDOFF_ECO_DIR)/asap7
HANDOFF_GDS_IN ?= $(HANDOFF_ECO_DIR)/eco.gds
# The frozen layout is the DEF beside the database that the ECO starts from.
ECO_CHECK_FROZEN ?= $(if $(ECO_START),$(basename $(ECO_START)).def,$(FINAL_DEF))
ECO_CHECK_DEF ?= $(HANDOFF_ECO_DIR)/eco.def
ECO_CHECK_NETLIST ?= $(HANDOFF_ECO_DIR)/eco.v
ECO_CHECK_BANNED ?= $(HANDOFF_KIT)/banned.txt
ECO_CHECK_REPLACEMENT ?= ^eco_(?P<name>.+)_[0-9]+$$

# hand-off outputs
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_SDC_DIR ?= $(ROOT_DIR)/constraints
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS = SS TT FF
HANDOFF_NAME = $(DESIGN_NAME)
VIEWS_DIR ?= $(ROOT_DIR)/views
HANDOFF_MODES = func shift
HANDOFF_VIEW_SDC = $(HANDOFF_DIR)/$(HANDOFF_NAME)_view.sdc
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(HANDOFF_NAME)_$(mode).sdc)
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_NAME)_$(corner).lib)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_NAME)_$(corner).spef)
HANDOFF_FILES = $(HANDOFF_DIR)/$(HANDOFF_NAME).gds $(HANDOFF_DIR)/$(HANDOFF_NAME).lef \
  $(HANDOFF_DIR)/$(HANDOFF_NAME).v $(HANDOFF_DIR)/$(HANDOFF_NAME)_pg.v $(HANDOFF_LIBS) $(HANDOFF_SPEFS) \
  $(HANDOFF_SDCS) $(HANDOFF_VIEW_SDC)

# hand-off check of the written constraints
# Each corner is timed alone, because with several corners loaded the timer
# mixes them. TT lies between the two and is not timed.
HANDOFF_CHECK_CORNERS = SS FF
# The cell Liberty is named as in the sign-off configuration of the ECO.
HANDOFF_CELL_LIBS = $(addprefix $(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_,AO_*VT_%CORNER%_nldm_211120.lib.gz \
  INVBUF_*VT_%CORNER%_nldm_220122.lib.gz OA_*VT_%CORNER%_nldm_211120.lib.gz SEQ_*VT_%CORNER%_nldm_220123.lib \
  SIMPLE_*VT_%CORNER%_nldm_211120.lib.gz)

.PHONY: check_eco check_eco_bad handoff handoff_views check_views_bad check_handoff_sdc check_handoff_sdc_bad \
  check_abstract check_abstract_bad

# eco targets
check_eco: $(ECO_CHECK_FROZEN) $(ECO_CHECK_DEF) $(ECO_CHECK_NETLIST) $(ECO_CHECK_BANNED)
	python3 $(ROOT_DIR)/scripts/check_eco.py --frozen $(ECO_CHECK_FROZEN) --eco $(ECO_CHECK_DEF) \
	  --netlist $(ECO_CHECK_NETLIST) --banned $(ECO_CHECK_BANNED) --lef-dir $(HANDOFF_KIT)/lef \
	  --replacement '$(ECO_CHECK_REPLACEMENT)'

check_eco_bad:
	sh $(ROOT_DIR)/tests/eco_bad/run.sh

check_views_bad:
	sh $(ROOT_DIR)/tests/views_bad/run.sh

check_handoff_sdc_bad:
	sh $(ROOT_DIR)/tests/handoff_sdc_bad/run.sh

# hand-off views
# HANDOFF_REPEAT names the folder of an earlier run, which the views must
# equal: the abstract byte for byte, the models within 1% or 0.5 ps.
handoff: $(HANDOFF_FILES)
	python3 $(ROOT_DIR)/scripts/check_views.py --dir $(HANDOFF_DIR) --name $(HANDOFF_NAME) \
	  --corners '$(HANDOFF_CORNERS)' $(if $(HANDOFF_REPEAT),--repeat $(HANDOFF_REPEAT)) | tee $(HANDOFF_DIR)/summary.txt
	$(check_handoff_sdc)

# The written constraints are read in the top's timer alone, each mode and
# corner in a session of its own, next to the committed ones, and the record
# goes to sdc_summary.txt in the hand-off folder.
define check_handoff_sdc
	python3 $(ROOT_DIR)/scripts/check_handoff_sdc.py --dir $(HANDOFF_DIR) --name $(HANDOFF_NAME) \
	  --committed $(HANDOFF_SDC_DIR) --modes '$(HANDOFF_MODES)' --corners '$(HANDOFF_CHECK_CORNERS)' \
	  --liberty '$(HANDOFF_CELL_LIBS)' --macros '$(SYNTH_MACRO_LIBS)' --jobs $(HANDOFF_THREADS)
endef

check_handoff_sdc: $(HANDOFF_SDCS) $(HANDOFF_SPEFS) $(HANDOFF_DIR)/$(HANDOFF_NAME).v
	$(check_handoff_sdc)

$(HANDOFF_DIR)/$(HANDOFF_NAME).gds: $(HANDOFF_GDS_IN)
	@mkdir -p $(@D)
	cp $< $@

# The constraints of each mode are written with their port budgets resolved
# on the ECO layout, because the top's timer lacks the procedures that the
# committed files source.
$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.sdc: $(HANDOFF_SDC_DIR)/%.sdc $(HANDOFF_DB) $(HANDOFF_SPEFS) \
  $(FLOW_DIR)/settings.tcl $(ROOT_DIR)/eco/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	@start=$$(date +%s); \
	PLATFORM_DIR=$(HANDOFF_KIT) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_MODE=$* HANDOFF_SDC=$< \
	  $(call pnr_run,$(ROOT_DIR)/eco/handoff_sdc.tcl,$(HANDOFF_DIR)/logs/sdc_$*.log) > /dev/null || \
	  { rm -f $@; tail -5 $(HANDOFF_DIR)/logs/sdc_$*.log >&2; exit 1; }; \
	grep -h '^handoff_sdc:' $(HANDOFF_DIR)/logs/sdc_$*.log; \
	echo "sdc_$* $$(( $$(date +%s) - start )) s" >> $(HANDOFF_DIR)/logs/times.log

# The models are written without set_driving_cell, because the timer counts
# the driver of the clock port into every arc of the model.
$(HANDOFF_VIEW_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@! grep -n 'set_driving_cell' $@ || { rm -f $@; echo "set_driving_cell left in $@" >&2; exit 1; }

$(HANDOFF_DIR)/$(HANDOFF_NAME).lef $(HANDOFF_DIR)/$(HANDOFF_NAME).v $(HANDOFF_DIR)/$(HANDOFF_NAME)_pg.v &: \
  $(HANDOFF_DB) $(FLOW_DIR)/settings.tcl $(ROOT_DIR)/eco/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)/work $(HANDOFF_DIR)/logs
	@start=$$(date +%s); \
	PLATFORM_DIR=$(HANDOFF_KIT) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(call pnr_run,$(ROOT_DIR)/eco/handoff.tcl,$(HANDOFF_DIR)/logs/handoff.log) > /dev/null || \
	  { tail -5 $(HANDOFF_DIR)/logs/handoff.log >&2; exit 1; }; \
	echo "handoff $$(( $$(date +%s) - start )) s" >> $(HANDOFF_DIR)/logs/times.log

# Each corner runs in a session of its own, so the corners can go side by
# side under make -j.
$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.lib $(HANDOFF_DIR)/$(HANDOFF_NAME)_%.spef: \
  $(HANDOFF_DB) $(HANDOFF_VIEW_SDC) $(FLOW_DIR)/settings.tcl $(ROOT_DIR)/eco/views.tcl
	@mkdir -p $(HANDOFF_DIR)/work $(HANDOFF_DIR)/logs
	@start=$$(date +%s); \
	PLATFORM_DIR=$(HANDOFF_KIT) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_VIEW_SDC) \
	  $(call pnr_run,$(ROOT_DIR)/eco/views.tcl,$(HANDOFF_DIR)/logs/views_$*.log) > /dev/null || \
	  { tail -5 $(HANDOFF_DIR)/logs/views_$*.log >&2; exit 1; }; \
	grep -h '^views:' $(HANDOFF_DIR)/logs/views_$*.log; \
	echo "views_$* $$(( $$(date +%s) - start )) s" >> $(HANDOFF_DIR)/logs/times.log

$(HANDOFF_FILES): private NUM_CORES = $(HANDOFF_THREADS)

# The abstract and the three models are committed under views/. Copy them
# after a hand-off run, and commit them with the ECO that they describe.
handoff_views: $(HANDOFF_DIR)/$(HANDOFF_NAME).lef $(HANDOFF_LIBS)
	@mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

# abstract of a grade
# A grade shares the slot of the 1.0 GHz design, so its abstract must keep
# that design's outline, pins, pin layers and supply pins.
ABSTRACT_REFERENCE ?= $(ROOT_DIR)/views/elaenia_seq.lef

check_abstract: $(HANDOFF_DIR)/$(HANDOFF_NAME).lef
	python3 $(ROOT_DIR)/scripts/check_abstract.py --reference $(ABSTRACT_REFERENCE) --grade $<

check_abstract_bad:
	sh $(ROOT_DIR)/tests/abstract_bad/run.sh
