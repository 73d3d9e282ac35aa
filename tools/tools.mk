FLOW_HOME ?= /opt/orfs/flow
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_THREADS ?= 4
# A grade built on an updated kit names its copy in SYNTH_KIT. The copy keeps
# the installed kit's file names and is written by the build, so the names are
# taken from the installed kit.
SYNTH_KIT ?= $(FLOW_HOME)/platforms/asap7
SYNTH_NLDM = $(SYNTH_KIT)/lib/NLDM
SYNTH_CELL_LIBS = $(patsubst $(ASAP7_NLDM)/%,$(SYNTH_NLDM)/%,$(sort $(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))))
SYNTH_MACRO_LIBS = $(SYNTH_NLDM)/fakeram_256x64.lib $(SYNTH_NLDM)/fakeregfile_128x64.lib
SYNTH_GOAL ?=
# SYNTH_SEED names another draw of the synthesis (0, the default, when empty).
SYNTH_SEED ?=
SYNTH_LIBS = $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)
SYNTH_TOOL_FILES = $(SYNTH_SCRIPT) tools/tools.mk
SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null)

# Netlist, stages and reports go to $(SYNTH_DIR). The Liberty cache only saves parse time.
define synthesize
	@test -n "$(strip $(RTL_FILES))" || { echo "no RTL files" >&2; exit 1; }
	@echo "synthesis of $(TOP), log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	@mkdir -p $(SYNTH_DIR)/cache
	@SYNTH_TOP='$(TOP)' SYNTH_DIR='$(SYNTH_DIR)' SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_FILES='$(RTL_FILES)' SYNTH_INCLUDES='$(RTL_INCLUDES)' \
	SYNTH_SDC='$(FUNC_SDC)' FLOW_HOME='$(FLOW_HOME)' GATESYN_CACHE='$(abspath $(SYNTH_DIR)/cache)' \
	SYNTH_PLATFORM='$(SYNTH_KIT)' SYNTH_GOAL='$(SYNTH_GOAL)' SYNTH_SEED='$(SYNTH_SEED)' \
	$(SYNTH) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log >&2; exit 1; }
	@! grep -E '\[SDC-[0-9]+\]' $(SYNTH_DIR)/synth.log >&2 || { echo "synthesis: a constraint failed or matched nothing" >&2; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/reports/summary.txt
endef

# router
PNR = laypnr
PNR_THREADS ?= 4

# simulator
SIM = poppy

# equivalence
EQUIV = eqcheck
EQUIV_JOB = tools/eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
EQUIV_CLOCKS = clk apb_pclk

# Proves $(EQUIV_NETLIST) against the RTL, with the stages of the synthesis run as hints.
define check_equivalence
	@echo "equivalence check of $(EQUIV_NETLIST), work in $(EQUIV_DIR)"
	@EQUIV='$(EQUIV)' SYNTH='$(SYNTH)' EQUIV_TOP='$(TOP)' EQUIV_LIBS='$(SYNTH_LIBS)' \
	EQUIV_INCLUDES='$(RTL_INCLUDES)' EQUIV_CLOCKS='$(EQUIV_CLOCKS)' EQUIV_WALL_S='$(EQUIV_WALL_S)' \
	EQUIV_THREADS='$(EQUIV_THREADS)' \
	$(EQUIV_JOB) $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR) $(RTL_FILES)
endef
