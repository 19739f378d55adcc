SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:

include flow/asap7.mk
include flow/lnk_lane.mk
include flow/lnk_top.mk

# written alongside the flow; absent until their owners add them
-include tb/bench.mk
-include model/model.mk
-include scripts/phys_checks.mk
-include scripts/sim_checks.mk
-include scripts/power_checks.mk
include scripts/handoff.mk

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
PYTHON ?= python3

# abc hangs on a long TMPDIR when TERM is unset
export TMPDIR := /tmp

.PHONY: lane-synth lane-place lane-abstract lane-image lane-cts lane-route lane-final lane-views top-synth top-place top-image top-overview top-cts top-route top-final ci-place ci-place-faults FORCE

lane-synth: build/lnk_lane/1_synth.v
lane-place: build/lnk_lane/7_detail_place.odb
lane-abstract: $(addprefix build/lnk_lane/place_views/,lnk_lane.lef lnk_lane_slow.lib lnk_lane_typical.lib lnk_lane_fast.lib)
lane-image: runs/lnk_lane_placed.png
top-synth: build/lnk_top/1_synth.v
lane-cts: build/lnk_lane/8_cts.odb
lane-groute: build/lnk_lane/9_global_route.odb
lane-route: build/lnk_lane/10_route.odb
lane-final: build/lnk_lane/final.gds
lane-views: build/lnk_lane/lnk_lane.lef build/lnk_lane/lnk_lane_slow.lib build/lnk_lane/lnk_lane_typical.lib build/lnk_lane/lnk_lane_fast.lib
top-cts: build/lnk_top/8_cts.odb
top-groute: build/lnk_top/9_global_route.odb
top-route: build/lnk_top/10_route.odb
top-final: build/lnk_top/final.gds
top-place: build/lnk_top/7_detail_place.odb
top-image: runs/lnk_top_placed.png
top-overview: runs/lnk_top_overview.png

# pictures of the placed levels
runs/%_placed.png: build/%/7_detail_place.odb scripts/placement_boxes.tcl scripts/layout_image.py
	@ODB=$< BOXES=build/$*/placed.boxes $(OPENROAD) scripts/placement_boxes.tcl > build/$*/logs/placement_boxes.log 2>&1
	@klayout -b -r scripts/layout_image.py -rd boxes=build/$*/placed.boxes -rd image=$@ \
	  -rd width=$(if $(filter lnk_top,$*),1540,700) -rd height=$(if $(filter lnk_top,$*),700,1100)

# the top's overview for the README, labelled
runs/lnk_top_overview.png: build/lnk_top/final.odb scripts/overview_boxes.tcl scripts/overview_image.py
	@ODB=$< BOXES=build/lnk_top/overview.boxes $(OPENROAD) scripts/overview_boxes.tcl > build/lnk_top/logs/overview_boxes.log 2>&1
	@klayout -b -r scripts/overview_image.py -rd boxes=build/lnk_top/overview.boxes -rd image=$@ -rd width=1200

# pictures of the routed levels, from their GDS
runs/%_routed.png: build/%/final.gds scripts/gds_image.py
	@klayout -zz -r scripts/gds_image.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd image=$@ \
	  -rd width=$(if $(filter lnk_top,$*),1540,700) -rd height=$(if $(filter lnk_top,$*),700,1100)

# the partition through global placement, held to its constraints and grid
ci-place: build/lnk_lane/6_global_place.odb
	@for mode in func shift; do \
	  $(call tool_env,lnk_lane) ODB=$< SDC=constraints/lnk_lane.$$mode.sdc $(OPENROAD) scripts/check_place.tcl \
	    > build/lnk_lane/logs/check_place.$$mode.log 2>&1 || { grep check_place: build/lnk_lane/logs/check_place.$$mode.log; exit 1; }; \
	  grep "check_place: clean" build/lnk_lane/logs/check_place.$$mode.log; \
	done

