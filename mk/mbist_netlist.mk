# MBIST on the routed netlists

MBIST_BUILD ?= $(BUILD)/mbist_netlist
MBIST_LANE_ODB ?= $(LANE_RESULTS)/6_final.odb
MBIST_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
MBIST_LANE_NETLIST ?=
MBIST_TOP_NETLIST ?=
MBIST_STUCK ?= g_lane[3].u_lane/u_banks/g_bank[2].u_sram_hi/u_macro
MBIST_STUCK_BIT ?= 17
MBIST_STUCK_VALUE ?= 1
MBIST_JOBS ?= 2
MBIST_TIMEOUT ?= 3600
MBIST_MEMORY_GB ?= 10
MBIST_MEMORY_WAIT ?= 1800
MBIST_OPENROAD := openroad -no_init -exit -threads 1
MBIST_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*SS*.lib*)
MBIST_MAP := doc/bist_map.rst
MBIST_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v
MBIST_TOP_V = $(or $(MBIST_TOP_NETLIST),$(MBIST_BUILD)/rfd_top.v)
MBIST_LANE_V = $(or $(MBIST_LANE_NETLIST),$(MBIST_BUILD)/rfd_lane.v)
MBIST_CELLS = $(MBIST_BUILD)/cells.v
MBIST_TABLE = $(MBIST_BUILD)/macros.tsv
MBIST_PROBE = $(MBIST_BUILD)/probe.sv
MBIST_OBJ = $(MBIST_BUILD)/obj
MBIST_BIN = $(MBIST_OBJ)/Vrfd_mbist_netlist
MBIST_SCRIPT := $(PYTHON) scripts/mbist_netlist.py

# Run one test on the netlists: test, log, and the macro to stick if any
# The period goes last, as in bench-run. The bench's output is line-buffered
# to show its progress. A time-out leaves no BENCH PASS, so the report fails.
define mbist_run
	@echo "mbist-netlist: run $(1), log in $(2)"
	@set -f; args=; \
	if [ -n "$(3)" ]; then \
		path=$$($(MBIST_SCRIPT) path --table $(MBIST_TABLE) --macro '$(3)') || exit 1; \
		args="+stuck_path=$$path +stuck_bit=$(MBIST_STUCK_BIT) +stuck_value=$(MBIST_STUCK_VALUE)"; \
		echo "mbist-netlist: $(3) stuck by +stuck_path=$$path"; \
	fi; \
	start=$$(date +%s); \
	{ timeout $(MBIST_TIMEOUT) stdbuf -oL $(MBIST_BIN) +test=$(1) $$args +period_ns=1 2>&1; echo $$? >$(2).status; } | \
		tee $(2) | grep --line-buffered -E '^(\[[0-9]+\] |probe:|BENCH|- Verilator: (\$$finish|cpu))' | sed -u 's/^/  /'; \
	echo "mbist-netlist: run $(1) ended with status $$(cat $(2).status) after $$(($$(date +%s) - start)) s"
endef

# Check one run's log
define mbist_report
	$(MBIST_SCRIPT) report --table $(MBIST_TABLE) --log $(MBIST_BUILD)/$(1).log --test $(2) --stuck '$(3)' \
		>$(MBIST_BUILD)/$(1).report
endef

.PHONY: mbist-netlist mbist-netlist-bad mbist-netlist-build mbist-netlist-inputs

# Check the databases before any step
mbist-netlist-inputs:
	@test -n "$(MBIST_LANE_NETLIST)" || test -f "$(MBIST_LANE_ODB)" || \
		{ echo "mbist-netlist: FAIL no lane database $(MBIST_LANE_ODB)"; exit 1; }
	@test -n "$(MBIST_TOP_NETLIST)" || test -f "$(MBIST_TOP_ODB)" || \
		{ echo "mbist-netlist: FAIL no top database $(MBIST_TOP_ODB)"; exit 1; }
	@for netlist in $(MBIST_LANE_NETLIST) $(MBIST_TOP_NETLIST); do \
		test -f $$netlist || { echo "mbist-netlist: FAIL no netlist $$netlist"; exit 1; }; \
	done
	@mkdir -p $(MBIST_BUILD)

# Write the netlists
# An unchanged netlist keeps its date, so that the bench is not rebuilt for it.
$(MBIST_BUILD)/rfd_lane.v $(MBIST_BUILD)/rfd_top.v: $(MBIST_BUILD)/%.v: $(MBIST_BUILD)/%.odb.path
	@echo "mbist-netlist: $* from $$(cat $<)"
	NETLIST_ODB=$$(cat $<) NETLIST_FILE=$@.part NETLIST_CONE_FILE= $(MBIST_OPENROAD) flow/lib/write_netlist.tcl
	@if cmp -s $@.part $@; then rm $@.part; echo "mbist-netlist: $@ unchanged"; else mv $@.part $@; fi

# Note each database, so that a newer one or another path rewrites its netlist
$(MBIST_BUILD)/rfd_lane.odb.path $(MBIST_BUILD)/rfd_top.odb.path: mbist-netlist-inputs
	@odb=$(if $(findstring rfd_lane,$(notdir $@)),$(MBIST_LANE_ODB),$(MBIST_TOP_ODB)); \
	if ! echo "$$odb" | cmp -s - $@ || [ "$$odb" -nt $@ ]; then echo "$$odb" >$@; fi

