# TECHNOLOGY
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_NAMES := LVT RVT SLVT
VT_TAGS := L R SL

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

cell_libs = $(foreach vt,$(VT_NAMES),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call cell_libs,SS)
TYPICAL_LIBS := $(call cell_libs,TT)
FAST_LIBS := $(call cell_libs,FF)

# SRAM MACROS
# The 256x128 shape stays out of every list that the flow reads, so that no instance of it
# can enter a netlist or a layout.
SRAM_NAMES := $(filter-out fakeram_256x128,$(basename $(notdir $(wildcard $(PLATFORM_DIR)/lef/fakeram_*.lef))))
SRAM_LEFS := $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS := $(foreach name,$(SRAM_NAMES),$(LIB_DIR)/$(name).lib)