# each planted fault must make that check fail
ci-place-faults: build/lnk_lane/6_global_place.odb
	@for fault in sdc_name endpoint macro supply; do \
	  $(call tool_env,lnk_lane) ODB=$< SDC=$(lnk_lane_SDC_FUNC) CHECK_FAULT=$$fault $(OPENROAD) scripts/check_place.tcl \
	    > build/lnk_lane/logs/check_place.$$fault.log 2>&1 || true; \
	  if ! grep -q "check_place: .* problems in" build/lnk_lane/logs/check_place.$$fault.log; then \
	    echo "fault $$fault: not caught"; exit 1; \
	  fi; \
	  echo "fault $$fault: $$(grep -m1 check_place: build/lnk_lane/logs/check_place.$$fault.log)"; \
	done

# settings that every tool of a level sees
tool_env = LEVEL=$(1) TOP=$($(1)_TOP) THREADS=$($(1)_THREADS) BUILD_DIR=build/$(1) FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$($(1)_MACRO_LEFS)' \
  LIB_SLOW='$(LIB_SLOW)' LIB_FAST='$(LIB_FAST)' LIB_TYPICAL='$(LIB_TYPICAL)' \
  MACRO_LIBS_SLOW='$($(1)_MACRO_LIBS_SLOW)' MACRO_LIBS_FAST='$($(1)_MACRO_LIBS_FAST)' \
  DONT_USE='$(filter-out SDF*,$(DONT_USE))' TAP_CELL=$(TAP_CELL) \
  SDC_FUNC=$($(1)_SDC_FUNC) SDC_SHIFT=$($(1)_SDC_SHIFT) \
  UTILIZATION=$($(1)_UTILIZATION) ASPECT_RATIO=$($(1)_ASPECT_RATIO) CORE_MARGIN=$($(1)_CORE_MARGIN) \
  CORE_WIDTH=$($(1)_CORE_WIDTH) CORE_HEIGHT=$($(1)_CORE_HEIGHT) \
  PLACE_DENSITY=$($(1)_PLACE_DENSITY) TOP_LAYER=$($(1)_TOP_LAYER) REPAIR_ARGS='$($(1)_REPAIR_ARGS)' \
  SCAN_CHAINS='$($(1)_SCAN_CHAINS)' SCAN_STRIP_UM=$($(1)_SCAN_STRIP_UM)

# the inputs of each stage, by content; a stamp is rewritten only when they change
stamp = @$(PYTHON) scripts/stamp.py $@ '$(strip $(1))' $(filter-out FORCE,$^)

# synthesis
build/%/synth.stamp: $$($$*_RTL) $$($$*_BLACKBOX) $$($$*_SYNTH_LIBS) flow/synth.tcl FORCE
	$(call stamp,$($*_TOP) $($*_CLOCK_PERIOD) $($*_SYNTH_DONT_USE) $(LIB_SLOW) $($*_SYNTH_LIBS) $(DFF_LIB) $(DONT_USE) $(TIE_HI) $(TIE_LO) $(MIN_BUFFER))

build/%/1_synth.v: build/%/synth.stamp
	@mkdir -p build/$*/logs
	@echo "$* 1_synth"
	@TOP=$($*_TOP) BUILD_DIR=build/$* FLOW_HOME=$(FLOW_HOME) RTL_FILES='$($*_RTL)' BLACKBOX_FILES='$($*_BLACKBOX)' \
	  LIB_SLOW='$(LIB_SLOW)' MACRO_LIBS='$($*_SYNTH_LIBS)' DFF_LIB=$(DFF_LIB) DONT_USE='$(DONT_USE)' \
	  SYNTH_DONT_USE='$($*_SYNTH_DONT_USE)' CLOCK_PERIOD=$($*_CLOCK_PERIOD) \
	  TIE_HI='$(TIE_HI)' TIE_LO='$(TIE_LO)' MIN_BUFFER='$(MIN_BUFFER)' \
	  $(YOSYS) -q -l build/$*/logs/1_synth.log -c flow/synth.tcl > /dev/null
	@grep -E "cells$$|Chip area" build/$*/synth_stat.txt | tail -2

