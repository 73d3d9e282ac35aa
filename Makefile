SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# speed grade
# GRADE names a grade whose settings lie in flow/grade_$(GRADE).mk. It builds
# into a folder of its own, and without it the 1.0 GHz design is built.
GRADE ?=
ifneq ($(strip $(GRADE)),)
include flow/grade_$(GRADE).mk
endif
BUILD ?= build

include tools/tools.mk

# design
DESIGN_JSON ?= design.json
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

FUNC_SDC ?= constraints/func.sdc

SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR = $(SYNTH_DIR)/equivalence

all: synth

-include flow/flow.mk
-include flow/verify.mk
-include eco/eco.mk
-include eco/handoff.mk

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
	$(call content_stamp,$@,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_TOOL_FILES) $(SYNTH_LIBS),$(TOP) $(RTL_INCLUDES) $(SYNTH_VERSION) $(SYNTH_GOAL) $(SYNTH_SEED))

$(SYNTH_NETLIST): $(SYNTH_NETLIST).sha256
	$(synthesize)

synth: $(SYNTH_NETLIST)

# A grade's layout names the netlist by its absolute path, so that path is
# made through the synthesis rule too.
ifneq ($(abspath $(SYNTH_NETLIST)),$(SYNTH_NETLIST))
$(abspath $(SYNTH_NETLIST)): $(SYNTH_NETLIST) ;
endif

# A grade's copy of the updated kit is written before synthesis reads it.
ifneq ($(GRADE_KIT),)
$(SYNTH_NETLIST).sha256: $(GRADE_KIT)/banned.txt
endif

# equivalence check, run on every call
equivalence: $(EQUIV_NETLIST)
	$(check_equivalence)

# sign-off
# A run passes on exit 0 with a PASS or PARTIAL verdict. Its log lies beside the
# output folder, because each run empties that folder first.
SIGNOFF = signoff
SIGNOFF_CONFIG ?= signoff/elaenia_seq.toml
SIGNOFF_JOBS ?= 4
SIGNOFF_DIR ?= $(BUILD)/signoff
CI_CHECKS = lock,design,bench,mutants,coverage
PLACED_DEF = $(RESULTS_DIR)/4_place.def

define signoff_run
	@mkdir -p $(dir $(2))
	@status=0; $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(1) --out $(2) 2>&1 | tee $(2).log || status=$$?; \
	verdict=$$(grep -E '^SIGNOFF ' $(2).log | tail -1); \
	if [ $$status -ne 0 ] || ! [[ $$verdict =~ ^SIGNOFF\ (PASS|PARTIAL)\  ]]; then \
	  echo "sign-off failed (exit $$status): $${verdict:-no verdict}" >&2; exit 1; \
	fi
endef

early: $(PLACED_DEF)
	$(call signoff_run,--early $(PLACED_DEF),$(SIGNOFF_DIR)/early)

ci-signoff:
	$(call signoff_run,--only $(CI_CHECKS),$(SIGNOFF_DIR)/ci)

# sign-off
# The frozen design is built to GDS and signed off, while the late kit update,
# the ECO and the hand-off views are built beside it, and the 1.2 GHz grade is
# built on the updated kit in its own folder. The own checks of all three
# layouts and sign-off's ir at each listed bump map run beside the frozen
# sign-off. Once it is done, the ECO is signed off while the IR study reads
# the frozen layout with that sign-off's power, and then the grade is signed
# off while the study reads the grade's layout, in the workload and with a
# backlog draining. Only one whole sign-off runs at a time. The study of the
# frozen layout stands for the ECO's, which keeps its grid and placement and
# gave the same picks when both were studied ('make ir_study' still does).
# Every part runs even when another fails, each part's log and time are kept
# in SIGNOFF_PARTS, and the exit is zero only when all three verdicts are
# SIGNOFF PASS and every own check passes.
FINAL_NETLIST = $(RESULTS_DIR)/6_route.v
ECO_SIGNOFF_CONFIG = signoff/elaenia_seq_eco.toml
ECO_NETLIST = $(BUILD_DIR)/eco/eco.v
SIGNOFF_PARTS = $(SIGNOFF_DIR)/parts
OWN_CHECKS = check_layout_bad verify_bad ir_offsets ir_offsets_bad ir_study_bad \
  check_eco check_eco_bad kit_update_bad check_views_bad check_handoff_sdc_bad drc_windows_bad \
  check_abstract_bad ir_backlog_bad power_groups_bad macro_paths
