# The router places the block. It reads OpenROAD's commands and Tcl, and its
# own databases only, so stages hand layouts to other tools as DEF.
PNR ?= laypnr
pnr_run = $(PNR) -exit -no_init -no_splash -threads $(NUM_CORES) -log $(2) $(1)

# The tree builder spends skew on timing unless it is bounded. At 30 ps the
# tree stayed near its register arrival and needed about 1,200 fewer hold
# buffers than without a bound.
CTS_ARGS ?= -max_skew 30