# scan flops
build/%/scan.stamp: build/%/1_synth.v flow/scan.tcl flow/common.tcl $$($$*_MACRO_LEFS) $$($$*_MACRO_LIBS_SLOW) $$($$*_MACRO_LIBS_FAST) FORCE
	$(call stamp,$(TECH_LEF) $(CELL_LEFS) $(LIB_SLOW) $(LIB_FAST))

# floorplan
build/%/floorplan.stamp: build/%/2_scan.odb flow/floorplan.tcl flow/common.tcl FORCE
	$(call stamp,$($*_UTILIZATION) $($*_ASPECT_RATIO) $($*_CORE_WIDTH) $($*_CORE_HEIGHT) $($*_CORE_MARGIN))

# macro and pin placement, taps
build/%/macros.stamp: build/%/3_floorplan.odb flow/%.macros.tcl flow/common.tcl $$(if $$($$*_PLACE_SEEDS),$$(wildcard flow/$$*.place.tcl)) FORCE
	$(call stamp,$(TAP_CELL) $($*_PLACE_SEEDS))

# power grid
build/%/pdn.stamp: build/%/4_macros.odb flow/%.pdn.tcl flow/common.tcl FORCE
	$(call stamp,)

# global placement and scan stitching
build/%/global_place.stamp: build/%/5_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/common.tcl \
    $$($$*_SDC_FILES) $$($$*_MACRO_LIBS_SLOW) $$($$*_MACRO_LIBS_FAST) FORCE
	$(call stamp,$(call place_threads,$*) $($*_PLACE_DENSITY) $($*_TOP_LAYER) $($*_SCAN_CHAINS) $($*_SCAN_STRIP_UM) $(DONT_USE))

# detailed placement
build/%/detail_place.stamp: build/%/6_global_place.odb flow/detail_place.tcl flow/common.tcl \
    $$($$*_SDC_FILES) $$($$*_MACRO_LIBS_SLOW) $$($$*_MACRO_LIBS_FAST) FORCE
	$(call stamp,$(call place_threads,$*) $(DONT_USE) $($*_REPAIR_ARGS))

# placement and detailed routing may pin thread counts of their own
place_threads = $(or $($(1)_PLACE_THREADS),$($(1)_THREADS))
route_threads = $(or $($(1)_ROUTE_THREADS),$($(1)_THREADS))

# the ECO stage runs where a level sets its margins, the threshold swap
# after it where the level sets a setup margin for the swap, and a second
# ECO round after the swap where the level has edits for it (flow/LEVEL.eco2.tcl),
# and a third and a fourth round after that where it has edits for them
# (flow/LEVEL.eco3.tcl, flow/LEVEL.eco4.tcl)
finish_input = build/$(1)/$(if $(wildcard flow/$(1).eco4.tcl),15_eco4,$(if $(wildcard flow/$(1).eco3.tcl),14_eco3,$(if $(wildcard flow/$(1).eco2.tcl),13_eco2,$(if $($(1)_VT_SETUP_MARGIN),12_vt,$(if $($(1)_ECO_SLEW_MARGIN),11_eco,10_route))))).odb
# an ECO round: the database it starts from, the one it saves, the level's
# edits, the parasitics before and after, and the route's violation report
eco_env = ECO_FROM=build/$*/$(1).odb ECO_SAVE=$(2) ECO_EDITS=flow/$*.$(3).tcl \
  ECO_BEFORE_SPEF=build/$*/$(3)_before.spef ECO_AFTER_SPEF=build/$*/$(3)_after.spef ECO_DRC=$(3)_drc.rpt

# every openroad stage: the stamp of its inputs, then the script
run_stage = @mkdir -p build/$*/logs; \
	echo "$* $(1)"; \
	$(call tool_env,$*) $(3) $(OPENROAD) $(2) > build/$*/logs/$(1).log 2>&1 \
	  || { tail -20 build/$*/logs/$(1).log; exit 1; }