GRADE_CHECKS = check_layout check_abstract verify_route equivalence_route targets_route macro_paths
SIGNOFF_PART_NAMES = elaenia_seq eco ir_worst check_layout $(OWN_CHECKS) verify_frozen verify_eco \
  equivalence_route equivalence_eco targets grade $(addprefix grade_,$(GRADE_CHECKS)) grade_ir_worst \
  elaenia_seq_eco ir_study ir_listed elaenia_seq_1200 grade_ir_study grade_ir_backlog grade_ir_listed \
  grade_power_groups
# The IR study starts once the checks beside the frozen sign-off have ended,
# and solves its alignments in eight parts beside each later sign-off.
# Fourteen parts there, with sign-off's ir at four maps still running, took
# the machine's 47 GB, and the kernel killed the ECO's sign-off. Each
# alignment is solved alone, so the parts change nothing in the figures.
SIGNOFF_STUDY_PARTS = 8
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=1200

# $(call signoff_whole,CONFIG,NAME,DIR) is a part that runs one whole sign-off.
define signoff_whole
part $(2) sh -c '$(SIGNOFF) run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(3)/$(2) > $(3)/$(2).log 2>&1; \
  grep -qE "^SIGNOFF PASS " $(3)/$(2).log'
endef

signoff: final
	@mkdir -p $(SIGNOFF_DIR) $(GRADE_SIGNOFF_DIR) && rm -rf $(SIGNOFF_PARTS) && mkdir -p $(SIGNOFF_PARTS); \
	part() { name=$$1; shift; start=$$(date +%s); echo "signoff: $$name started"; \
	  "$$@" > $(SIGNOFF_PARTS)/$$name.log 2>&1 && code=0 || code=$$?; \
	  printf '%-24s %6d s  %s\n' $$name $$(( $$(date +%s) - start )) $$([ $$code -eq 0 ] && echo pass || echo FAIL) \
	    >> $(SIGNOFF_PARTS)/times.txt; \
	  echo "signoff: $$name $$([ $$code -eq 0 ] && echo passed || echo FAILED)"; }; \
	own() { part $$1 $(MAKE) --no-print-directory "$$@"; }; \
	grade() { name=$$1; shift; part grade_$$name $(GRADE_MAKE) "$$@"; }; \
	$(call signoff_whole,$(SIGNOFF_CONFIG),elaenia_seq,$(SIGNOFF_DIR)) & frozen=$$!; \
	{ \
	  part eco $(MAKE) --no-print-directory eco handoff; \
	  own ir_worst IR_STUDY_LAYOUTS=elaenia_seq & \
	  own check_layout CHECK_LAYOUT_ROUTED="$(FINAL_DEF) $(ECO_NETLIST:.v=.def)"; \
	  for check in $(OWN_CHECKS); do own $$check; done; \
	  part verify_frozen $(MAKE) --no-print-directory scan_shift reset_xcheck \
	    SCAN_NETLIST=$(FINAL_NETLIST) XCHECK_NETLIST=$(FINAL_NETLIST); \
	  part verify_eco $(MAKE) --no-print-directory scan_shift reset_xcheck \
	    SCAN_NETLIST=$(ECO_NETLIST) XCHECK_NETLIST=$(ECO_NETLIST) VERIFY_DIR=$(BUILD_DIR)/verify_eco; \
	  part equivalence_route $(MAKE) --no-print-directory equivalence \
	    EQUIV_NETLIST=$(FINAL_NETLIST) EQUIV_DIR=$(SYNTH_DIR)/equivalence_route; \
	  part equivalence_eco $(MAKE) --no-print-directory equivalence \
	    EQUIV_NETLIST=$(ECO_NETLIST) EQUIV_DIR=$(SYNTH_DIR)/equivalence_eco; \
	  part targets sh -c 'for netlist in $(FINAL_NETLIST) $(ECO_NETLIST); do \
	    python3 scripts/check_targets.py --netlist $$netlist || exit 1; done; sh tests/targets_bad/run.sh'; \
	  wait; \
	} & checks=$$!; \
	{ \
	  part grade $(GRADE_MAKE) final handoff; \
	  grade check_layout check_layout CHECK_LAYOUT_ROUTED=$(GRADE_FINAL_DEF); \
	  for check in $(filter-out check_layout,$(GRADE_CHECKS)); do grade $$check $$check; done; \
	  grade ir_worst ir_worst IR_WORST_CONFIGS=elaenia_seq_1200 IR_WORST_JOBS=2; \
	} & graded=$$!; \
	wait $$frozen; \
	$(call signoff_whole,$(ECO_SIGNOFF_CONFIG),elaenia_seq_eco,$(SIGNOFF_DIR)) & eco=$$!; \
	wait $$checks $$graded; \
	own ir_study IR_STUDY_LAYOUTS=elaenia_seq IR_STUDY_PARTS=$(SIGNOFF_STUDY_PARTS); \
	own ir_listed IR_STUDY_LAYOUTS=elaenia_seq; \
	wait $$eco; \
	$(call signoff_whole,$(GRADE_SIGNOFF_CONFIG),elaenia_seq_1200,$(GRADE_SIGNOFF_DIR)) & \
	grade ir_study ir_study IR_STUDY_LAYOUTS=elaenia_seq_1200 IR_STUDY_PARTS=$(SIGNOFF_STUDY_PARTS); \
	grade ir_backlog ir_backlog IR_STUDY_PARTS=$(SIGNOFF_STUDY_PARTS); \
	grade ir_listed ir_listed IR_STUDY_LAYOUTS=elaenia_seq_1200; \
	wait; \
	grade power_groups power_groups; \
	echo "signoff: parts"; sort -k2 -n $(SIGNOFF_PARTS)/times.txt; \
	grep -h -E '^SIGNOFF ' $(SIGNOFF_DIR)/elaenia_seq.log $(SIGNOFF_DIR)/elaenia_seq_eco.log \
	  $(GRADE_SIGNOFF_DIR)/elaenia_seq_1200.log; \
	failed=$$(grep -c FAIL $(SIGNOFF_PARTS)/times.txt || true); \
	parts=$$(wc -l < $(SIGNOFF_PARTS)/times.txt); \
	if [ $$failed -ne 0 ] || [ $$parts -ne $(words $(SIGNOFF_PART_NAMES)) ]; then \
	  echo "signoff: $$failed of $$parts parts failed, see $(SIGNOFF_PARTS)"; exit 1; \
	fi; \
	echo "signoff: every part passed"

