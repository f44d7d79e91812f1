# ----------------------------------------------------------------------
# platform.mk  ASAP7 views used by every stage
# ----------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Threshold flavours, the first gives flops, ties and clock buffers
VT_FLAVOURS  := LVT RVT SLVT
vt_tag        = $(patsubst %VT,%,$(1))

MACRO_MASTERS := fakeregfile_128x64 fakeram_256x64

# Liberty by corner, macros last (their files are in ns and pF)
corner_libs = $(foreach vt,$(VT_FLAVOURS), \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
              $(foreach m,$(MACRO_MASTERS),$(LIB_DIR)/$(m).lib)

SLOW_LIBS    := $(call corner_libs,SS)
FAST_LIBS    := $(call corner_libs,FF)

TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LEFS   := $(foreach m,$(MACRO_MASTERS),$(LEF_DIR)/$(m).lef)

# Cell layouts; the SRAMs have none and stay black boxes
CELL_GDS     := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
PYTHON_EXE   ?= python3

# Cells kept out of synthesis and repair: the platform's thin and
# fractional drives, and DFFHQx4, which has no scan twin
DONT_USE     := DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*

export PLATFORM_DIR SLOW_LIBS FAST_LIBS TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE MACRO_MASTERS
