# these targets must not become the default goal
phys_default_goal := $(.DEFAULT_GOAL)

.PHONY: phys-checks phys-checks-selftest flat-timing clock-report clock-slew gated-share slvt-share floorplan-figures

# limits, from the specification's targets
clock_insertion_skew_ps := core_clk 600 100 rx_clk* 350 80 tx_clk 600 100 ring_clk 600 100
clock_slew_typical_ps := 60
regional_gate_clock_pin_ps := 150
gated_core_clk_flops_pct := 95
slvt_cells_pct := 25
partition_utilization_pct := 60
channel_between_partitions_um := 12

# a figure more than this many points from the utilization target fails
partition_utilization_band := 5

phys_checks := flat-timing clock-report clock-slew gated-share slvt-share floorplan-figures
regional_gates := gate_lane0 gate_lane1 gate_lane2 gate_lane3 gate_vlbuf gate_txrp
phys_modes := func shift
phys_corners := slow typical fast

# inputs, the final views of both levels unless set on the command line
PHYS_OUT ?= build/checks
PHYS_TOP_ODB ?= build/lnk_top/final.odb
PHYS_PARTITION_ODB ?= build/lnk_lane/final.odb
PHYS_TOP_NETLIST ?= build/lnk_top/final.v
PHYS_PARTITION_NETLIST ?= build/lnk_lane/final.v
PHYS_TOP_SPEF_slow ?= build/lnk_top/final_slow.spef
PHYS_TOP_SPEF_typical ?= build/lnk_top/final_typical.spef
PHYS_TOP_SPEF_fast ?= build/lnk_top/final_fast.spef
PHYS_PARTITION_SPEF_slow ?= build/lnk_lane/final_slow.spef
PHYS_PARTITION_SPEF_typical ?= build/lnk_lane/final_typical.spef
PHYS_PARTITION_SPEF_fast ?= build/lnk_lane/final_fast.spef
PHYS_SDC_func ?= constraints/lnk_top.func.sdc
PHYS_SDC_shift ?= constraints/lnk_top.shift.sdc
PHYS_FLAT_SDC ?= constraints/lnk_top.flat.sdc
PHYS_MACRO_LEFS ?= $(SRAM_LEF) build/lnk_lane/lnk_lane.lef
PHYS_THREADS ?= 2

# the SRAM has only a typical model, which stands in at every corner
phys_libs_slow = $(LIB_SLOW) $(SRAM_LIB)
phys_libs_typical = $(LIB_TYPICAL) $(SRAM_LIB)
phys_libs_fast = $(LIB_FAST) $(SRAM_LIB)

