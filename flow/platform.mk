PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# LVT is the base, RVT and SLVT are allowed
VT_LIST = LVT RVT SLVT
VT_TAGS = L R SL

TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEFS = $(LEF_DIR)/fakeram_256x64.lef

# liberty of one corner (SS, TT or FF) in every Vt
corner_libs = $(foreach vt,$(VT_LIST),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# the macro has a typical view only, which every corner reads
MACRO_LIBS = $(LIB_DIR)/fakeram_256x64.lib

LIBS_SLOW = $(call corner_libs,SS) $(MACRO_LIBS)
LIBS_TYPICAL = $(call corner_libs,TT) $(MACRO_LIBS)
LIBS_FAST = $(call corner_libs,FF) $(MACRO_LIBS)

# Only flops with a scan twin are mapped (DFFHQNx1 becomes SDFHx1 in layout), and the
# scan flops and clock gates are placed by hand. The x1p and xp sizes crowd the pins.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* \
	DFFL* DFFASRHQN* DHL* DLL* DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_SL

# layout views for the GDS merge; the macros have no layout of their own
CELL_GDS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ALLOW_EMPTY = fakeram.*

# placement and power
SITE = asap7sc7p5t
TAP_CELL = TAPCELL_ASAP7_75t_L
# each threshold voltage has its own implant, so its fillers too
FILL_CELLS = $(foreach tag,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag) \
	DECAPx1_ASAP7_75t_$(tag) DECAPx2_ASAP7_75t_$(tag) DECAPx4_ASAP7_75t_$(tag) \
	DECAPx6_ASAP7_75t_$(tag) DECAPx10_ASAP7_75t_$(tag))