run_place_stage = @mkdir -p build/$*/logs; \
	echo "$* $(1)"; \
	$(call tool_env,$*) THREADS=$(call place_threads,$*) $(OPENROAD) $(2) > build/$*/logs/$(1).log 2>&1 \
	  || { tail -20 build/$*/logs/$(1).log; exit 1; }

build/%/2_scan.odb: build/%/scan.stamp
	$(call run_stage,2_scan,flow/scan.tcl)

build/%/3_floorplan.odb: build/%/floorplan.stamp
	$(call run_stage,3_floorplan,flow/floorplan.tcl)

build/%/4_macros.odb: build/%/macros.stamp
	$(call run_stage,4_macros,flow/$*.macros.tcl,PLACE_SEEDS='$($*_PLACE_SEEDS)')

build/%/5_pdn.odb: build/%/pdn.stamp
	$(call run_stage,5_pdn,flow/$*.pdn.tcl)

build/%/6_global_place.odb: build/%/global_place.stamp
	$(call run_place_stage,6_global_place,flow/global_place.tcl)

build/%/7_detail_place.odb: build/%/detail_place.stamp
	$(call run_place_stage,7_detail_place,flow/detail_place.tcl)

# clock trees, routing and the finished block read the partition's final views
late_views = $(if $($(1)_FINAL_MACRO_LEFS),MACRO_LEFS='$($(1)_FINAL_MACRO_LEFS)' \
  MACRO_LIBS_SLOW='$($(1)_FINAL_MACRO_LIBS_SLOW)' MACRO_LIBS_FAST='$($(1)_FINAL_MACRO_LIBS_FAST)')
late_inputs = $(or $($(1)_FINAL_MACRO_LEFS),$($(1)_MACRO_LEFS)) \
  $(or $($(1)_FINAL_MACRO_LIBS_SLOW),$($(1)_MACRO_LIBS_SLOW)) $(or $($(1)_FINAL_MACRO_LIBS_FAST),$($(1)_MACRO_LIBS_FAST))

