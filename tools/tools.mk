# Tools of the flow and their own options; the rest of the build names only these variables

THREADS   = 8

# synthesis
SYNTH_EXE := $(shell command -v gatesyn)
SYNTH      = $(SYNTH_EXE)
SYNTH_TCL  = tools/synth.tcl

# place and route, with OpenROAD's command line
PNR_EXE   := $(shell command -v laypnr)
PNR        = $(PNR_EXE) -exit -no_init -no_splash -threads $(THREADS)

# the tree builder's own bounds: skew over all sinks, and slew at register clock pins (ps)
CTS_BOUNDS = -max_skew 50 -max_slew 60
# The portrait derivative's tree also bounds the span of a leaf cluster at 60 um. With the builder's
# own span its free-running part (from the root to the clock gates and the ungated registers) took 408
# cells against 205 in the landscape block, most of them single-fanout cells that pad the nearer sinks
# to the latency of the taller core, and its idle power rose to 15.40% of full load (trial p25-4);
# with 60 um the tree has 712 cells against 993 and its free-running part 142.
CTS_BOUNDS_portrait = $(CTS_BOUNDS) -sink_clustering_max_diameter 60

# repair on extracted wires after detailed routing, a command of the place and route tool's own
ROUTE_REPAIR_TCL = tools/repair_route.tcl

# router's check of the final database, fill cells included
ROUTE_CHECK_TCL = tools/check_routes.tcl

# figures that the place and route tool's step logs give
LOG_FIGURES_TCL = tools/log_figures.tcl

# equivalence
EQUIV_EXE := $(shell command -v eqcheck)
EQUIV      = tools/eqcheck.sh

# simulator: four-state, netlists without their specify blocks
SIM_EXE := $(shell command -v poppy)
SIM      = $(SIM_EXE) sim -nospecify
