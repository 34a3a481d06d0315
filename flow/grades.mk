# Layouts of the block, built from one RTL, each selected by GRADE: the speed grades 1g0 (1.0 GHz, the
# default) and 1g2 (1.2 GHz) of the landscape block, and portrait, the 1.0 GHz derivative in a 1:1.4
# north-south outline (Topix-MCW specification, Portrait derivative). The core clock's period is the
# only difference in the constraints: constraints/func.sdc reads it from CORE_PERIOD_PS. The outline is
# the other difference of the derivative: the flow's scripts take its choices from the outline's
# shape. Each layout has its own build folder, synthesis, layout and sign-off configuration; the
# platform copy is shared.
GRADES = 1g0 1g2 portrait
GRADE ?= 1g0
ifeq ($(filter $(GRADE),$(GRADES)),)
  $(error GRADE=$(GRADE) is not a layout of this block ($(GRADES)))
endif

CORE_PERIOD_PS_1g0      = 1000
CORE_PERIOD_PS_1g2      = 833
CORE_PERIOD_PS_portrait = 1000
GRADE_BUILD_1g0         = build
GRADE_BUILD_1g2         = build/1g2
GRADE_BUILD_portrait    = build/portrait
SIGNOFF_NAME_1g0        = topix_mcw
SIGNOFF_NAME_1g2        = topix_mcw_1g2
SIGNOFF_NAME_portrait   = topix_mcw_portrait
# the fixed outline of each layout, and its shape for the floorplan check
OUTLINE_MK_1g0          = flow/outline.mk
OUTLINE_MK_1g2          = flow/outline.mk
OUTLINE_MK_portrait     = flow/outline_portrait.mk
SHAPE_1g0               = landscape
SHAPE_1g2               = landscape
SHAPE_portrait          = portrait
# hold kept by the repair after detailed routing (ps; tools/repair_route.tcl)
ROUTE_HOLD_MARGIN_1g0      = 14
ROUTE_HOLD_MARGIN_1g2      = 14
ROUTE_HOLD_MARGIN_portrait = 16
# slew buffers kept as built through that repair (flow/dont_use.tcl)
ROUTE_KEEP_SLEW_BUFFERS_1g0      = 0
ROUTE_KEEP_SLEW_BUFFERS_1g2      = 1
ROUTE_KEEP_SLEW_BUFFERS_portrait = 0

# Threshold flavors. Synthesis and the flow's repairs use LVT and RVT in both grades; the last stage
# before the final report (flow/vt_swap.tcl) moves cells of paths short of their margin a flavor
# faster, and in the 1.2 GHz grade that may reach SLVT, whose libraries the grade's flow then loads.
FLOW_VTS_1g0          = LVT RVT
FLOW_VTS_1g2          = LVT RVT SLVT
FLOW_VTS_portrait     = LVT RVT
SWAP_FLAVORS_1g0      = R L
SWAP_FLAVORS_1g2      = R L SL
SWAP_FLAVORS_portrait = R L

# the flow's hooks, the constraints and the scripts read these from the environment
export GRADE
export CORE_PERIOD_PS = $(CORE_PERIOD_PS_$(GRADE))
export CORE_PERIOD_NS = $(shell awk 'BEGIN { printf "%g", $(CORE_PERIOD_PS) / 1000 }')
export MCW_BUILD      = $(GRADE_BUILD_$(GRADE))
export SHAPE          = $(SHAPE_$(GRADE))
OUTLINE_MK            = $(OUTLINE_MK_$(GRADE))
export ROUTE_HOLD_MARGIN = $(ROUTE_HOLD_MARGIN_$(GRADE))
export ROUTE_KEEP_SLEW_BUFFERS = $(ROUTE_KEEP_SLEW_BUFFERS_$(GRADE))
# the layout's configuration
SIGNOFF_NAME          = $(SIGNOFF_NAME_$(GRADE))$(LAYOUT_TAG)
export FLOW_VTS       = $(FLOW_VTS_$(GRADE))
SWAP_FLAVORS          = $(SWAP_FLAVORS_$(GRADE))
SIGNOFF_CONFIG        = signoff/$(SIGNOFF_NAME).toml