PHYS_STA ?= sta -no_splash -exit
phys_env = THREADS=$(PHYS_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TOP=lnk_top PARTITION=lnk_lane \
  REGIONAL_GATES='$(regional_gates)' TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(PHYS_MACRO_LEFS)' \
  FILL_CELLS='FILLER* DECAP*' TAP_CELLS='$(TAP_CELL)'
phys_verdict = $(PYTHON) scripts/phys_verdict.py
phys_mode = $(word 1,$(subst _, ,$(1)))
phys_corner = $(word 2,$(subst _, ,$(1)))

# flat sessions, one for each mode and corner, shared by the three timing checks
phys_flat := $(PHYS_OUT)/flat-timing
phys_sessions := $(foreach mode,$(phys_modes),$(foreach corner,$(phys_corners),$(mode)_$(corner)))

# static patterns, so that make names a missing input
phys_session_files := $(foreach session,$(phys_sessions),$(phys_flat)/$(session)/session.done)

# the nets across the partition pins, each made of the top's wires and the
# partition's joined at the pin (scripts/boundary_spef.py says why)
$(addprefix $(phys_flat)/boundary_,$(addsuffix .spef,$(phys_corners))): $(phys_flat)/boundary_%.spef: \
    $$(PHYS_TOP_SPEF_$$*) $$(PHYS_PARTITION_SPEF_$$*) scripts/boundary_spef.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/boundary_spef.py --partition lnk_lane $(PHYS_TOP_SPEF_$*) $(PHYS_PARTITION_SPEF_$*) $@ \
	  > $(@D)/boundary_$*.log 2>&1 || { cat $(@D)/boundary_$*.log; rm -f $@; exit 1; }
	@cat $(@D)/boundary_$*.log

$(phys_session_files): $(phys_flat)/%/session.done: $(PHYS_PARTITION_NETLIST) $(PHYS_TOP_NETLIST) \
    $$(PHYS_TOP_SPEF_$$(call phys_corner,$$*)) $$(PHYS_PARTITION_SPEF_$$(call phys_corner,$$*)) \
    $(phys_flat)/boundary_$$(call phys_corner,$$*).spef \
    $$(PHYS_SDC_$$(call phys_mode,$$*)) $$(PHYS_FLAT_SDC) scripts/flat_session.tcl scripts/phys_common.tcl
	@mkdir -p $(@D)
	@echo "flat session $*"
	@$(phys_env) MODE=$(call phys_mode,$*) CORNER=$(call phys_corner,$*) OUT_DIR=$(@D) \
	  LIBS='$(phys_libs_$(call phys_corner,$*))' SDC=$(PHYS_SDC_$(call phys_mode,$*)) FLAT_SDC=$(PHYS_FLAT_SDC) \
	  PARTITION_NETLIST=$(PHYS_PARTITION_NETLIST) TOP_NETLIST=$(PHYS_TOP_NETLIST) \
	  PARTITION_SPEF=$(PHYS_PARTITION_SPEF_$(call phys_corner,$*)) TOP_SPEF=$(PHYS_TOP_SPEF_$(call phys_corner,$*)) \
	  BOUNDARY_SPEF=$(phys_flat)/boundary_$(call phys_corner,$*).spef \
	  $(PHYS_STA) scripts/flat_session.tcl > $(@D)/session.log 2>&1 \
	  || { grep -E "^Error|missing" $(@D)/session.log | tail -5; echo "flat session $*: FAIL, see $(@D)/session.log"; exit 1; }
	@touch $@

flat-timing: $(phys_session_files)
	@$(phys_verdict) flat-timing $(addprefix $(phys_flat)/,$(phys_sessions)) | tee $(phys_flat)/report.txt

# judged at the slow corner, the fast one printed beside it
clock-report: $(phys_flat)/func_slow/session.done $(phys_flat)/func_fast/session.done
	@mkdir -p $(PHYS_OUT)/$@
	@$(phys_verdict) clock-report --targets $(clock_insertion_skew_ps) --gates $(regional_gates) \
	  --gate-limit $(regional_gate_clock_pin_ps) $(phys_flat)/func_slow $(phys_flat)/func_fast \
	  | tee $(PHYS_OUT)/$@/report.txt

clock-slew: $(phys_session_files)
	@mkdir -p $(PHYS_OUT)/$@
	@$(phys_verdict) clock-slew --bar typical=$(clock_slew_typical_ps) $(addprefix $(phys_flat)/,$(phys_sessions)) \
	  | tee $(PHYS_OUT)/$@/report.txt

# counts from each level's layout
$(addprefix $(PHYS_OUT)/gated-share/,lnk_lane.tsv lnk_top.tsv): $(PHYS_OUT)/gated-share/%.tsv: $$(PHYS_$$(call phys_level,$$*)_ODB) scripts/gated_share.tcl scripts/phys_common.tcl
	@mkdir -p $(@D)
	@$(phys_env) LIBS='$(phys_libs_slow)' LAYOUT=$< TOP=$* CLOCK=core_clk OUT=$@ \
	  $(OPENROAD) scripts/gated_share.tcl > $(@D)/$*.log 2>&1 \
	  || { grep -E "^Error|missing" $(@D)/$*.log | tail -5; echo "gated-share: FAIL, see $(@D)/$*.log"; exit 1; }

$(addprefix $(PHYS_OUT)/slvt-share/,lnk_lane.tsv lnk_top.tsv): $(PHYS_OUT)/slvt-share/%.tsv: $$(PHYS_$$(call phys_level,$$*)_ODB) scripts/cell_share.tcl scripts/phys_common.tcl
	@mkdir -p $(@D)
	@$(phys_env) LAYOUT=$< TOP=$* OUT=$@ $(OPENROAD) scripts/cell_share.tcl > $(@D)/$*.log 2>&1 \
	  || { grep -E "^Error|missing" $(@D)/$*.log | tail -5; echo "slvt-share: FAIL, see $(@D)/$*.log"; exit 1; }

$(addprefix $(PHYS_OUT)/floorplan-figures/,lnk_lane.tsv lnk_top.tsv): $(PHYS_OUT)/floorplan-figures/%.tsv: $$(PHYS_$$(call phys_level,$$*)_ODB) scripts/floorplan_figures.tcl scripts/phys_common.tcl
	@mkdir -p $(@D)
	@$(phys_env) LAYOUT=$< TOP=$* OUT=$@ $(OPENROAD) scripts/floorplan_figures.tcl > $(@D)/$*.log 2>&1 \
	  || { grep -E "^Error|missing" $(@D)/$*.log | tail -5; echo "floorplan-figures: FAIL, see $(@D)/$*.log"; exit 1; }

phys_level = $(if $(filter lnk_top,$(1)),TOP,PARTITION)

gated-share: $(PHYS_OUT)/gated-share/lnk_lane.tsv $(PHYS_OUT)/gated-share/lnk_top.tsv
	@$(phys_verdict) gated-share --clock core_clk --limit $(gated_core_clk_flops_pct) $^ | tee $(PHYS_OUT)/$@/report.txt

slvt-share: $(PHYS_OUT)/slvt-share/lnk_lane.tsv $(PHYS_OUT)/slvt-share/lnk_top.tsv
	@$(phys_verdict) slvt-share --limit $(slvt_cells_pct) $^ | tee $(PHYS_OUT)/$@/report.txt

floorplan-figures: $(PHYS_OUT)/floorplan-figures/lnk_lane.tsv $(PHYS_OUT)/floorplan-figures/lnk_top.tsv
	@$(phys_verdict) floorplan-figures --utilization $(partition_utilization_pct) \
	  --tolerance $(partition_utilization_band) --channel $(channel_between_partitions_um) $^ \
	  | tee $(PHYS_OUT)/$@/report.txt

# every check, run on to the end when one fails
phys-checks:
	@failed=""; \
	for check in $(phys_checks); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "phys-checks: FAIL ($$failed )"; exit 1; fi; \
	echo "phys-checks: PASS"

# early figures from the detailed placement, with estimated parasitics and
# ideal trees; the placed top reads the partition's placement views
phys_placed := build/checks/placed
phys_placed_inputs := PHYS_OUT=$(phys_placed) \
  PHYS_TOP_ODB=build/lnk_top/7_detail_place.odb PHYS_PARTITION_ODB=build/lnk_lane/7_detail_place.odb \
  PHYS_TOP_NETLIST=$(phys_placed)/lnk_top.v PHYS_PARTITION_NETLIST=$(phys_placed)/lnk_lane.v \
  PHYS_TOP_SPEF_slow=$(phys_placed)/lnk_top_slow.spef PHYS_TOP_SPEF_fast=$(phys_placed)/lnk_top_fast.spef \
  PHYS_TOP_SPEF_typical=$(phys_placed)/lnk_top_fast.spef PHYS_PARTITION_SPEF_typical=$(phys_placed)/lnk_lane_fast.spef \
  PHYS_PARTITION_SPEF_slow=$(phys_placed)/lnk_lane_slow.spef PHYS_PARTITION_SPEF_fast=$(phys_placed)/lnk_lane_fast.spef

$(phys_placed)/lnk_lane.v: build/lnk_lane/7_detail_place.odb scripts/placed_views.tcl
	@mkdir -p $(@D)
	@LEVEL=lnk_lane ODB=$< OUT_DIR=$(@D) THREADS=$(PHYS_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) LIBS='$(LIB_SLOW)' \
	  $(OPENROAD) scripts/placed_views.tcl > $(@D)/lnk_lane.log 2>&1

$(phys_placed)/lnk_top.v: build/lnk_top/7_detail_place.odb build/lnk_lane/lnk_lane_slow.lib scripts/placed_views.tcl
	@mkdir -p $(@D)
	@LEVEL=lnk_top ODB=$< OUT_DIR=$(@D) THREADS=$(PHYS_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIBS='$(LIB_SLOW) $(SRAM_LIB) build/lnk_lane/lnk_lane_slow.lib' \
	  $(OPENROAD) scripts/placed_views.tcl > $(@D)/lnk_top.log 2>&1

$(phys_placed)/%_slow.spef $(phys_placed)/%_fast.spef: $(phys_placed)/%.v ;

.PHONY: phys-checks-placed
phys-checks-placed: $(phys_placed)/lnk_lane.v $(phys_placed)/lnk_top.v
	@$(MAKE) --no-print-directory phys-checks $(phys_placed_inputs)

# each check on a small bad case, which it must fail on the item named
phys_case := tests/cases/phys
phys_case_inputs := PHYS_OUT=build/checks/selftest \
  PHYS_TOP_ODB=$(phys_case)/lnk_top.def PHYS_PARTITION_ODB=$(phys_case)/lnk_lane.def \
  PHYS_TOP_NETLIST=$(phys_case)/lnk_top.v PHYS_PARTITION_NETLIST=$(phys_case)/lnk_lane.v \
  PHYS_TOP_SPEF_slow=$(phys_case)/lnk_top.spef PHYS_TOP_SPEF_fast=$(phys_case)/lnk_top.spef \
  PHYS_TOP_SPEF_typical=$(phys_case)/lnk_top.spef PHYS_PARTITION_SPEF_typical=$(phys_case)/lnk_lane.spef \
  PHYS_PARTITION_SPEF_slow=$(phys_case)/lnk_lane.spef PHYS_PARTITION_SPEF_fast=$(phys_case)/lnk_lane.spef \
  PHYS_SDC_func=$(phys_case)/lnk_top.sdc PHYS_SDC_shift=$(phys_case)/lnk_top.sdc PHYS_FLAT_SDC= \
  PHYS_MACRO_LEFS=$(phys_case)/lnk_lane.lef

phys_selftest = @mkdir -p build/checks/selftest; \
	if $(MAKE) --no-print-directory $(1) $(phys_case_inputs) > build/checks/selftest/$(1).log 2>&1; then \
	  cat build/checks/selftest/$(1).log; echo "$(1)-selftest: FAIL (the bad case passed)"; exit 1; \
	fi; \
	if ! grep -E "^  FAIL  $(2)" build/checks/selftest/$(1).log; then \
	  cat build/checks/selftest/$(1).log; echo "$(1)-selftest: FAIL (not the expected failure)"; exit 1; \
	fi; \
	echo "$(1)-selftest: PASS"

.PHONY: $(addsuffix -selftest,$(phys_checks))
flat-timing-selftest:
	$(call phys_selftest,flat-timing,setup func/slow core_clk)
clock-report-selftest:
	$(call phys_selftest,clock-report,gate_vlbuf clock pin)
clock-slew-selftest:
	$(call phys_selftest,clock-slew,func/slow core_clk: worst clock-path slew)
gated-share-selftest:
	$(call phys_selftest,gated-share,core_clk flops behind a regional gate)
slvt-share-selftest:
	$(call phys_selftest,slvt-share,SLVT share)
floorplan-figures-selftest:
	$(call phys_selftest,floorplan-figures,(partition utilization|channel u_lane0 to u_lane1))

# the boundary parasitics on a partition SPEF that lacks the pin's port
.PHONY: boundary-spef-selftest
boundary-spef-selftest:
	@mkdir -p build/checks/selftest
	@if $(PYTHON) scripts/boundary_spef.py --partition lnk_lane $(phys_case)/lnk_top.spef $(phys_case)/lnk_top.spef \
	    build/checks/selftest/boundary_bad.spef > build/checks/selftest/boundary-spef.log 2>&1; then \
	  cat build/checks/selftest/boundary-spef.log; echo "boundary-spef-selftest: FAIL (the bad case passed)"; exit 1; \
	fi
	@grep "FAIL: u_lane0:lane_out: the partition's SPEF has no port lane_out" build/checks/selftest/boundary-spef.log \
	  || { cat build/checks/selftest/boundary-spef.log; echo "boundary-spef-selftest: FAIL (not the expected failure)"; exit 1; }
	@echo "boundary-spef-selftest: PASS"

# one after another, because three of them share the flat sessions
phys-checks-selftest:
	@failed=""; \
	for check in boundary-spef $(phys_checks); do \
	  $(MAKE) --no-print-directory $$check-selftest || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "phys-checks-selftest: FAIL ($$failed )"; exit 1; fi; \
	echo "phys-checks-selftest: PASS"

.DEFAULT_GOAL := $(phys_default_goal)