# the grade's files, for the sign-off of all three and for CI
GRADE_BUILD = build/grade_1200
GRADE_SIGNOFF_CONFIG = signoff/elaenia_seq_1200.toml
GRADE_SIGNOFF_DIR = $(GRADE_BUILD)/signoff
GRADE_FINAL_DEF = $(ROOT_DIR)/$(GRADE_BUILD)/pnr/final.def

# own checks of a routed layout, for the design or a grade
verify_route: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory scan_shift reset_xcheck SCAN_NETLIST=$(FINAL_NETLIST) XCHECK_NETLIST=$(FINAL_NETLIST)

equivalence_route: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(FINAL_NETLIST) EQUIV_DIR=$(SYNTH_DIR)/equivalence_route

targets_route: $(FINAL_NETLIST)
	python3 scripts/check_targets.py --netlist $(FINAL_NETLIST) $(if $(GRADE_KIT),--banned $(GRADE_KIT)/banned.txt)
	sh tests/targets_bad/run.sh

.PHONY: verify_route equivalence_route targets_route

# continuous integration
# The steps run in two lanes of at most four threads each. Place takes eight
# threads, so it waits for both lanes of the first part, and the sign-off and
# the checks of the placed design follow it side by side. After a failure no
# further step starts, and those already running finish.
CI_DIR ?= build/ci
CI_TIMES = $(CI_DIR)/times.txt
CI_STEPS = model checks_bad synth place signoff equivalence layout early kit_update_bad \
  grade_synth grade_place grade_equivalence grade_layout grade_early

# A step's make runs one job at a time, whatever slots the lanes' make has free.
CI_MAKE = MAKEFLAGS= $(MAKE) --no-print-directory $(MAKEOVERRIDES)

# The steps after place take its results as they stand. Each would otherwise
# stamp the flow's inputs again, and two makes that stamp at once collide.
CI_PLACED = $(foreach file,3_pdn.def 4_place.def 4_place.odb 4_place.v,-o $(RESULTS_DIR)/$(file))

# $(call ci_step,NAME,THREADS,COMMAND) runs one step into its own log, and
# records its start and length in seconds from the start of the run.
define ci_step
	@echo "ci: $(1) started, log in $(CI_DIR)/$(1).log"
	@start=$$(date +%s); status=0; { $(3); } > $(CI_DIR)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	printf '%-15s %5d %7d %7d  %s\n' $(1) $$(( start - $$(cat $(CI_DIR)/start) )) $$seconds $(2) \
	  $$([ $$status -eq 0 ] && echo pass || echo FAIL) >> $(CI_DIR)/steps.txt; \
	if [ $$status -ne 0 ]; then \
	  echo "ci: $(1) failed after $$seconds s, end of $(CI_DIR)/$(1).log:"; \
	  tail -30 $(CI_DIR)/$(1).log | sed 's/^/    /'; exit 1; \
	fi; \
	echo "ci: $(1) passed in $$seconds s"
endef

# before place
ci-step-model:
	$(call ci_step,model,1,python3 -m pytest -q -p no:cacheprovider model/)

