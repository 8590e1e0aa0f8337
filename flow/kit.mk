# ============================================================================
# kit.mk : ASAP7 views read by synthesis and layout
# ============================================================================

# The kit is read where it is installed. Nothing of it is copied here.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR  := $(PLATFORM_DIR)/lef

# ============================================================================
# Standard cells
# ============================================================================

# LVT comes first: it gives the time unit and the flops. SLVT is allowed in
# synthesis and repair, and RVT is read for the port drivers only.
VT_TAGS      := L SL R
VT_NAMES     := LVT SLVT RVT

kit_libs      = $(foreach vt,$(VT_NAMES),\
                  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

LIB_SLOW     := $(call kit_libs,SS)
LIB_TYPICAL  := $(call kit_libs,TT)
LIB_FAST     := $(call kit_libs,FF)

TECH_LEF     := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach tag,$(VT_TAGS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# ============================================================================
# SRAM macros
# ============================================================================

# The SRAMs have one typical view, which serves every corner.
MACROS       := fakeram7_256x34 fakeram7_256x32 fakeram7_128x64 fakeram7_64x28
MACRO_LIBS   := $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
MACRO_LEFS   := $(foreach macro,$(MACROS),$(KIT_LEF_DIR)/$(macro).lef)

# ============================================================================
# Layout support
# ============================================================================

KIT_TRACKS   := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
KIT_RC       := $(PLATFORM_DIR)/setRC.tcl
KIT_RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KIT_LYT      := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_GDS      := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

export PLATFORM_DIR LIB_SLOW LIB_TYPICAL LIB_FAST TECH_LEF CELL_LEFS
export MACRO_LIBS MACRO_LEFS KIT_TRACKS KIT_RC KIT_RC_RULES KIT_LYT KIT_GDS
