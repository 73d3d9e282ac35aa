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

# bump maps of the sign-off configurations
# Both configurations include signoff/bumps_$(bump_map).toml, centred by
# default. The other two maps are the worst offsets of the study for each
# rail, VSS at 21.7 um in x and 6.69 um in y and VDD at 2 um and 31.69 um,
# each just short of the shift at which another bump row arrives.
BUMP_MAPS ?= centred:0:0 vss_worst:21.7:6.69 vdd_worst:2:31.69
BUMP_MAPS_DIR ?= $(PNR_DIR)/bump_maps

.PHONY: bump_maps ir_worst

bump_maps: override NUM_CORES = $(IR_THREADS)
bump_maps:
	@test -s $(RESULTS_DIR)/3_pdn.odb || { echo "bump_maps: $(RESULTS_DIR)/3_pdn.odb not found" >&2; exit 1; }
	@for map in $(BUMP_MAPS); do \
	  IFS=: read name shift_x shift_y <<< "$$map"; dir=$(BUMP_MAPS_DIR)/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  IR_SHIFT_X_UM=$$shift_x IR_SHIFT_Y_UM=$$shift_y REPORTS_DIR=$$dir \
	    $(call pnr_run,$(FLOW_DIR)/ir.tcl,$$dir/ir.log) > /dev/null 2>&1 || true; \
	  echo "bump map $$name, shifted by $$shift_x $$shift_y um"; \
	  python3 $(ROOT_DIR)/scripts/bump_sources.py $$dir/bumps_VDD.csv $$dir/bumps_VSS.csv \
	    --shift $$shift_x $$shift_y --out $(ROOT_DIR)/signoff/bumps_$$name.toml || exit 1; \
	done

# sign-off ir at the worst offsets
# Each layout's ir check runs once for each worst map. The run's verdict judges
# the drop; the drop lines are kept in the summary.
IR_WORST_DIR ?= $(BUILD_DIR)/signoff/ir_worst
IR_WORST_MAPS ?= vss_worst vdd_worst
IR_WORST_CONFIGS ?= elaenia_seq elaenia_seq_eco
IR_WORST_JOBS ?= 4

ir_worst:
	@mkdir -p $(IR_WORST_DIR)
	@rm -f $(IR_WORST_DIR)/summary.txt
	@status=0; \
	for config in $(IR_WORST_CONFIGS); do \
	  for map in $(IR_WORST_MAPS); do \
	    out=$(IR_WORST_DIR)/$${config}_$$map; \
	    signoff run $(ROOT_DIR)/signoff/$$config.toml --only ir -D bump_map=$$map -j $(IR_WORST_JOBS) -v \
	      --out $$out > $$out.log 2>&1 || status=1; \
	    grep -E '^SIGNOFF (PASS|PARTIAL) ' $$out.log > /dev/null || { echo "ir_worst: $$config with $$map did not pass" >&2; status=1; }; \
	    lines=$$(grep -E 'drop/(VDD|VSS)' $$out.log | sed 's/^ *//' | awk '!seen[$$0]++') || { echo "ir_worst: no drop lines in $$out.log" >&2; status=1; }; \
	    echo "$$lines" | sed "s|^|$$config $$map |" | tee -a $(IR_WORST_DIR)/summary.txt; \
	  done; \
	done; \
	exit $$status
