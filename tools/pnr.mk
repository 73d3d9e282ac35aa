# The router places the block. It reads OpenROAD's commands and Tcl, and its
# own databases only, so stages hand layouts to other tools as DEF.
PNR ?= laypnr
pnr_run = $(PNR) -exit -no_init -no_splash -threads $(NUM_CORES) -log $(2) $(1)
