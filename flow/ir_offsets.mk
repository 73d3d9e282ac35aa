# ir estimate over bump map offsets
# The map is moved over one bump pitch, in steps of 2.5 um in x and 5 um in y.
# A rail keeps only three bump columns for x shifts of 2.0 to 3.8 um (VDD) and
# 20.3 to 26.1 um (VSS), and only two bump rows for y shifts of 19.0 to
# 31.7 um (VDD) and 44.0 to 6.7 um across the pitch (VSS). The drop peaks at
# the edges of these windows, so 2, 21.7, 6.5 and 31.5 um are added. At 21.7 um
# the east VSS column also covers one strap fewer.
IR_OFFSETS_DIR ?= $(PNR_DIR)/ir_offsets
IR_OFFSETS_X ?= 0 2 2.5 5 7.5 10 12.5 15 17.5 20 21.7 22.5 25 27.5 30 32.5 35 37.5 40 42.5 45 47.5
IR_OFFSETS_Y ?= 0 5 6.5 10 15 20 25 30 31.5 35 40 45
IR_OFFSETS_JOBS ?= 4
IR_OFFSETS_THREADS ?= 1

.PHONY: ir_offsets ir_offsets_bad

ir_offset_names = $(foreach x,$(IR_OFFSETS_X),$(foreach y,$(IR_OFFSETS_Y),x$(x)_y$(y)))