# Model the cells, leaving the macros to the bench's models
$(MBIST_CELLS): $(MBIST_TOP_V) $(MBIST_LANE_V) scripts/scan_models.py | mbist-netlist-inputs
	@echo "mbist-netlist: cell models for $(MBIST_TOP_V) and $(MBIST_LANE_V)"
	@$(PYTHON) scripts/scan_models.py --netlist $(MBIST_TOP_V) $(MBIST_LANE_V) --liberty $(MBIST_LIBERTY) \
		--external '^fakeram' --output $@

# List the macros against the MBIST map and write the probe
$(MBIST_TABLE) $(MBIST_PROBE) &: $(MBIST_TOP_V) $(MBIST_LANE_V) $(MBIST_MAP) scripts/mbist_netlist.py | mbist-netlist-inputs
	@$(MBIST_SCRIPT) macros --top $(MBIST_TOP_V) --lane $(MBIST_LANE_V) --map $(MBIST_MAP) \
		--table $(MBIST_TABLE) --probe $(MBIST_PROBE)

# Build the bench on the netlists
# No top module is named, because the probe is a second one; the tops that
# Verilator reports are checked instead. The C++ is compiled file by file,
# since grouped files took over 2 GB and many minutes each.
$(MBIST_BIN): $(MBIST_TOP_V) $(MBIST_LANE_V) $(MBIST_CELLS) $(MBIST_PROBE) $(BENCH_TB) $(MBIST_MODELS)
	@waited=0; \
	while [ $$(awk '/^MemAvailable/ {print int($$2 / 1048576)}' /proc/meminfo) -lt $(MBIST_MEMORY_GB) ]; do \
		if [ $$waited -ge $(MBIST_MEMORY_WAIT) ]; then \
			echo "mbist-netlist: FAIL under $(MBIST_MEMORY_GB) GB available after $$waited s"; exit 1; \
		fi; \
		echo "mbist-netlist: under $(MBIST_MEMORY_GB) GB available, waiting"; sleep 60; waited=$$((waited + 60)); \
	done
	@rm -rf $(MBIST_OBJ)
	@echo "mbist-netlist: verilating $(MBIST_TOP_V) and $(MBIST_LANE_V)"
	@start=$$(date +%s); \
	verilator --cc --exe --main --timing --output-groups 0 -Wno-fatal -Wno-lint -Wno-style \
		--timescale 1ns/1ps --prefix Vrfd_mbist_netlist -Mdir $(MBIST_OBJ) \
		$(BENCH_TB) $(MBIST_PROBE) $(MBIST_TOP_V) $(MBIST_LANE_V) $(MBIST_CELLS) $(MBIST_MODELS) \
		>$(MBIST_BUILD)/verilate.log 2>&1 || { tail -n 20 $(MBIST_BUILD)/verilate.log; exit 1; }; \
	tops=$$(sed -n "s/.*Top module '\(.*\)'.*/\1/p" $(MBIST_BUILD)/verilate.log | sort | tr '\n' ' '); \
	if [ "$$tops" != "rfd_mbist_probe rfd_top_tb " ]; then \
		echo "mbist-netlist: FAIL top modules $$tops, expected rfd_mbist_probe rfd_top_tb"; exit 1; \
	fi; \
	echo "mbist-netlist: verilated in $$(($$(date +%s) - start)) s, compiling with $(MBIST_JOBS) jobs"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -C $(MBIST_OBJ) -f Vrfd_mbist_netlist.mk -j $(MBIST_JOBS) \
		>$(MBIST_BUILD)/compile.log 2>&1 || { tail -n 20 $(MBIST_BUILD)/compile.log; exit 1; }; \
	echo "mbist-netlist: compiled in $$(($$(date +%s) - start)) s"

mbist-netlist-build: mbist-netlist-inputs $(MBIST_BIN) $(MBIST_TABLE)

# Run mbist, then stuck, and check both
mbist-netlist: mbist-netlist-build
	$(call mbist_run,mbist,$(MBIST_BUILD)/mbist.log)
	$(call mbist_run,stuck,$(MBIST_BUILD)/stuck.log,$(MBIST_STUCK))
	@failed=0; \
	$(call mbist_report,mbist,mbist) || failed=$$((failed + 1)); \
	cat $(MBIST_BUILD)/mbist.report; \
	$(call mbist_report,stuck,stuck,$(MBIST_STUCK)) || failed=$$((failed + 1)); \
	cat $(MBIST_BUILD)/stuck.report; \
	echo "mbist-netlist: $$((2 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# Stick a macro in run mbist, and pass only when the check fails on that macro
mbist-netlist-bad: mbist-netlist-build
	$(call mbist_run,mbist,$(MBIST_BUILD)/bad.log,$(MBIST_STUCK))
	@if $(call mbist_report,bad,mbist,$(MBIST_STUCK)); then \
		cat $(MBIST_BUILD)/bad.report; \
		echo "mbist-netlist-bad: the check passed run mbist with $(MBIST_STUCK) stuck"; exit 1; \
	fi; \
	cat $(MBIST_BUILD)/bad.report; \
	if grep -qxF 'mbist-netlist: mbist: failing macros $(MBIST_STUCK), expected none' $(MBIST_BUILD)/bad.report; then \
		echo "mbist-netlist-bad: the check failed on $(MBIST_STUCK), as it must"; \
	else \
		echo "mbist-netlist-bad: the check failed, but not on $(MBIST_STUCK)"; exit 1; \
	fi
