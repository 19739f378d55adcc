# these targets must not become the default goal
handoff_default_goal := $(.DEFAULT_GOAL)

HANDOFF_DIR ?= build/handoff
# the run record or release name that the manifests give, for both levels or
# one (lnk_top_HANDOFF_RUN); without it they name the run by the input hash
# of its finish stage
HANDOFF_RUN ?=

handoff_levels := lnk_lane lnk_top
handoff_corners := slow typical fast
handoff_modes := func shift

# the top's timing views read the SRAM's and the partition's views of the same corner
lnk_top_VIEW_LIBS_slow = $(lnk_top_FINAL_MACRO_LIBS_SLOW)
lnk_top_VIEW_LIBS_typical = $(SRAM_LIB) build/lnk_lane/lnk_lane_typical.lib
lnk_top_VIEW_LIBS_fast = $(lnk_top_FINAL_MACRO_LIBS_FAST)
lnk_top_VIEW_LIBS = $(sort $(foreach corner,$(handoff_corners),$(lnk_top_VIEW_LIBS_$(corner))))

# the finished layout of a level, which the hand-off reads and never rebuilds
handoff_sources = $(addprefix build/$(1)/,final.odb final.def final.v final.gds final.spef \
  $(foreach corner,$(handoff_corners),final_$(corner).spef))

handoff_set = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).lef $(1).v $(1).physical.v \
  $(foreach corner,$(handoff_corners),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(handoff_modes),$(1).$(mode).sdc))

.PHONY: handoff top-views

top-views: build/lnk_top/lnk_top.lef $(foreach corner,$(handoff_corners),build/lnk_top/lnk_top_$(corner).lib)

# A missing final database stops the hand-off, and the sub-make takes each
# one as it stands: a stale stage stamp would otherwise start the flow again
# under a target that only copies and writes views.
handoff:
	@missing=""; \
	for file in $(foreach level,$(handoff_levels),$(call handoff_sources,$(level))); do \
	  [ -f $$file ] || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then \
	  echo "handoff: no final database:$$missing"; \
	  echo "handoff: make lane-final top-final builds them"; \
	  exit 1; \
	fi
	@$(MAKE) --no-print-directory HANDOFF_FROM_FINAL=1 $(foreach level,$(handoff_levels),$(HANDOFF_DIR)/$(level)/MANIFEST.txt)
	@for level in $(handoff_levels); do cat $(HANDOFF_DIR)/$$level/MANIFEST.txt; echo; done

ifeq ($(HANDOFF_FROM_FINAL),1)
$(foreach level,$(handoff_levels),$(call handoff_sources,$(level))): ;
endif

handoff_copy = @mkdir -p $(@D); cp $< $@.part; mv $@.part $@

# written from the final database: the netlist with every physical cell and
# the supply connections, and the SDC of each mode as the flow reads it
handoff_session = @mkdir -p $(@D) build/$(1)/logs; \
	$(call tool_env,$(1)) $(call late_views,$(1)) HANDOFF_VIEW=$(2) HANDOFF_OUT=$@.part $(4) \
	  $(OPENROAD) scripts/handoff_views.tcl > build/$(1)/logs/handoff_$(3).log 2>&1 \
	  || { tail -20 build/$(1)/logs/handoff_$(3).log; exit 1; }; \
	mv $@.part $@

define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: build/$(1)/final.gds
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1).lef: build/$(1)/$(1).lef
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: build/$(1)/$(1)_%.lib
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: build/$(1)/final_%.spef
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1).v: build/$(1)/final.v
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1).physical.v: build/$(1)/final.odb scripts/handoff_views.tcl
	$$(call handoff_session,$(1),netlist,netlist)

$(HANDOFF_DIR)/$(1)/$(1).%.sdc: build/$(1)/final.odb build/$(1)/final_slow.spef build/$(1)/final_fast.spef \
    $$($(1)_SDC_FILES) $$($(1)_FINAL_MACRO_LIBS_SLOW) $$($(1)_FINAL_MACRO_LIBS_FAST) scripts/handoff_views.tcl
	$$(call handoff_session,$(1),sdc,sdc_$$*,HANDOFF_SDC=$$($(1)_SDC_$$(call handoff_mode_var,$$*)))

$(HANDOFF_DIR)/$(1)/MANIFEST.txt: $(call handoff_set,$(1)) scripts/handoff_manifest.py
	@$$(PYTHON) scripts/handoff_manifest.py --level $(1) --run '$$(or $$($(1)_HANDOFF_RUN),$$(HANDOFF_RUN))' \
	  --database build/$(1)/final.odb --stamp build/$(1)/finish.stamp --out $$@ $(call handoff_set,$(1))
endef

handoff_mode_var = $(subst func,FUNC,$(subst shift,SHIFT,$(1)))

$(foreach level,$(handoff_levels),$(eval $(call handoff_level,$(level))))

.DEFAULT_GOAL := $(handoff_default_goal)