# One run per folder, named xX_yY. The estimate exits non-zero on a drop over
# the limit, so each run keeps its exit status and the collector judges them.
ir_offset_run = dir=$(IR_OFFSETS_DIR)/$$1; shift_x=$${1%_y*}; shift_y=$${1\#*_y}; mkdir -p $$dir; \
  IR_SHIFT_X_UM=$${shift_x\#x} IR_SHIFT_Y_UM=$$shift_y REPORTS_DIR=$$dir \
  $(call pnr_run,$(FLOW_DIR)/ir.tcl,$$dir/ir.log) > /dev/null 2>&1; \
  status=$$?; echo $$status > $$dir/exit_status; echo "ir offset $$1: exit $$status"

ir_offsets: override NUM_CORES = $(IR_OFFSETS_THREADS)
ir_offsets:
	@test -s $(RESULTS_DIR)/3_pdn.odb || { echo "ir_offsets: $(RESULTS_DIR)/3_pdn.odb not found" >&2; exit 1; }
	@mkdir -p $(IR_OFFSETS_DIR)
	@rm -rf $(IR_OFFSETS_DIR)/x*_y* $(IR_OFFSETS_DIR)/table.txt
	@printf '%s\n' $(ir_offset_names) | xargs -P $(IR_OFFSETS_JOBS) -I {} sh -c '$(ir_offset_run)' run {}
	python3 $(ROOT_DIR)/scripts/ir_offsets.py $(IR_OFFSETS_DIR) --x $(IR_OFFSETS_X) --y $(IR_OFFSETS_Y)

ir_offsets_bad:
	sh $(ROOT_DIR)/tests/ir_offsets_bad/run.sh

# ir study on the routed block
# Each layout is read once into a database, and the alignments are shared
# among IR_STUDY_PARTS runs of one thread. The power is sign-off's own table
# of the layout's workload power, from its whole run or, where that is
# missing, from a run of its power check alone.
IR_STUDY_LAYOUTS ?= elaenia_seq elaenia_seq_eco
IR_STUDY_PARTS ?= 14
IR_STUDY_STEP_X ?= 5
IR_STUDY_STEP_Y ?= 10
OPENROAD ?= openroad
ir_study_dir = $(BUILD_DIR)/ir_study/$(1)
ir_study_def = $(if $(filter elaenia_seq_eco,$(1)),$(ECO_DIR)/eco.def,$(FINAL_DEF))
ir_study_kit = $(if $(filter elaenia_seq_eco,$(1)),$(ECO_KIT),$(PLATFORM_DIR))
ir_study_power = $(SIGNOFF_DIR)/$(1)/power/instances.tsv

.PHONY: ir_study ir_study_bad ir_study_elaenia_seq ir_study_elaenia_seq_eco ir_study_elaenia_seq_1200

# $(call ir_study_power_check,NAME,TABLE,CONFIG) sets $$power to TABLE, or
# where that is missing, to the table of a run of CONFIG's power check alone.
define ir_study_power_check
power=$(2); \
	if [ ! -s $$power ]; then \
	  echo "ir_study: $$power not found, running the power check of $(1) alone"; \
	  $(SIGNOFF) run $(3) --only power -j $(SIGNOFF_JOBS) --out $$dir/power_run > $$dir/power_run.log 2>&1; \
	  power=$$dir/power_run/power/instances.tsv; \
	  test -s $$power || { echo "ir_study: the power check of $(1) gave no instance table" >&2; exit 1; }; \
	fi
endef

# $(call ir_study_solve,NAME,DEF,KIT) reads the layout into $$dir and solves
# every alignment there with the power table $$power.
define ir_study_solve
PLATFORM_DIR=$(3) IR_STUDY_DEF=$(2) IR_STUDY_DB=$$dir/layout.odb \
	  $(OPENROAD) -exit -no_init -no_splash -log $$dir/db.log $(FLOW_DIR)/ir_study_db.tcl > /dev/null 2>&1 \
	  && test -s $$dir/layout.odb || { echo "ir_study: $(1) could not be read, see $$dir/db.log" >&2; exit 1; }; \
	python3 $(ROOT_DIR)/scripts/ir_study.py shifts $(2) --out $$dir/shifts.txt \
	  --step-x $(IR_STUDY_STEP_X) --step-y $(IR_STUDY_STEP_Y) || exit 1; \
	split -n l/$(IR_STUDY_PARTS) -d $$dir/shifts.txt $$dir/shifts_; \
	for part in $$dir/shifts_*; do \
	  name=$${part##*/shifts_}; mkdir -p $$dir/part_$$name; \
	  ( PLATFORM_DIR=$(3) IR_STUDY_DB=$$dir/layout.odb IR_STUDY_POWER=$$power \
	    IR_STUDY_SHIFTS=$$part REPORTS_DIR=$$dir/part_$$name NUM_CORES=1 \
	    $(OPENROAD) -exit -no_init -no_splash -threads 1 -log $$dir/part_$$name/ir.log $(FLOW_DIR)/ir_study.tcl \
	    > /dev/null 2>&1; echo $$? > $$dir/part_$$name/exit_status ) & \
	done; wait
endef

# $(call ir_study_run,LAYOUT) runs the study on one layout.
define ir_study_run
	@dir=$(call ir_study_dir,$(1)); rm -rf $$dir; mkdir -p $$dir; \
	$(call ir_study_power_check,$(1),$(call ir_study_power,$(1)),$(ROOT_DIR)/signoff/$(1).toml); \
	$(call ir_study_solve,$(1),$(call ir_study_def,$(1)),$(call ir_study_kit,$(1))); \
	python3 $(ROOT_DIR)/scripts/ir_study.py collect $$dir/part_* --shifts $$dir/shifts.txt \
	  --table $$dir/table.txt --picks-out $$dir/picks.txt
endef

ir_study: $(addprefix ir_study_,$(IR_STUDY_LAYOUTS))

ir_study_elaenia_seq ir_study_elaenia_seq_eco ir_study_elaenia_seq_1200:
	$(call ir_study_run,$(patsubst ir_study_%,%,$@))

ir_study_bad:
	sh $(ROOT_DIR)/tests/ir_study_bad/run.sh

# ir study in the backlog state
# A backlog under east back-pressure clocks both ports of every FIFO macro
# each cycle until it drains. The study then gives each of those macros the
# internal power of its Liberty clock pins with every edge at the clock's
# period, in place of its workload figure, beside its own leakage and
# switching and the macro allowance of the settings. Every other instance
# keeps its workload power from the whole sign-off of SIGNOFF_CONFIG. Probes
# between the alignments of the study read up to IR_BACKLOG_MARGIN points
# above its worst one, so the margin is added before the limit.
IR_BACKLOG_DIR ?= $(BUILD_DIR)/ir_backlog
IR_BACKLOG_MACROS ?= u_outfifo/u_lit_lo/u_macro u_outfifo/u_lit_hi/u_macro \
  u_outfifo/u_rec0/u_macro u_outfifo/u_rec1/u_macro u_outfifo/u_rec2/u_macro u_outfifo/u_rec3/u_macro
IR_BACKLOG_CLOCK ?= clk
IR_BACKLOG_PERIOD_NS ?=
IR_BACKLOG_LIBERTY_DIR ?= $(PLATFORM_DIR)/lib/NLDM
IR_BACKLOG_CONFIG ?= $(abspath $(SIGNOFF_CONFIG))
IR_BACKLOG_WORKLOAD ?= $(SIGNOFF_DIR)/$(basename $(notdir $(IR_BACKLOG_CONFIG)))/power/instances.tsv
IR_BACKLOG_LIMIT ?= 3.0
IR_BACKLOG_MARGIN ?= 0.075

.PHONY: ir_backlog ir_backlog_breakdown ir_backlog_bad

# Without IR_BACKLOG_PERIOD_NS the period is that of IR_BACKLOG_CLOCK in
# DESIGN_JSON, which the testbench and sign-off also run at.
ir_backlog:
	@dir=$(IR_BACKLOG_DIR); rm -rf $$dir; mkdir -p $$dir; \
	$(call ir_study_power_check,$(notdir $(IR_BACKLOG_CONFIG)),$(IR_BACKLOG_WORKLOAD),$(IR_BACKLOG_CONFIG)); \
	python3 $(ROOT_DIR)/scripts/ir_study.py backlog --power $$power --out $$dir/power.tsv \
	  --macros $(IR_BACKLOG_MACROS) --liberty-dir $(IR_BACKLOG_LIBERTY_DIR) \
	  $(if $(IR_BACKLOG_PERIOD_NS),--period-ns $(IR_BACKLOG_PERIOD_NS),--design $(abspath $(DESIGN_JSON)) --clock $(IR_BACKLOG_CLOCK)) \
	  || exit 1; \
	power=$$dir/power.tsv; \
	$(call ir_study_solve,$(FINAL_DEF),$(FINAL_DEF),$(PLATFORM_DIR)); \
	sed -n 's/^\(logic\|macro\)_power_mw \(.*\)/ir_study: \1 power \2 mW/p' $$dir/part_00/ir_study.rpt 2> /dev/null || true; \
	python3 $(ROOT_DIR)/scripts/ir_study.py collect $$dir/part_* --shifts $$dir/shifts.txt \
	  --table $$dir/table.txt --picks-out $$dir/picks.txt --limit $(IR_BACKLOG_LIMIT) --margin $(IR_BACKLOG_MARGIN)

# drop breakdown at the backlog's worst alignments
# At the worst alignment of each rail in the last ir_backlog run, the drop at
# its worst instance is solved again with each layer's resistance scaled down
# and up by IR_BREAKDOWN_STEP, IR_BREAKDOWN_JOBS runs at a time.
IR_BREAKDOWN_LAYERS ?= M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
IR_BREAKDOWN_STEP ?= 0.1
IR_BREAKDOWN_JOBS ?= 4

# One run per rail and scaled layer, in breakdown/RAIL/LAYER_low or _high.
ir_breakdown_run = out=$(IR_BACKLOG_DIR)/breakdown/$$0/$$1; mkdir -p $$out; \
  PLATFORM_DIR=$(PLATFORM_DIR) IR_STUDY_DB=$(IR_BACKLOG_DIR)/layout.odb IR_STUDY_POWER=$(IR_BACKLOG_DIR)/power.tsv \
  IR_STUDY_SHIFTS=$(IR_BACKLOG_DIR)/breakdown/$$0/shift.txt IR_STUDY_PROBE="$$(cat $(IR_BACKLOG_DIR)/breakdown/$$0/probe.txt)" \
  IR_STUDY_NETS=$$0 IR_STUDY_SCALE="$${2:+$$2 $$3}" REPORTS_DIR=$$out NUM_CORES=1 \
  $(OPENROAD) -exit -no_init -no_splash -threads 1 -log $$out/ir.log $(FLOW_DIR)/ir_study.tcl > /dev/null 2>&1; \
  echo $$? > $$out/exit_status; rm -f $$out/voltage_*.csv

ir_backlog_breakdown:
	@dir=$(IR_BACKLOG_DIR); \
	for file in layout.odb power.tsv picks.txt table.txt; do \
	  test -s $$dir/$$file || { echo "ir_backlog_breakdown: $$dir/$$file not found, run make ir_backlog first" >&2; exit 1; }; \
	done; \
	rm -rf $$dir/breakdown; \
	for rail in VDD VSS; do \
	  pick=$$(grep "^$${rail,,}_1 " $$dir/picks.txt) || { echo "ir_backlog_breakdown: no $$rail pick in $$dir/picks.txt" >&2; exit 1; }; \
	  read name x y pct at <<< "$$pick"; mkdir -p $$dir/breakdown/$$rail; \
	  echo "$$x $$y" > $$dir/breakdown/$$rail/shift.txt; echo "$$at" > $$dir/breakdown/$$rail/probe.txt; \
	  echo "$$rail base"; \
	  for layer in $(IR_BREAKDOWN_LAYERS); do \
	    echo "$$rail $${layer}_low $$layer $$(awk "BEGIN { print 1 - $(IR_BREAKDOWN_STEP) }")"; \
	    echo "$$rail $${layer}_high $$layer $$(awk "BEGIN { print 1 + $(IR_BREAKDOWN_STEP) }")"; \
	  done; \
	done | xargs -P $(IR_BREAKDOWN_JOBS) -L 1 sh -c '$(ir_breakdown_run)'
	@status=0; \
	for rail in VDD VSS; do \
	  python3 $(ROOT_DIR)/scripts/ir_study.py breakdown $(IR_BACKLOG_DIR)/breakdown/$$rail --rail $$rail \
	    --picks $(IR_BACKLOG_DIR)/picks.txt --table $(IR_BACKLOG_DIR)/table.txt --layers $(IR_BREAKDOWN_LAYERS) \
	    --step $(IR_BREAKDOWN_STEP) --out $(IR_BACKLOG_DIR)/breakdown_$$rail.txt || status=1; \
	done; \
	exit $$status

ir_backlog_bad:
	sh $(ROOT_DIR)/tests/ir_backlog_bad/run.sh

# bump maps of the sign-off configurations
# Both configurations include signoff/bumps_$(bump_map).toml, centred by
# default. signoff/bump_maps.txt names the others, the worst alignments of each
# rail in the routed study, and 'make bump_maps' writes every map from it.
BUMP_MAP_LIST = $(ROOT_DIR)/signoff/bump_maps.txt
BUMP_MAPS = $(shell sed -e 's/\#.*//' -e '/^ *$$/d' -e 's/^ *\([^ ]*\) *\([^ ]*\) *\([^ ]*\).*/\1:\2:\3/' $(BUMP_MAP_LIST))
BUMP_MAPS_DIR ?= $(PNR_DIR)/bump_maps

.PHONY: bump_maps ir_worst ir_listed

bump_maps: override NUM_CORES = $(IR_THREADS)
bump_maps:
	@test -s $(RESULTS_DIR)/3_pdn.odb || { echo "bump_maps: $(RESULTS_DIR)/3_pdn.odb not found" >&2; exit 1; }
	@test -n "$(BUMP_MAPS)" || { echo "bump_maps: $(BUMP_MAP_LIST) names no map" >&2; exit 1; }
	@for map in $(BUMP_MAPS); do \
	  IFS=: read name shift_x shift_y <<< "$$map"; dir=$(BUMP_MAPS_DIR)/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  IR_SHIFT_X_UM=$$shift_x IR_SHIFT_Y_UM=$$shift_y REPORTS_DIR=$$dir \
	    $(call pnr_run,$(FLOW_DIR)/ir.tcl,$$dir/ir.log) > /dev/null 2>&1 || true; \
	  echo "bump map $$name, shifted by $$shift_x $$shift_y um"; \
	  python3 $(ROOT_DIR)/scripts/bump_sources.py $$dir/bumps_VDD.csv $$dir/bumps_VSS.csv \
	    --shift $$shift_x $$shift_y --out $(ROOT_DIR)/signoff/bumps_$$name.toml || exit 1; \
	done

# sign-off ir at the study's worst alignments
# Each layout's ir check runs once for each map but the centred one, which the
# whole run reads, IR_WORST_JOBS runs at a time. In ir_listed, for every alignment that the
# study picks on either layout, signoff/bump_maps.txt must name it or one less
# than 2.5 um from it that the study reads at most IR_WORST_MARGIN points
# lower: the frozen and ECO layouts differ a little in power, so their picks
# can fall 0.05 or 0.1 um apart, where the drop differs by 0.001 points.
IR_WORST_DIR ?= $(BUILD_DIR)/signoff/ir_worst
IR_WORST_MAPS ?= $(filter-out centred,$(foreach map,$(BUMP_MAPS),$(firstword $(subst :, ,$(map)))))
IR_WORST_CONFIGS ?= elaenia_seq elaenia_seq_eco
IR_WORST_JOBS ?= 4
IR_WORST_THREADS ?= 3
IR_WORST_MARGIN ?= 0.01

ir_worst:
	@mkdir -p $(IR_WORST_DIR)
	@rm -f $(IR_WORST_DIR)/summary.txt $(IR_WORST_DIR)/*.status
	@for config in $(IR_WORST_CONFIGS); do for map in $(IR_WORST_MAPS); do echo "$$config $$map"; done; done | \
	xargs -P $(IR_WORST_JOBS) -L 1 sh -c 'out=$(IR_WORST_DIR)/$$0_$$1; \
	  $(SIGNOFF) run $(ROOT_DIR)/signoff/$$0.toml --only ir -D bump_map=$$1 -j $(IR_WORST_THREADS) -v --out $$out \
	    > $$out.log 2>&1; echo $$? > $$out.status'
	@status=0; \
	for config in $(IR_WORST_CONFIGS); do \
	  for map in $(IR_WORST_MAPS); do \
	    out=$(IR_WORST_DIR)/$${config}_$$map; \
	    grep -E '^SIGNOFF (PASS|PARTIAL) ' $$out.log > /dev/null || { echo "ir_worst: $$config with $$map did not pass" >&2; status=1; }; \
	    lines=$$(grep -E 'drop/(VDD|VSS)' $$out.log | sed 's/^ *//' | awk '!seen[$$0]++'); \
	    [ -n "$$lines" ] || { echo "ir_worst: no drop lines in $$out.log" >&2; status=1; }; \
	    echo "$$lines" | sed "s|^|$$config $$map |" | tee -a $(IR_WORST_DIR)/summary.txt; \
	  done; \
	done; \
	exit $$status

# The list must name each worst alignment that the study picks.
ir_listed:
	@status=0; \
	for config in $(IR_STUDY_LAYOUTS); do \
	  dir=$(call ir_study_dir,$$config); \
	  python3 $(ROOT_DIR)/scripts/ir_study.py listed --list $(BUMP_MAP_LIST) --table $$dir/table.txt \
	    --picks $$dir/picks.txt --margin $(IR_WORST_MARGIN) || { echo "ir_listed: $(BUMP_MAP_LIST) misses a worst alignment of $$config" >&2; status=1; }; \
	done; \
	exit $$status

# power and ir records
# Two readings beside the bars, on the ECO layout at the centred map and the
# worst map of each rail: power and ir with the testbench's back-pressure run
# as the workload, where both FIFO ports are clocked while a backlog drains,
# and ir with the power of the SS corner. They are records, so a reading above
# the limit is printed, not failed, but a run that gives no figure fails.
# IR_RECORD_CONFIG and IR_RECORD_RUN name another configuration and power run,
# such as the grade's with the long stalls of the back-pressure run alone.
IR_RECORDS_DIR ?= $(BUILD_DIR)/signoff/ir_records
IR_RECORD_MAPS ?= centred vdd_1 vss_1
IR_RECORD_CONFIG ?= elaenia_seq_eco
IR_RECORD_RUN ?= backpressure

.PHONY: ir_records

ir_records:
	@mkdir -p $(IR_RECORDS_DIR)
	@rm -f $(IR_RECORDS_DIR)/summary.txt
	@for map in $(IR_RECORD_MAPS); do \
	  echo "$(IR_RECORD_RUN) $$map --only power,ir -D power_run=$(IR_RECORD_RUN) -D bump_map=$$map"; \
	  echo "ss_corner $$map --only ir -D power_corner=SS -D bump_map=$$map"; \
	done | xargs -P $(IR_WORST_JOBS) -L 1 sh -c 'out=$(IR_RECORDS_DIR)/$$0_$$1; shift; \
	  $(SIGNOFF) run $(ROOT_DIR)/signoff/$(IR_RECORD_CONFIG).toml "$$@" -j $(IR_WORST_THREADS) -v --out $$out > $$out.log 2>&1; true'
	@status=0; \
	for record in $(IR_RECORD_RUN) ss_corner; do \
	  for map in $(IR_RECORD_MAPS); do \
	    out=$(IR_RECORDS_DIR)/$${record}_$$map; \
	    python3 $(ROOT_DIR)/scripts/ir_study.py record --report $$out/report.json \
	      --label "$$record $$map" | tee -a $(IR_RECORDS_DIR)/summary.txt || status=1; \
	  done; \
	done; \
	exit $$status

# power by group
# Sign-off's instance power of a whole run, split into the window banks, the
# literal FIFO, the record FIFO, the clock tree and the rest of the logic,
# with each macro's allowance from the limits; the groups must add up to
# sign-off's figure.
POWER_GROUPS_CONFIG ?= $(SIGNOFF_CONFIG)
POWER_GROUPS_RUN ?= $(SIGNOFF_DIR)/$(basename $(notdir $(POWER_GROUPS_CONFIG)))

.PHONY: power_groups power_groups_bad

power_groups:
	@test -s $(POWER_GROUPS_RUN)/report.json || { echo "power_groups: $(POWER_GROUPS_RUN)/report.json not found" >&2; exit 1; }
	@total=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(POWER_GROUPS_RUN)/report.json) || { echo "power_groups: no power figure in $(POWER_GROUPS_RUN)/report.json" >&2; exit 1; }; \
	python3 $(ROOT_DIR)/scripts/power_groups.py $(POWER_GROUPS_RUN)/power/instances.tsv \
	  --limits $(ROOT_DIR)/$(POWER_GROUPS_CONFIG:.toml=.limits.toml) --total-mw $$total > $(POWER_GROUPS_RUN).groups.txt \
	  || { cat $(POWER_GROUPS_RUN).groups.txt; rm -f $(POWER_GROUPS_RUN).groups.txt; exit 1; }; \
	cat $(POWER_GROUPS_RUN).groups.txt

power_groups_bad:
	sh $(ROOT_DIR)/tests/power_groups_bad/run.sh
