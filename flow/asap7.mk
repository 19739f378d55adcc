FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# LVT first: it gives the flops, ties and clock buffers
VT_TAGS := L R SL

vt_libs = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

# the ICG cells in the RTL are RVT, so the RVT libraries are read in every case
LIB_SLOW := $(call vt_libs,SS)
LIB_FAST := $(call vt_libs,FF)
LIB_TYPICAL := $(call vt_libs,TT)
DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB := $(LIB_DIR)/fakeram_256x128.lib

# DFFHQx4 has no scan twin, SDF* are placed by the scan stage and ICG* only where the RTL asks
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*

TIE_HI := TIEHIx1_ASAP7_75t_L H
TIE_LO := TIELOx1_ASAP7_75t_L L
MIN_BUFFER := BUFx2_ASAP7_75t_L A Y
TAP_CELL := TAPCELL_ASAP7_75t_L

CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