run_late_stage = @mkdir -p build/$*/logs build/$*/reports; \
	echo "$* $(1)"; \
	$(call tool_env,$*) $(call late_views,$*) CTS_ARGS='$($*_CTS_ARGS)' HOLD_MARGIN=$($*_HOLD_MARGIN) \
	  ECO_SLEW_MARGIN=$($*_ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$($*_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$($*_ECO_SETUP_MARGIN) ECO_NEIGHBOUR_UM=$($*_ECO_NEIGHBOUR_UM) SCAN_AHEAD='$($*_SCAN_AHEAD)' $(3) \
	  $(OPENROAD) $(2) > build/$*/logs/$(1).log 2>&1 || { tail -20 build/$*/logs/$(1).log; exit 1; }

late_settings = $($*_THREADS) $(DONT_USE) $($*_REPAIR_ARGS) $($*_CTS_ARGS) $($*_HOLD_MARGIN) $($*_TOP_LAYER) $($*_SCAN_AHEAD)

build/%/cts.stamp: build/%/7_detail_place.odb flow/cts.tcl flow/common.tcl $$(wildcard flow/$$*.trunk.tcl flow/$$*.balance.tcl) \
    $$($$*_SDC_FILES) $$(call late_inputs,$$*) FORCE
	$(call stamp,$(late_settings))

build/%/global_route.stamp: build/%/8_cts.odb flow/global_route.tcl flow/common.tcl $$(wildcard flow/$$*.groute.tcl) $$($$*_SDC_FILES) $$(call late_inputs,$$*) FORCE
	$(call stamp,$(late_settings))

build/%/detail_route.stamp: build/%/9_global_route.odb flow/detail_route.tcl flow/common.tcl $$($$*_SDC_FILES) $$(call late_inputs,$$*) FORCE
	$(call stamp,$(late_settings) $($*_ROUTE_THREADS))

build/%/eco.stamp: build/%/10_route.odb flow/eco.tcl flow/eco_route.tcl flow/extract.tcl flow/common.tcl $$(wildcard flow/$$*.eco.tcl flow/$$*.balance.tcl) \
    $$($$*_SDC_FILES) $$(call late_inputs,$$*) FORCE
	$(call stamp,$(late_settings) $($*_ROUTE_THREADS) $($*_ECO_SLEW_MARGIN) $($*_ECO_HOLD_MARGIN) $($*_ECO_SETUP_MARGIN) $($*_ECO_NEIGHBOUR_UM))

build/%/eco2.stamp: build/%/12_vt.odb flow/eco.tcl flow/eco_route.tcl flow/extract.tcl flow/common.tcl flow/%.eco2.tcl \
    $$($$*_SDC_FILES) $$(call late_inputs,$$*) FORCE
	$(call stamp,$(late_settings) $($*_ROUTE_THREADS) $($*_ECO_SLEW_MARGIN) $($*_ECO_HOLD_MARGIN) $($*_ECO_SETUP_MARGIN) $($*_ECO_NEIGHBOUR_UM))

build/%/eco3.stamp: build/%/13_eco2.odb flow/eco.tcl flow/eco_route.tcl flow/extract.tcl flow/common.tcl flow/%.eco3.tcl \
    $$($$*_SDC_FILES) $$(call late_inputs,$$*) FORCE
	$(call stamp,$(late_settings) $($*_ROUTE_THREADS) $($*_ECO_SLEW_MARGIN) $($*_ECO_HOLD_MARGIN) $($*_ECO_SETUP_MARGIN) $($*_ECO_NEIGHBOUR_UM))

build/%/eco4.stamp: build/%/14_eco3.odb flow/eco.tcl flow/eco_route.tcl flow/extract.tcl flow/common.tcl flow/%.eco4.tcl \
    $$($$*_SDC_FILES) $$(call late_inputs,$$*) FORCE
	$(call stamp,$(late_settings) $($*_ROUTE_THREADS) $($*_ECO_SLEW_MARGIN) $($*_ECO_HOLD_MARGIN) $($*_ECO_SETUP_MARGIN) $($*_ECO_NEIGHBOUR_UM))

build/%/vt.stamp: build/%/11_eco.odb flow/vt_swap.tcl flow/common.tcl $$($$*_SDC_FILES) $$(call late_inputs,$$*) FORCE
	$(call stamp,$(late_settings) $($*_VT_SETUP_MARGIN) $($*_VT_HOLD_GUARD) $($*_VT_TRUNK_CHAINS))

build/%/finish.stamp: $$(call finish_input,$$*) flow/finish.tcl flow/common.tcl $$($$*_SDC_FILES) $$(call late_inputs,$$*) FORCE
	$(call stamp,$(late_settings))

build/%/8_cts.odb: build/%/cts.stamp
	$(call run_late_stage,8_cts,flow/cts.tcl)

# a level with flow/LEVEL.groute.tcl repairs its global route again in a
# session of its own, which saves the stage's database once more
build/%/9_global_route.odb: build/%/global_route.stamp
	$(call run_late_stage,9_global_route,flow/global_route.tcl)
	$(if $(wildcard flow/$*.groute.tcl),$(call run_late_stage,9_global_route_round2,flow/$*.groute.tcl))

build/%/10_route.odb: build/%/detail_route.stamp
	$(call run_late_stage,10_route,flow/detail_route.tcl,THREADS=$(call route_threads,$*))

build/%/11_eco.odb: build/%/eco.stamp
	$(call run_late_stage,11_eco,flow/eco.tcl,THREADS=$(call route_threads,$*) $(call eco_env,10_route,11_eco,eco))

build/%/12_vt.odb: build/%/vt.stamp
	$(call run_late_stage,12_vt,flow/vt_swap.tcl,VT_FROM=build/$*/11_eco.odb VT_SPEF=build/$*/eco_after.spef \
	  VT_SETUP_MARGIN=$($*_VT_SETUP_MARGIN) VT_HOLD_GUARD=$($*_VT_HOLD_GUARD) VT_TRUNK_CHAINS='$($*_VT_TRUNK_CHAINS)' VT_SAVE=12_vt)

build/%/13_eco2.odb: build/%/eco2.stamp
	$(call run_late_stage,13_eco2,flow/eco.tcl,THREADS=$(call route_threads,$*) $(call eco_env,12_vt,13_eco2,eco2))

build/%/14_eco3.odb: build/%/eco3.stamp
	$(call run_late_stage,14_eco3,flow/eco.tcl,THREADS=$(call route_threads,$*) $(call eco_env,13_eco2,14_eco3,eco3))

build/%/15_eco4.odb: build/%/eco4.stamp
	$(call run_late_stage,15_eco4,flow/eco.tcl,THREADS=$(call route_threads,$*) $(call eco_env,14_eco3,15_eco4,eco4))

build/%/final.odb: build/%/finish.stamp
	$(call run_late_stage,11_finish,flow/finish.tcl,FINISH_FROM=$(basename $(notdir $(call finish_input,$*))))

build/%/final.def build/%/final.v build/%/final.spef: build/%/final.odb ;

# the layout, cells from the kit's GDS and partitions from their own; the
# stamp keeps a GDS whose inputs' content is unchanged, whatever their dates
build/%/gds.stamp: build/%/final.odb scripts/write_gds.py $$($$*_GDS_IN) FORCE
	$(call stamp,)

build/%/final.gds: build/%/gds.stamp
	@echo "$* final.gds"
	@klayout -b -r scripts/write_gds.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=build/$*/final.def \
	  -rd top=$($*_TOP) -rd lefs='$(TECH_LEF) $(CELL_LEFS) $(call late_macro_lefs,$*)' \
	  -rd gds_in='$(CELL_GDS) $($*_GDS_IN)' -rd empty='fakeram_.*' -rd out=$@ > build/$*/logs/12_gds.log 2>&1 \
	  || { tail -20 build/$*/logs/12_gds.log; rm -f $@; exit 1; }
	@tail -1 build/$*/logs/12_gds.log

late_macro_lefs = $(or $($(1)_FINAL_MACRO_LEFS),$($(1)_MACRO_LEFS))

# each level's final views, one corner a session, from its extracted parasitics and an SDC without driving cells;
# a level with macros adds their views of the same corner (LEVEL_VIEW_LIBS_corner) to the cell libraries
view_levels := lnk_lane lnk_top
view_lib_var = $(subst slow,LIB_SLOW,$(subst typical,LIB_TYPICAL,$(subst fast,LIB_FAST,$(1))))

define level_views
build/$(1)/views.stamp: build/$(1)/final.odb flow/abstract.tcl flow/common.tcl $$($(1)_SDC_FILES) $$($(1)_VIEW_LIBS) FORCE
	$$(call stamp,)

build/$(1)/$(1).lef: build/$(1)/views.stamp
	@mkdir -p build/$(1)/logs
	@$$(call tool_env,$(1)) VIEW=lef VIEW_SOURCE=final VIEW_DIR=$$(@D) $$(OPENROAD) flow/abstract.tcl > build/$(1)/logs/views_lef.log 2>&1

build/$(1)/$(1)_%.lib: build/$(1)/views.stamp
	@mkdir -p build/$(1)/logs
	@$$(call tool_env,$(1)) VIEW=$$* VIEW_SOURCE=final VIEW_DIR=$$(@D) SDC_NO_DRIVER=1 \
	  $$(call view_lib_var,$$*)='$$($$(call view_lib_var,$$*)) $$($(1)_VIEW_LIBS_$$*)' \
	  $$(OPENROAD) flow/abstract.tcl > build/$(1)/logs/views_$$*.log 2>&1
endef
$(foreach level,$(view_levels),$(eval $(call level_views,$(level))))

# partition views for the top, one corner a session; the placement views
# come from the detailed placement, the final ones from the routed block
build/lnk_lane/place_views/abstract.stamp: build/lnk_lane/7_detail_place.odb flow/abstract.tcl flow/common.tcl $(lnk_lane_SDC_FILES) FORCE
	$(call stamp,)

build/lnk_lane/place_views/lnk_lane.lef: build/lnk_lane/place_views/abstract.stamp
	@mkdir -p build/lnk_lane/logs
	@$(call tool_env,lnk_lane) VIEW=lef VIEW_SOURCE=7_detail_place VIEW_DIR=$(@D) $(OPENROAD) flow/abstract.tcl > build/lnk_lane/logs/place_views_lef.log 2>&1

build/lnk_lane/place_views/lnk_lane_%.lib: build/lnk_lane/place_views/abstract.stamp
	@mkdir -p build/lnk_lane/logs
	@$(call tool_env,lnk_lane) VIEW=$* VIEW_SOURCE=7_detail_place VIEW_DIR=$(@D) $(OPENROAD) flow/abstract.tcl > build/lnk_lane/logs/place_views_$*.log 2>&1

FORCE:

# checks of every landing
.PHONY: ci
ci:
	bash .ci/checks.sh

# every level to GDS, then the sign-off command and the project's own checks.
# The top is synthesized while the partition is built (every later stage of
# the top reads the partition's final views), the partition's sign-off runs
# beside the top's layout, and the project's checks beside the top's
# sign-off, with the cores split between them. Each
# step runs even when another fails, and the target fails at the end. The
# sign-off runs write their figures to runs/signoff.csv.
.PHONY: signoff signoff-lane signoff-top
SIGNOFF_CHECKS := phys-checks sim-checks power-checks
SIGNOFF_LANE_JOBS := 4
SIGNOFF_TOP_JOBS := 10
# A step that fails is recorded and the others still run: the recipe's shell
# stops at a failing command (.SHELLFLAGS), so the step's status is caught
# here. Before this, the clean build's make signoff ended at the first own
# check that failed, and the later checks and the verdict never ran.
signoff_step = { step_status=0; $(MAKE) --no-print-directory $(2) $(1) > build/logs/signoff_$(word 1,$(1)).log 2>&1 \
  || step_status=$$?; echo $$step_status > build/logs/signoff_$(word 1,$(1)).status; }
signoff:
	@mkdir -p build/logs; rm -f build/logs/signoff_*.status; \
	$(call signoff_step,lane-views top-synth,-j2); \
	$(call signoff_step,signoff-lane) & $(call signoff_step,top-final); wait; \
	$(call signoff_step,signoff-top) & \
	for check in $(SIGNOFF_CHECKS); do $(call signoff_step,$$check); done; wait; \
	status=0; for step in lane-views signoff-lane top-final signoff-top $(SIGNOFF_CHECKS); do \
	  if [ "$$(cat build/logs/signoff_$$step.status 2>/dev/null)" = 0 ]; then echo "signoff step $$step: pass"; \
	  else echo "signoff step $$step: FAIL (build/logs/signoff_$$step.log)"; status=1; fi; \
	done; exit $$status

signoff-lane: build/lnk_lane/final.gds lane-views
	signoff run signoff/lnk_lane.toml -j $(SIGNOFF_LANE_JOBS) --record

signoff-top: build/lnk_top/final.gds
	signoff run signoff/lnk_top.toml -j $(SIGNOFF_TOP_JOBS) --record

# the environment of a level's tools, for a session by hand: eval "$(make -s env-lnk_top)"
env-%:
	@$(call tool_env,$*) $(call late_views,$*) CTS_ARGS='$($*_CTS_ARGS)' HOLD_MARGIN=$($*_HOLD_MARGIN) SCAN_AHEAD='$($*_SCAN_AHEAD)' bash -c 'export -p'
