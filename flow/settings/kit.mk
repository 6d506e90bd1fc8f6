# ASAP7 views, used in place from the installed platform

PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
MEMORIES := fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64

# Flops and clock buffers in LVT, logic in LVT and SLVT. The RVT views only give the
# engine's port driver and the RTL's clock gate, and are barred from use.
corner_libs = $(foreach vt,LVT SLVT,$(filter-out %250407.lib.gz,$(wildcard $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_*.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_*.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_*.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_*.lib.gz))) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
SLOW_CELL_LIBS := $(call corner_libs,SS)
FAST_CELL_LIBS := $(call corner_libs,FF)
TYPICAL_CELL_LIBS := $(call corner_libs,TT)
MEMORY_LIBS := $(foreach memory,$(MEMORIES),$(LIB_DIR)/$(memory).lib)

CELL_LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef
MEMORY_LEFS := $(foreach memory,$(MEMORIES),$(PLATFORM)/lef/$(memory).lef)

# Cells kept out: the platform's smallest sizes (routing), clock gates other than the RTL's own,
# negative-edge flops, RVT, and DFFHQx4, which has no scan twin. The router put the V1 cuts on FAx1's
# stacked input stripes closer than the deck's corner rule (V1.S.2), 887 times in one lane.
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFL* SDFL* DFFHQx4* *_ASAP7_75t_R FAx1*
SYNTH_DONT_USE := $(DONT_USE_COMMON) SDF*
LAYOUT_DONT_USE := $(DONT_USE_COMMON) DFFHQN*

# Fill and the GDS of the kit's cells; the memories have no GDS and stay empty cells
FILL_CELLS := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds
EMPTY_CELLS := fake.*

# Spare cells: one island of gates, a scan flop and a tie of each value. The kit has no 2:1 mux
# cell, so AO22 and an inverter stand in for one.
SPARE_ISLAND := TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L \
  BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L \
  AO21x1_ASAP7_75t_L OA21x2_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
SPARE_SHARE := 0.01
SPARE_REACH := 25
REVISION_TIES := 16
