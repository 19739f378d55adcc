BENCH_DIR := build/bench
BENCH_TOP := lnk_tb
BENCH_SOURCES := tb/lnk_tb_pkg.sv tb/lnk_partner.sv tb/lnk_tb_axis_source.sv tb/lnk_tb_axis_sink.sv \
  tb/lnk_tb_ring_master.sv tb/lnk_tb.sv
BENCH_MODELS := $(wildcard tb/models/*.v)
BENCH_RTL := $(wildcard rtl/*.v)
BENCH_PERIOD_NS := 0.941
BENCH_RUNS := workload idle width_change line_errors retry credits wake training resets ring skew random
BENCH_THREADS ?= 4
VERILATOR ?= verilator

.PHONY: bench bench-one bench-build

bench-build: $(BENCH_DIR)/V$(BENCH_TOP)

$(BENCH_DIR)/V$(BENCH_TOP): $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ZERODLY -Wno-MULTIDRIVEN --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_RTL) > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }
	cp $(BENCH_DIR)/obj/V$(BENCH_TOP) $@

# one run: its last line must be BENCH PASS, with no failure reported before it
bench_plusargs = +test=$(1) $(if $(filter random,$(1)),+seed=1) +period_ns=$(BENCH_PERIOD_NS)
bench_run = $(BENCH_DIR)/V$(BENCH_TOP) $(call bench_plusargs,$(1)) > $(BENCH_DIR)/$(1).log 2>&1; \
  if grep -v '^- ' $(BENCH_DIR)/$(1).log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$(1).log; \
  then echo "$(1): pass"; else echo "$(1): FAIL"; grep -m 5 -e ERROR -e 'BENCH FAIL' $(BENCH_DIR)/$(1).log; status=1; fi; \
  grep '^FIGURE' $(BENCH_DIR)/$(1).log || true

bench: $(BENCH_DIR)/V$(BENCH_TOP)
	@status=0; $(foreach run,$(BENCH_RUNS),$(call bench_run,$(run));) exit $$status

bench-one: $(BENCH_DIR)/V$(BENCH_TOP)
	@status=0; $(call bench_run,$(TEST)); exit $$status
