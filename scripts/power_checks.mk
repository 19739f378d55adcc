POWER_DIR := build/checks/power_checks

# the signed-off databases unless others are given on the command line; with
# an empty SPEF the parasitics are estimated from placement
POWER_TOP_ODB ?= build/lnk_top/final.odb
POWER_TOP_SPEF ?= build/lnk_top/final_typical.spef
POWER_LANE_ODB ?= build/lnk_lane/final.odb
POWER_LANE_SPEF ?= build/lnk_lane/final_typical.spef
POWER_LANE_LIB ?= build/lnk_lane/lnk_lane_typical.lib
POWER_THREADS ?= 2

# core_clk standard-cell power with the link up at x4 and idle, in percent of full x4 load
IDLE_RATIO_MAX_PCT := 20

# core_clk flops behind a regional gate, in percent
GATED_FLOPS_MIN_PCT := 95

# A flop that the bench's names do not reach takes a propagated guess of its
# data rate. Below 95% the guessed flops could move the full-load figure by
# more than the margin that the ratio is read with.
ANNOTATED_FLOPS_MIN_PCT := 95

POWER_LIBS_TOP := $(LIB_TYPICAL) $(SRAM_LIB) $(POWER_LANE_LIB)
POWER_SOURCES := tests/lnk_power_dump.sv $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_RTL)
POWER_VERILATOR_FLAGS := --binary --timing -j $(POWER_THREADS) --build-jobs $(POWER_THREADS) --trace-saif \
  --trace-max-array 4096 --trace-max-width 4096 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN

.PHONY: power-checks power-checks-selftest power_checks-selftest

# bench with activity dump
$(POWER_DIR)/run/obj/Vlnk_power_dump: $(POWER_SOURCES)
	@mkdir -p $(POWER_DIR)/run
	$(VERILATOR) $(POWER_VERILATOR_FLAGS) --top-module lnk_power_dump -Mdir $(@D) $(POWER_SOURCES) \
	  > $(POWER_DIR)/run/build.log 2>&1 || { tail -20 $(POWER_DIR)/run/build.log; exit 1; }

$(POWER_DIR)/selftest/obj/Vlnk_power_gates_open: tests/cases/power_gates_open.sv $(POWER_SOURCES)
	@mkdir -p $(POWER_DIR)/selftest
	$(VERILATOR) $(POWER_VERILATOR_FLAGS) --top-module lnk_power_gates_open -Mdir $(@D) $< $(POWER_SOURCES) \
	  > $(POWER_DIR)/selftest/build.log 2>&1 || { tail -20 $(POWER_DIR)/selftest/build.log; exit 1; }

# The window is taken from a first run without a dump. The second run has the
# same binary and arguments, so it repeats the first up to the window's end,
# where the wrapper stops it.
define power_window
	$(1) +test=$(2) +period_ns=$(BENCH_PERIOD_NS) > $(@D)/$(2).log 2>&1 || true
	@if ! grep -qx 'BENCH PASS' $(@D)/$(2).log; then echo "power_checks: the $(2) run did not pass, see $(@D)/$(2).log"; exit 1; fi
	@awk '$$1 == "FIGURE" && $$2 == "$(2)_start_ns" { print "start_ns", $$3 } \
	  $$1 == "FIGURE" && $$2 == "$(2)_end_ns" { print "end_ns", $$3 }' $(@D)/$(2).log > $@.part
	@if [ $$(wc -l < $@.part) -ne 2 ]; then echo "power_checks: no $(2) window in $(@D)/$(2).log"; exit 1; fi
	@mv $@.part $@
endef

define power_dump
	$(1) +test=$(2) +period_ns=$(BENCH_PERIOD_NS) +saif=$@.part \
	  +window_start_ns=$$(awk '$$1 == "start_ns" { print $$2 }' $<) +window_end_ns=$$(awk '$$1 == "end_ns" { print $$2 }' $<) \
	  > $(@D)/$(2).dump.log 2>&1
	@if ! grep -q '^POWER window close' $(@D)/$(2).dump.log \
	  || [ "$$(awk '$$2 == "$(2)_start_ns" { print $$3 }' $(@D)/$(2).dump.log)" != "$$(awk '$$1 == "start_ns" { print $$2 }' $<)" ]; then \
	  echo "power_checks: the $(2) dump did not repeat the window of $<"; exit 1; fi
	@mv $@.part $@
endef

$(POWER_DIR)/run/%.window: $(POWER_DIR)/run/obj/Vlnk_power_dump
	$(call power_window,$<,$*)

$(POWER_DIR)/run/%.saif: $(POWER_DIR)/run/%.window
	$(call power_dump,$(POWER_DIR)/run/obj/Vlnk_power_dump,$*)

# With the gates held open the design leaves idle and the bench fails, so the
# window is the one of the passing idle run.
$(POWER_DIR)/selftest/idle.saif: $(POWER_DIR)/run/idle.window $(POWER_DIR)/selftest/obj/Vlnk_power_gates_open
	$(call power_dump,$(POWER_DIR)/selftest/obj/Vlnk_power_gates_open,idle)