ci-step-checks_bad: ci-step-model
	$(call ci_step,checks_bad,2,$(CI_MAKE) check_layout_bad ir_offsets_bad ir_study_bad check_eco_bad check_views_bad check_handoff_sdc_bad drc_windows_bad check_abstract_bad power_groups_bad)

ci-step-synth:
	$(call ci_step,synth,$(SYNTH_THREADS),$(CI_MAKE) synth)

# place alone
ci-step-place: ci-step-synth ci-step-checks_bad
	$(call ci_step,place,$(PLACE_THREADS),$(CI_MAKE) place)

# after place
# The sign-off needs no build. It follows place only to keep the run within
# eight threads.
ci-step-signoff: ci-step-place
	$(call ci_step,signoff,$(SIGNOFF_JOBS),$(CI_MAKE) ci-signoff)

ci-step-equivalence: ci-step-place
	$(call ci_step,equivalence,$(EQUIV_THREADS),$(CI_MAKE) $(CI_PLACED) equivalence)

ci-step-layout: ci-step-equivalence
	$(call ci_step,layout,$(PNR_THREADS),$(CI_MAKE) $(CI_PLACED) check_layout check_flow_bad)

ci-step-early: ci-step-layout
	$(call ci_step,early,$(SIGNOFF_JOBS),$(CI_MAKE) $(CI_PLACED) early)

# The kit update of each case runs four processes.
ci-step-kit_update_bad: ci-step-early
	$(call ci_step,kit_update_bad,4,$(CI_MAKE) kit_update_bad)

# 1.2 GHz grade
# The grade's steps follow place in a chain of their own, and take the lane
# that the 1.0 GHz checks leave free. Its synthesis writes the updated kit first.
CI_GRADE_MAKE = $(CI_MAKE) GRADE=1200
CI_GRADE_PLACED = $(foreach file,3_pdn.def 4_place.def 4_place.odb 4_place.v,-o $(ROOT_DIR)/$(GRADE_BUILD)/pnr/results/$(file))

ci-step-grade_synth: ci-step-place
	$(call ci_step,grade_synth,$(SYNTH_THREADS),$(CI_GRADE_MAKE) synth)

ci-step-grade_place: ci-step-grade_synth
	$(call ci_step,grade_place,$(PLACE_THREADS),$(CI_GRADE_MAKE) place)

ci-step-grade_equivalence: ci-step-grade_place
	$(call ci_step,grade_equivalence,$(EQUIV_THREADS),$(CI_GRADE_MAKE) $(CI_GRADE_PLACED) equivalence)

ci-step-grade_layout: ci-step-grade_equivalence
	$(call ci_step,grade_layout,$(PNR_THREADS),$(CI_GRADE_MAKE) $(CI_GRADE_PLACED) check_layout)

ci-step-grade_early: ci-step-grade_layout
	$(call ci_step,grade_early,$(SIGNOFF_JOBS),$(CI_GRADE_MAKE) $(CI_GRADE_PLACED) early)

# $(call ci_run,STEPS) runs the steps in their lanes, then writes the times
# file in order of start, with the steps that did not run and the whole time.
define ci_run
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && date +%s > $(CI_DIR)/start && touch $(CI_DIR)/steps.txt
	@status=0; $(MAKE) --no-print-directory -j 2 $(addprefix ci-step-,$(1)) || status=1; \
	{ printf '%-15s %5s %7s %7s  %s\n' step start seconds threads result; \
	  sort -n -k2 $(CI_DIR)/steps.txt; \
	  for step in $(1); do \
	    grep -q "^$$step " $(CI_DIR)/steps.txt || printf '%-15s %5s %7s %7s  %s\n' $$step - - - 'not run'; \
	  done; \
	  printf '%-15s %5s %7d\n' total - $$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )); } > $(CI_TIMES); \
	echo "ci: times in $(CI_TIMES)"; cat $(CI_TIMES); \
	passed=$$(grep -c ' pass$$' $(CI_TIMES) || true); failed=$$(grep -c ' FAIL$$' $(CI_TIMES) || true); \
	skipped=$$(grep -c ' not run$$' $(CI_TIMES) || true); \
	echo "ci: $$passed passed, $$failed failed, $$skipped skipped"; \
	exit $$status
endef

ci:
	$(call ci_run,$(CI_STEPS))

# The flow part alone, without the sign-off.
ci-flow:
	$(call ci_run,$(filter-out signoff,$(CI_STEPS)))

.PHONY: $(addprefix ci-step-,$(CI_STEPS))

FORCE:

.PHONY: all synth equivalence early signoff ci-signoff ci ci-flow FORCE
