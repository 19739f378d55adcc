BENCH_DIR := build/bench
BENCH_TOP := lnk_tb
BENCH_SOURCES := tb/lnk_tb_write_rule.sv tb/lnk_tb_pkg.sv tb/lnk_partner.sv tb/lnk_tb_axis_source.sv tb/lnk_tb_axis_sink.sv \
  tb/lnk_tb_ring_master.sv tb/lnk_tb_lane.sv tb/lnk_tb.sv
BENCH_MODELS := $(wildcard tb/models/*.v)
BENCH_RTL := $(wildcard rtl/*.v)
BENCH_PERIOD_NS := 0.941
BENCH_RUNS := workload idle width_change line_errors retry credits wake training resets ring skew random
# runs beyond the twelve that the sign-off command repeats for the top
BENCH_EXTRA_RUNS := skew_limit nak_rewind ring_reset_retrain reset_in_training host_rate credit_rebase \
  tx_reset_rows
# runs of the lane on its own, which the partition's sign-off adds to six of the top's
BENCH_LANE_RUNS := lane_lock lane_receive lane_transmit
BENCH_THREADS ?= 4
VERILATOR ?= verilator
BENCH_FLAGS = --binary --timing -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  -Wno-ZERODLY -Wno-MULTIDRIVEN --top-module $(BENCH_TOP)

# faults patched into a copy of the RTL, each with the run that must fail on it
BENCH_CASES := ring_stage_no_discard:resets tx_back_scrambled_reset:resets \
  lock_search_wrap:lane_lock deskew_count_after_pop:lane_receive deskew_early_drain:lane_receive \
  tx_fifo_extra_space:lane_transmit credit_refresh_link_up:workload \
  rewind_count_bit7:retry nak_rewind_resent:retry ring_count_hold:ring tx_fifo_reset_ignored:lane_transmit \
  ring_toggle_ring_reset:ring_reset_retrain restripe_drain_late_hunt_write:ring \
  train_echo_ignored:reset_in_training tx_restripe_room_extra_write:workload \
  train_echo_hold_dropped:ring tx_restripe_reset_ignored:resets

.PHONY: bench bench-one bench-build bench-cases

bench-build: $(BENCH_DIR)/V$(BENCH_TOP)

$(BENCH_DIR)/V$(BENCH_TOP): $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_RTL) > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }
	cp $(BENCH_DIR)/obj/V$(BENCH_TOP) $@

# one run: its last line must be BENCH PASS, with no failure reported before it
bench_plusargs = +test=$(1) $(if $(filter random,$(1)),+seed=1) +period_ns=$(BENCH_PERIOD_NS)
bench_run = $(BENCH_DIR)/V$(BENCH_TOP) $(call bench_plusargs,$(1)) > $(BENCH_DIR)/$(1).log 2>&1; \
  if grep -v '^- ' $(BENCH_DIR)/$(1).log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$(1).log; \
  then echo "$(1): pass"; else echo "$(1): FAIL"; grep -m 5 -e ERROR -e 'BENCH FAIL' $(BENCH_DIR)/$(1).log; status=1; fi; \
  grep '^FIGURE' $(BENCH_DIR)/$(1).log || true

bench: $(BENCH_DIR)/V$(BENCH_TOP)
	@status=0; $(foreach run,$(BENCH_RUNS) $(BENCH_EXTRA_RUNS) $(BENCH_LANE_RUNS),$(call bench_run,$(run));) exit $$status

bench-one: $(BENCH_DIR)/V$(BENCH_TOP)
	@status=0; $(call bench_run,$(TEST)); exit $$status

# A case counts as caught only when its run reports BENCH FAIL. A case that
# does not build, or whose run crashes, is a failure of this target.
bench-cases:
	@status=0; for entry in $(BENCH_CASES); do \
	  name=$${entry%%:*}; run=$${entry##*:}; dir=$(BENCH_DIR)/cases/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  if ! patch -s -p1 -d $$dir < tests/cases/$$name.diff; then echo "$$name: patch does not apply"; status=1; continue; fi; \
	  if ! $(VERILATOR) $(BENCH_FLAGS) -Mdir $$dir/obj $(BENCH_SOURCES) $(BENCH_MODELS) $$dir/rtl/*.v > $$dir/build.log 2>&1; \
	  then echo "$$name: bench does not build"; status=1; continue; fi; \
	  $$dir/obj/V$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$dir/$$run.log 2>&1; \
	  if grep -q 'BENCH FAIL' $$dir/$$run.log; then echo "$$name: caught by $$run"; grep -m 2 ERROR $$dir/$$run.log; \
	  else echo "$$name: NOT caught by $$run"; status=1; fi; \
	done; exit $$status