# power of each level, at the typical corner
power_level = mkdir -p $(2) && WINDOW_IDLE=$(3) WINDOW_WORKLOAD=$(POWER_DIR)/run/workload.window LEVEL=$(1) OUT_DIR=$(2) THREADS=$(POWER_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) PYTHON=$(PYTHON) \
  ODB=$($(1)_POWER_ODB) SPEF='$($(1)_POWER_SPEF)' SDC=$($(1)_SDC_FUNC) LIBS='$($(1)_POWER_LIBS)' \
  SAIF_IDLE=$(4) SAIF_WORKLOAD=$(POWER_DIR)/run/workload.saif SAIF_PREFIX_IDLE=$(5) SAIF_PREFIX_WORKLOAD=lnk_power_dump.bench.dut SCOPES='$($(1)_POWER_SCOPES)' \
  $(OPENROAD) -threads $(POWER_THREADS) scripts/power_level.tcl > $(2)/$(1).log 2>&1 \
  || { grep -e power_level -e ERROR $(2)/$(1).log | tail -5; exit 1; }

lnk_top_POWER_ODB = $(POWER_TOP_ODB)
lnk_top_POWER_SPEF = $(POWER_TOP_SPEF)
lnk_top_POWER_LIBS = $(POWER_LIBS_TOP)
lnk_top_POWER_SCOPES := .
lnk_lane_POWER_ODB = $(POWER_LANE_ODB)
lnk_lane_POWER_SPEF = $(POWER_LANE_SPEF)
lnk_lane_POWER_LIBS = $(LIB_TYPICAL)
lnk_lane_POWER_SCOPES := u_lane0 u_lane1 u_lane2 u_lane3

POWER_SCRIPTS := scripts/power_level.tcl scripts/power_activity.py
POWER_RUN := $(addprefix $(POWER_DIR)/run/,idle.window workload.window idle.saif workload.saif)

# the inputs of each level by content, so that other databases or a changed
# bench give a new analysis
POWER_LEVELS := lnk_top lnk_lane

$(POWER_LEVELS:%=$(POWER_DIR)/run/%.stamp): $(POWER_DIR)/run/%.stamp: $$($$*_POWER_ODB) $$($$*_POWER_SPEF) \
    $$($$*_POWER_LIBS) $$($$*_SDC_FUNC) $(POWER_RUN) $(POWER_SCRIPTS) FORCE
	$(call stamp,$($*_POWER_ODB) $($*_POWER_SPEF) $(BENCH_PERIOD_NS))

$(POWER_LEVELS:%=$(POWER_DIR)/run/%.power): $(POWER_DIR)/run/%.power: $(POWER_DIR)/run/%.stamp
	@$(call power_level,$*,$(@D),$(POWER_DIR)/run/idle.window,$(POWER_DIR)/run/idle.saif,lnk_power_dump.bench.dut)

$(POWER_LEVELS:%=$(POWER_DIR)/selftest/%.stamp): $(POWER_DIR)/selftest/%.stamp: $$($$*_POWER_ODB) $$($$*_POWER_SPEF) \
    $$($$*_POWER_LIBS) $$($$*_SDC_FUNC) $(POWER_RUN) $(POWER_SCRIPTS) $(POWER_DIR)/selftest/idle.saif FORCE
	$(call stamp,$($*_POWER_ODB) $($*_POWER_SPEF) $(BENCH_PERIOD_NS))

$(POWER_LEVELS:%=$(POWER_DIR)/selftest/%.power): $(POWER_DIR)/selftest/%.power: $(POWER_DIR)/selftest/%.stamp
	@$(call power_level,$*,$(@D),$(POWER_DIR)/run/idle.window,$(POWER_DIR)/selftest/idle.saif,lnk_power_gates_open.dump.bench.dut)

power_summary = $(PYTHON) scripts/power_summary.py --top $(1)/lnk_top.power --lane $(1)/lnk_lane.power --lanes 4 \
  --ratio-max-pct $(IDLE_RATIO_MAX_PCT) --annotated-min-pct $(ANNOTATED_FLOPS_MIN_PCT) \
  --gated-min-pct $(GATED_FLOPS_MIN_PCT)

power-checks: $(POWER_DIR)/run/lnk_top.power $(POWER_DIR)/run/lnk_lane.power scripts/power_summary.py
	@$(call power_summary,$(POWER_DIR)/run) | tee $(POWER_DIR)/power_checks.txt

# idle activity with the gates held open must fail the ratio
power-checks-selftest power_checks-selftest: $(POWER_DIR)/selftest/lnk_top.power $(POWER_DIR)/selftest/lnk_lane.power scripts/power_summary.py
	@if $(call power_summary,$(POWER_DIR)/selftest) > $(POWER_DIR)/selftest/power_checks.txt; then \
	  cat $(POWER_DIR)/selftest/power_checks.txt; echo "power_checks selftest: gates held open were not caught"; exit 1; fi
	@grep -q '^idle-ratio: .* FAIL' $(POWER_DIR)/selftest/power_checks.txt \
	  || { cat $(POWER_DIR)/selftest/power_checks.txt; echo "power_checks selftest: failed for another reason"; exit 1; }
	@grep -e '^idle-ratio' -e '^power_checks:' $(POWER_DIR)/selftest/power_checks.txt
	@echo "power_checks selftest: gates held open caught"
