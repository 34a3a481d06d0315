# Topix-MCW layout flow settings, read by OpenROAD-flow-scripts (make DESIGN_CONFIG=flow/config.mk)
PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
include $(PROJECT_ROOT)/tools/tools.mk

export DESIGN_NAME     = topix_mcw
export PLATFORM        = asap7
# the speed grade's build folder (flow/grades.mk); the platform copy is shared
MCW_BUILD             ?= build
export PLATFORM_DIR    = $(PROJECT_ROOT)/build/platform/asap7
export WORK_HOME       = $(PROJECT_ROOT)/$(MCW_BUILD)/flow
export OPENROAD_EXE   := $(PNR_EXE)
export NUM_CORES       = $(THREADS)

# synthesis, done outside the flow at the slow corner
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/$(MCW_BUILD)/synth/topix_mcw.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/layout.sdc
# LVT first (flops and clock buffers), then RVT, and SLVT where the grade's last stage may use it
FLOW_VTS                  ?= LVT RVT
export ASAP7_USE_VT        = $(FLOW_VTS)
# fill and decap in each flavor that the grade loads, in the platform's order; the filler placement
# matches each gap to its neighbours' flavor
FILL_FLAVORS              = $(patsubst %VT,%,$(FLOW_VTS))
override export FILL_CELLS = $(foreach vt,$(FILL_FLAVORS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                               DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                               DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
export CORNER              = WC

# macros (typical views only)
MACROS                  = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS  = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY  = fake.*

# timing corners of every stage, the macros' typical views in both
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan: outline derived from the synthesized area, pins by interface
include $(WORK_HOME)/outline.mk
export IO_CONSTRAINTS      = $(PROJECT_ROOT)/flow/pins.tcl
export PRE_FLOORPLAN_TCL   = $(PROJECT_ROOT)/flow/pre_floorplan.tcl
export IO_PLACER_H         = M4 M6
export IO_PLACER_V         = M5 M7
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# macros, keep-outs, taps and grid
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn.tcl
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/layer_rc.tcl

# scan: swap after the taps; after the first global placement the spare groups, then the stitching
export POST_TAPCELL_TCL              = $(PROJECT_ROOT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/place_skip_io.tcl
# the APB spare group moves beside the register unit once the pins are placed
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_ROOT)/flow/spares_apb.tcl

# placement
# The 1.2 GHz grade places at 0.60: at 0.62 release 2.4's first placement of it (trial p24) left a
# hot spot in the read arbiter beside the link macros that every global route, a fresh one too, ended
# one or two tracks over; at 0.60 (trial t2-dens) the global route ends with no overflow and 5 ps
# less setup miss.
export PLACE_DENSITY       = $(if $(filter 1g2,$(GRADE)),0.60,0.62)
# The 1.2 GHz grade's global placer also pads each cell by a site on either side, which spreads the
# arbiter's many small gates more than the register-heavy units. With release 2.6's arbiter the hot
# spot beside the link macros ended one track over at density 0.60 and 0.58 alike (trials t26-1,
# t26-2, t26-4 and t26-5a); padded, the global route ends with none (trial t26-5).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = $(if $(filter 1g2,$(GRADE)),1,0)
export POST_RESIZE_TCL     = $(PROJECT_ROOT)/flow/repair_place.tcl
export SKIP_REPORT_METRICS = 1

# clock tree, then repair at both corners against the built tree
# the tree builder's bounds of the layout (tools/tools.mk): the portrait derivative's own, else the block's
export CTS_ARGS               = $(or $(CTS_BOUNDS_$(GRADE)),$(CTS_BOUNDS))
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/repair_cts.tcl
# The flow no longer passes SDC_FILE to these stages, so the hooks read the constraints under names
# of their own.
export TIMING_SDC             = $(PROJECT_ROOT)/constraints/layout.sdc
export SHIFT_SDC              = $(PROJECT_ROOT)/constraints/shift.sdc
export SETUP_SLACK_MARGIN     = 20
export HOLD_SLACK_MARGIN      = 10

# global route, with repair at both corners in both modes
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 50 -verbose

# detailed route on the global route's layers, then repair on extracted wires
export PRE_DETAIL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/dont_use.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/$(ROUTE_REPAIR_TCL)
