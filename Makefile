SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

# design
DESIGN_JSON = design.json
json_field = $(shell python3 -c 'import json, sys; value = json.load(open("$(DESIGN_JSON)")).get("$(1)") or []; print(" ".join(value) if isinstance(value, list) else value)')
ifneq ($(wildcard $(DESIGN_JSON)),)
TOP := $(call json_field,top)
RTL_FILES := $(call json_field,files)
RTL_INCLUDES := $(call json_field,inc)
else
TOP := elaenia_seq
RTL_FILES := $(sort $(wildcard rtl/*.v rtl/*.sv))
RTL_INCLUDES :=
endif
ifeq ($(strip $(TOP)),)
$(error $(DESIGN_JSON) names no top module)
endif

FUNC_SDC = constraints/func.sdc

SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR = $(SYNTH_DIR)/equivalence

all: synth

-include flow/flow.mk

# flow/flow.mk may name a later netlist for the equivalence check.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)

# Content stamps: a stage is redone when the sha256 of its inputs changes, not their dates.
# The stamp file is rewritten only when its content differs, so its date moves only then.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# synthesis
$(SYNTH_NETLIST).sha256: FORCE
	$(call content_stamp,$@,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_TOOL_FILES) $(SYNTH_LIBS),$(TOP) $(RTL_INCLUDES) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_NETLIST).sha256
	$(synthesize)

synth: $(SYNTH_NETLIST)

# equivalence check, run on every call
equivalence: $(EQUIV_NETLIST)
	$(check_equivalence)

FORCE:

.PHONY: all synth equivalence FORCE
