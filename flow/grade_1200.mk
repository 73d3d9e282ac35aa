# 1.2 GHz grade
# The same RTL with clk at 0.833 ns, built from synthesis on with the updated
# kit, in the outline, pins and macro placement of the 1.0 GHz design.
BUILD = build/grade_1200

# A make of the 1.0 GHz design exports its own folders to the makes that it
# calls, so the grade sets every exported one again.
BUILD_DIR = $(abspath $(BUILD))
PNR_DIR = $(BUILD_DIR)/pnr
RESULTS_DIR = $(PNR_DIR)/results
REPORTS_DIR = $(PNR_DIR)/reports
FINAL_DEF = $(PNR_DIR)/final.def
NETLIST = $(abspath $(SYNTH_NETLIST))
DESIGN_JSON = design_1200.json
FUNC_SDC = constraints/grade_1200/func.sdc
SHIFT_SDC = $(abspath constraints/grade_1200/shift.sdc)
SIGNOFF_CONFIG = signoff/elaenia_seq_1200.toml

# updated kit
# The kit update writes its copy of the kit into the grade's own folder, and
# synthesis, layout and views all read that copy.
ECO_DIR = $(BUILD_DIR)/kit
GRADE_KIT = $(ECO_DIR)/asap7
SYNTH_KIT = $(GRADE_KIT)
PLATFORM_DIR = $(GRADE_KIT)

# The 53% starting utilization in the fixed core leaves 7,677 um2 for the
# netlist, which the balanced build exceeds at this clock.
SYNTH_GOAL = area
# The area of a build moves by some 2% with the order in which synthesis
# meets the gates, more than the fixed core's one point of utilization
# allows. With the mended LZ4 block end the default draw (seed 0) started
# at 54.31%, and seeds 1, 2 and 3 at 54.02%, 53.99% and 54.03%; seed 2 is
# the one that fits.
SYNTH_SEED = 2

# settings of the grade's layout, read after flow/settings.tcl
FLOORPLAN_INPUTS = $(abspath views/elaenia_seq.lef)
GRADE_SETTINGS = $(abspath flow/grade_1200.tcl)
export GRADE_SETTINGS

# hand-off from the grade's routed database
HANDOFF_DB = $(RESULTS_DIR)/6_route.odb
HANDOFF_SOURCE = the 1.2 GHz grade's routed database
export HANDOFF_SOURCE
HANDOFF_KIT = $(GRADE_KIT)
HANDOFF_GDS_IN = $(FINAL_GDS)
HANDOFF_SDC_DIR = $(abspath constraints/grade_1200)
VIEWS_DIR = $(abspath views/grade_1200)

# macro paths of the grade's routed layout
MACRO_PATHS_RUNS = grade:$(RESULTS_DIR)/6_route.odb:$(GRADE_KIT)
