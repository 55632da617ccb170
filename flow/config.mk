# design
TOP := valley_tm
WINDOW_DEPTH :=
CLOCK_PERIOD_PS := 1111

# runs
# Each stage repeats exactly at a fixed thread count. Detailed routing runs
# alone and takes most of the run, so it has more threads.
THREADS := 8
ROUTE_THREADS := 12

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS := fakeram_256x64 fakeram_256x128
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# liberty by corner and threshold voltage, unpacked under build/lib
LIB_GROUPS := AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120 SEQ_%_220123
lib_files = $(foreach g,$(LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(1)_$(2)_nldm,$(g)).lib)
LIBS_SS_LVT := $(call lib_files,LVT,SS)
LIBS_SS := $(LIBS_SS_LVT) $(call lib_files,RVT,SS) $(call lib_files,SLVT,SS)
LIBS_FF := $(call lib_files,LVT,FF) $(call lib_files,RVT,FF) $(call lib_files,SLVT,FF)
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

# synthesis
ABC_SCRIPT := flow/abc.script
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L DFFLQ* DFFASRHQN* DH* DLL* DHL*
ABC_DRIVER := BUFx2_ASAP7_75t_L
ABC_LOAD := 3.898
TIEHI := TIEHIx1_ASAP7_75t_L H
TIELO := TIELOx1_ASAP7_75t_L L
MIN_BUF := BUFx2_ASAP7_75t_L A Y

# floorplan
CORE_WIDTH := 309.42
CORE_HEIGHT := 206.01
SRAM_ROW_FROM_BOTTOM := 66
LANE_CENTRE := 0.18
CAPTURE_STRIP_LENGTH := 80
SCAN_CHAINS_LANE := 4

# placement
PLACE_DENSITY := 0.65
