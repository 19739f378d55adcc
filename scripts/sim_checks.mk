SIM_DIR := build/checks/sim_checks
SIM_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
SIM_CELL_MODELS := $(addprefix $(SIM_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SIM_SRAM_MODEL := tb/models/fakeram_256x128.v

# netlists under test
SCAN_LANE_NETLIST ?= build/lnk_lane/final.v
SCAN_TOP_NETLIST ?= build/lnk_top/final.v

# the clock of each chain, as the interface specification assigns them
SCAN_LANE_CLOCKS := 0=rx_clk 1=tx_clk 2=core_clk 3=ring_clk
SCAN_TOP_CLOCKS := 0=rx_clk0 1=rx_clk1 2=rx_clk2 3=rx_clk3 4=tx_clk 5=ring_clk 6=core_clk 7=core_clk

# the shift period is read from each level's shift constraints, and the
# functional periods from the top's functional constraints
RESET_MINIMUM_NS := 100
FOUR_STATE_RUN_NS := 2000

scan_models = $(addprefix --model ,$(SIM_CELL_MODELS) $(SIM_SRAM_MODEL))
scan_shift = $(PYTHON) scripts/scan_shift.py --top $(1) $(addprefix --netlist ,$(2)) $(scan_models) \
  --sdc $(3) $(addprefix --clock ,$(4)) --out $(5)

four_state = $(PYTHON) scripts/four_state.py --design design.json --sdc $(lnk_top_SDC_FUNC) \
  --bench scripts/four_state_tb.v $(addprefix --model ,$(SIM_SRAM_MODEL) tb/models/ICGx1_ASAP7_75t_R.v) \
  --reset-ns $(RESET_MINIMUM_NS) --run-ns $(FOUR_STATE_RUN_NS) --out $(1) $(2)

# a check that passes here is reported and fails the target
expect_fail = if $(1) > $(2).log 2>&1; then echo "$(3): passed, expected a failure"; status=1; \
  elif grep -q -e '$(4)' $(2).log; then echo "$(3): failed as expected: $$(grep -m1 -e '$(4)' $(2).log)"; \
  else echo "$(3): failed for another reason"; tail -3 $(2).log; status=1; fi

.PHONY: sim-checks scan-shift scan-shift-lane scan-shift-top four-state
.PHONY: sim-checks-selftest scan-shift-selftest four-state-selftest

sim-checks:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	echo "sim-checks: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status

scan-shift:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift-lane || status=1; \
	$(MAKE) --no-print-directory scan-shift-top || status=1; \
	echo "scan-shift: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status

scan-shift-lane:
	@mkdir -p $(SIM_DIR)/scan_shift
	@$(call scan_shift,lnk_lane,$(SCAN_LANE_NETLIST),$(lnk_lane_SDC_SHIFT),$(SCAN_LANE_CLOCKS),$(SIM_DIR)/scan_shift/lnk_lane) \
	  | tee $(SIM_DIR)/scan_shift/lnk_lane.txt

scan-shift-top:
	@mkdir -p $(SIM_DIR)/scan_shift
	@$(call scan_shift,lnk_top,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST),$(lnk_top_SDC_SHIFT),$(SCAN_TOP_CLOCKS),$(SIM_DIR)/scan_shift/lnk_top) \
	  | tee $(SIM_DIR)/scan_shift/lnk_top.txt

four-state:
	@mkdir -p $(SIM_DIR)/four_state
	@$(call four_state,$(SIM_DIR)/four_state/rtl) | tee $(SIM_DIR)/four_state/rtl.txt

# a small netlist that passes, and the same netlist with a forked chain, a
# clock gate closed in shift, and a chain end aliased onto another scan_out
scan-shift-selftest:
	@rm -rf $(SIM_DIR)/selftest/scan_shift; mkdir -p $(SIM_DIR)/selftest/scan_shift
	@cd $(SIM_DIR)/selftest/scan_shift && for fault in fork gate_closed port_alias; do \
	  patch -s -o $$fault.v $(CURDIR)/tests/cases/scan_case.v $(CURDIR)/tests/cases/scan_case_$$fault.patch; \
	done
	@status=0; dir=$(SIM_DIR)/selftest/scan_shift; \
	if $(call scan_shift,scan_case,tests/cases/scan_case.v,tests/cases/scan_case.sdc,0=clk 1=clk,$$dir/good) > $$dir/good.log 2>&1; \
	then echo "good: passed"; else echo "good: FAIL"; tail -3 $$dir/good.log; status=1; fi; \
	$(call expect_fail,$(call scan_shift,scan_case,$$dir/fork.v,tests/cases/scan_case.sdc,0=clk 1=clk,$$dir/fork),$$dir/fork,fork,2 scan inputs); \
	$(call expect_fail,$(call scan_shift,scan_case,$$dir/gate_closed.v,tests/cases/scan_case.sdc,0=clk 1=clk,$$dir/gate_closed),$$dir/gate_closed,gate_closed,got no match); \
	$(call expect_fail,$(call scan_shift,scan_case,$$dir/port_alias.v,tests/cases/scan_case.sdc,0=clk 1=clk,$$dir/port_alias),$$dir/port_alias,port_alias,2 drivers); \
	echo "scan-shift-selftest: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status

# the output queue's entry count left without its reset
four-state-selftest:
	@rm -rf $(SIM_DIR)/selftest/four_state; mkdir -p $(SIM_DIR)/selftest/four_state
	@cp rtl/lnk_rx_out_queue.v $(SIM_DIR)/selftest/four_state/lnk_rx_out_queue.v
	@patch -s $(SIM_DIR)/selftest/four_state/lnk_rx_out_queue.v tests/cases/four_state_count_reset.patch
	@status=0; dir=$(SIM_DIR)/selftest/four_state; \
	$(call expect_fail,$(call four_state,$$dir/run,--replace rtl/lnk_rx_out_queue.v=$$dir/lnk_rx_out_queue.v),$$dir/run,count_reset,m_axis_tvalid (core_clk): [1-9]); \
	echo "four-state-selftest: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status

sim-checks-selftest:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift-selftest || status=1; \
	$(MAKE) --no-print-directory four-state-selftest || status=1; \
	echo "sim-checks-selftest: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status
