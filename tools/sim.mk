# simulator
# $(SIM) comes from tools.mk. Poppy compiles and runs in one call, in four
# states, and exits 1 on $error.
SIM_THREADS ?= 4
SIM_TIMEOUT_S ?= 900
SIM_SEED ?= 1

# Netlists run from X with the kit's cell models. The models take their data
# from delayed copies of the pins, which are the pins themselves once
# -nospecify turns the timing checks off.
SIM_NETLIST_OPTIONS = -nospecify

# $(call sim_file_list,LIST,LIBRARY FILES,FILES) writes an argument file. The
# library files only give modules that the others instantiate.
define sim_file_list
	@mkdir -p $(dir $(1))
	@{ for file in $(abspath $(2)); do echo "-v $$file"; done; \
	   for file in $(abspath $(3)); do echo "$$file"; done; } > $(1)
endef

# $(call sim_run,LIST,TOP,OPTIONS,LOG) runs a testbench. A time-out, a
# compile error or a failed run stops make with the end of the log.
define sim_run
	@echo "simulation of $(2), log in $(4)"
	@start=$$(date +%s); status=0; \
	timeout $(SIM_TIMEOUT_S) $(SIM) sim -f $(1) --top $(2) --threads $(SIM_THREADS) --seed $(SIM_SEED) \
	  $(3) > $(4) 2>&1 || status=$$?; \
	echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then \
	  tail -20 $(4) >&2; \
	  [ $$status -ne 124 ] || echo "$(2): no end after $(SIM_TIMEOUT_S) s" >&2; \
	  exit 1; \
	fi
endef
