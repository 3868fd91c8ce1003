# ----------------------------------------------------------------------------
# config.mk  Flow settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design and build
# ----------------------------------------------------------------------------

export DESIGN_NAME            ?= mpv
export BUILD_DIR              ?= build/mpv
export STACK_DIR              ?= build/stack
export NUM_THREADS            ?= 8
export FLOW_HOME              ?= /opt/orfs/flow
export PLATFORM_DIR           ?= $(FLOW_HOME)/platforms/asap7

export LOG_DIR                =  $(BUILD_DIR)/logs
export REPORT_DIR             =  $(BUILD_DIR)/reports

# RTL from design.json, else the package first and then rtl/
DESIGN_JSON                   =  design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
export RTL_FILES              ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
else
export RTL_FILES              ?= rtl/mpv_pkg.sv $(filter-out rtl/mpv_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# ----------------------------------------------------------------------------
# Stack
# ----------------------------------------------------------------------------

LEF_DIR                       =  $(PLATFORM_DIR)/lef
LIB_DIR                       =  $(PLATFORM_DIR)/lib/NLDM

export KIT_TECH_LEF           =  $(LEF_DIR)/asap7_tech_1x_201209.lef
export KIT_TRACKS_TCL         =  $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export KIT_RC_TCL             =  $(PLATFORM_DIR)/setRC.tcl

export TECH_LEF               =  $(STACK_DIR)/asap7_tech_7m.lef
export TRACKS_TCL             =  $(STACK_DIR)/make_tracks.tcl
export RC_TCL                 =  $(STACK_DIR)/setRC.tcl

export MIN_ROUTING_LAYER      =  M2
export MAX_ROUTING_LAYER      =  M7
export MIN_CLK_ROUTING_LAYER  =  M4

# Rows of the core, fixed at RTL freeze: die 287.28 x 143.64 um
export CORE_ROWS              =  516

# ----------------------------------------------------------------------------
# Cells, macros and corners
# ----------------------------------------------------------------------------

# LVT comes first and gives flops and clock buffers. SLVT is there for timing
# repair. RVT is loaded because the clock gate wrapper instantiates
# ICGx1_ASAP7_75t_R, the one flavour that the kit gives a Verilog model, and
# the port driver of the limits is BUFx4_ASAP7_75t_R.
export VT_LIST                =  LVT SLVT RVT
export SYNTH_VT               =  LVT

vt_tag                        =  $(patsubst %VT,%,$(1))
cell_lefs                     =  $(foreach vt,$(1),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
cell_libs                     =  $(foreach vt,$(2), \
                                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export MACROS                 =  fakeram_256x128 fakeram7_256x32 fakeram7_64x256
export SC_LEFS                =  $(call cell_lefs,$(VT_LIST))
export MACRO_LEFS             =  $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
export LEF_FILES              =  $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)
export SITE                   =  asap7sc7p5t

# The macros have a typical view only, used at every corner with a 10% derate
# in the SDC. Cell Liberty goes first so that sessions take its ps and fF.
export MACRO_LIBS             =  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export LIB_SLOW               =  $(strip $(call cell_libs,SS,$(VT_LIST)) $(MACRO_LIBS))
export LIB_TYPICAL            =  $(strip $(call cell_libs,TT,$(VT_LIST)) $(MACRO_LIBS))
export LIB_FAST               =  $(strip $(call cell_libs,FF,$(VT_LIST)) $(MACRO_LIBS))

export TIEHI_CELL             =  TIEHIx1_ASAP7_75t_L
export TIELO_CELL             =  TIELOx1_ASAP7_75t_L
export BUFFER_CELL            =  BUFx2_ASAP7_75t_L
export TAP_CELL               =  TAPCELL_ASAP7_75t_L
export HOLD_BUFFER_CELL       =  BUFx2_ASAP7_75t_L

# DFFHQx4 has no scan twin, and scan flops and clock gates come later
export DONT_USE_CELLS         =  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Scan flop sizes that placement and routing repair may choose; empty keeps
# every scan flop at the size that scan insertion gives. With none, 1,259
# wire and slew buffers stood behind x1 scan flops (release 1.2, run S11.1).
# SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L with driver
# sizing took placement repair from 3,409 to 1,276 buffers (run S12.3), but
# no build with them has closed (runs S12.4, S12.6): off.
export REPAIR_FLOP_CELLS      ?=

# Ahead of placement repair, the driver of each net over this slew (ps)
# tries its larger sizes (flow/drive_size.tcl); empty leaves every driver.
# 288 sized 676 of 1,094 drivers (run S12.3) and cost 1.3 mW of clock-tree
# stage power estimate (run S12.4); off until a build with it closes.
export DRIVE_SIZE_SLEW_PS     ?=

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

export SDC_FUNC               =  constraints/mpv_func.sdc
export SDC_SHIFT              =  constraints/mpv_shift.sdc
export SDC_FILES              =  $(SDC_FUNC) $(SDC_SHIFT)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Maps at the slow corner. The delay target is the core period less setup
# uncertainty, flop overhead and the 5% late derate.
export SYNTH_LIBS             =  $(strip $(call cell_libs,SS,$(SYNTH_VT)))
export SYNTH_LIB_CELLS        =  $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIBS)
export ABC_DELAY_PS           =  780
export ABC_DRIVER_CELL        =  BUFx2_ASAP7_75t_L
export ABC_LOAD_FF            =  3.9

# Only the scan-capable QN flops are left to the flop mapper
export SYNTH_FLOP_DONT_USE    =  DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*

export SYNTH_NETLIST          =  $(BUILD_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Leaf buffer of the register trees; the trunk is BUFx12 (flow/cts.tcl).
# BUFx6f saved 2.2 mW of clock power on the routed design (run S11.4), but
# that build, with the XOR sizes below, left setup at -5.3 ps after five
# ECO rounds in the ingress, where the capture clock came 71 ps early; the
# release's BUFx12 stays until a build with BUFx6f closes.
export CTS_LEAF_BUFFER        ?= BUFx12_ASAP7_75t_L

# XOR gates with more slack than this after the tree take the xp5 size
# (flow/post_cts.tcl); empty leaves every size. 150 saved 4.5 mW on the
# routed design, but the ring's routed inter-stage nets took the slack
# that the placement estimate showed (-238.8 ps on 399 endpoints after
# detailed route, run S11.4), so it is off until the threshold is taken on
# routed parasitics.
export XOR_DOWNSIZE_SLACK_PS  ?=

# XOR gates with more slack than this on global-route parasitics take the
# xp5 size at the end of that stage (flow/route_global.tcl); any so sized
# that then reads under XOR_GR_KEEP_PS goes back to x2. Empty leaves every
# size. 100 sized 14,271 gates with setup unchanged at global route (run
# S12.6), but that build's ECO rounds did not close setup: off.
export XOR_GR_SLACK_PS        ?=
export XOR_GR_KEEP_PS         ?= 40

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global route on the clocked design runs up to 30 congestion iterations
# (it stops early once the overflow is gone). The detailed router runs
# until it converges (DROUTE_END_ITER empty): on the grid of commit 13b1b01
# it reached no violation in its tenth pass, 46 minutes at 6 threads (trial
# S4.9), where passes 0 to 2 had left 6,671 (run S4.7). A number stops it
# after that many passes.
export GROUTE_ITERATIONS      ?= 30
export GROUTE_SETUP_MARGIN    ?= 10
export DROUTE_END_ITER        ?=

# Routed ECO: setup and hold margins of its repair on extracted parasitics
export ECO_SETUP_MARGIN       ?= 10
export ECO_HOLD_MARGIN        ?= 5
