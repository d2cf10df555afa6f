# PLATFORM
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# LIBERTY BY VT AND CORNER
# $(call asap7_libs,VT,CORNER) with VT one of LVT SLVT and CORNER one of SS TT FF
asap7_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

export LIBS_LVT_SS := $(call asap7_libs,LVT,SS)
export LIBS_SLVT_SS := $(call asap7_libs,SLVT,SS)
export LIBS_LVT_TT := $(call asap7_libs,LVT,TT)
export LIBS_SLVT_TT := $(call asap7_libs,SLVT,TT)
export LIBS_LVT_FF := $(call asap7_libs,LVT,FF)
export LIBS_SLVT_FF := $(call asap7_libs,SLVT,FF)

# The SRAM macro has a single typical view, so the same file stands in at every corner.
export MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib
export MACRO_LEFS := $(LEF_DIR)/fakeregfile_128x64.lef

# LEF
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# SYNTHESIS
# Every flop maps to the DFFHQN family, whose SDFH twins take scan later. DFFHQx4 has no scan twin,
# and SDF and ICG cells enter only by instance or by the scan step.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDF*_ASAP7* ICG*_ASAP7*
export TIE_HIGH := TIEHIx1_ASAP7_75t_L H
export TIE_LOW := TIELOx1_ASAP7_75t_L L
export DRIVER_CELL := BUFx2_ASAP7_75t_L
export DRIVER_LOAD_FF := 3.9

# PLACEMENT AND ROUTING
export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE := 25
export PLATFORM_RC := $(PLATFORM_DIR)/setRC.tcl
export PLATFORM_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export LAYER_PROPERTIES := $(PLATFORM_DIR)/KLayout/asap7.lyp
export NUM_CORES := 8
