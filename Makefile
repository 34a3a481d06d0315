# Topix-MCW build: platform copy, synthesis and the layout flow to GDS
include tools/tools.mk
include flow/grades.mk

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all setup synth synth-units floorplan place timing-place equivalence check-floorplan FORCE \
        report-place cts grt route vt-swap final gds picture layout equivalence-final

# Each speed grade builds in its own folder (flow/grades.mk); the platform copy is shared.
BUILD     = $(MCW_BUILD)
PLATFORM  = build/platform/asap7
PLATFORM_STAMP = build/stamps/platform.hash
SYNTH_DIR = $(BUILD)/synth
FLOW      = $(BUILD)/flow
STAMPS    = $(BUILD)/stamps
RESULTS   = $(FLOW)/results/asap7/topix_mcw/base
NETLIST   = $(SYNTH_DIR)/topix_mcw.v

RTL ?= $(wildcard rtl/*.sv)

# The layout that the own checks and the sign-off read: the grade's release layout (base). A later
# metal-only change would add its own layout name here, with its RTL, synthesis and configuration.
LAYOUT     ?= base
ifneq ($(LAYOUT),base)
  $(error LAYOUT=$(LAYOUT): the only layout of this release is base)
endif
FINAL       = $(FLOW)/results/asap7/topix_mcw/$(LAYOUT)
LAYOUT_TAG  =
OWN_RTL     = $(RTL)
OWN_STAGES  = $(SYNTH_DIR)/stages
OWN_TAG     = 6_final

# The platform sets its own list of barred cells, so the flow's list goes on make's command line:
# flops without a scan twin stay barred after the scan swap, as in synthesis.
# SLVT is left to the stages from the clock tree on in a grade that loads it.
# The clock gates of the DC family take about 85 to 95 ps of enable setup at SS, against 45 to 55 ps
# for ICGx2 to ICGx5, and a clock gate whose enable comes from a pin cannot give that away.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDFL* DHL* DLL* ICGx*DC_ASAP7* \
           $(if $(filter SLVT,$(FLOW_VTS)),*_ASAP7_75t_SL)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       DONT_USE_CELLS="$(DONT_USE)"

# Hold repair from the clock tree on needs the HB delay cells, which the pattern *xp* bars. In a
# grade that loads SLVT the repairs from the clock tree on may take it too: release 2.6's arbiter
# adds a gate level to the link hop, and at 833 ps the repairs without SLVT left the global route
# 55 to 66 ps short and one to six tracks over in the arbiter beside the link macros (trials t26-1
# to t26-3), where they had buffered and sized up its cells.
DONT_USE_LATE = $(filter-out *xp*_ASAP7* *_ASAP7_75t_SL,$(DONT_USE)) \
                $(foreach first,A F HA I M N O X,$(first)*xp*_ASAP7*)
ORFS_LATE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
            DONT_USE_CELLS="$(DONT_USE_LATE)"

# the flow's libraries at one corner (SS, FF or TT), macros last
corner_libs = $(foreach vt,$(FLOW_VTS),$(foreach file,AO_$(vt)_$(1)_nldm_211120.lib.gz \
                INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
                SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz, \
                $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(file))) \
              $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM)/lib/NLDM/$(macro).lib)
SLOW_LIBS    = $(call corner_libs,SS)
FAST_LIBS    = $(call corner_libs,FF)
TYPICAL_LIBS = $(call corner_libs,TT)

all: place timing-place check-floorplan equivalence

# A stage is redone when the content of its inputs changes, not their dates: each stamp holds a
# hash of the inputs and the settings, the grade's core period among them, and is rewritten only when
# that hash changes. The hash is written to a file of the process's own first, since both grades'
# builds, side by side, check the shared platform stamp.
define stamp
	@mkdir -p $(@D)
	@tmp=$@.new.$$$$; { sha256sum $(1); printf '%s\n' '$(2)' 'CORE_PERIOD_PS=$(CORE_PERIOD_PS)'; } | sha256sum > $$tmp; \
	if cmp -s $$tmp $@; then rm -f $$tmp; else mv -f $$tmp $@; echo "inputs of $(@F) changed"; fi
endef

# platform copy without the withdrawn macro
setup: $(PLATFORM)/.copied

$(PLATFORM_STAMP): FORCE
	@mkdir -p $(@D)
	@tmp=$@.new.$$$$; { find $(FLOW_HOME)/platforms/asap7 -type f -print0 | sort -z | xargs -0 sha256sum; \
	   sha256sum flow/setup_platform.sh; } | sed 's|$(FLOW_HOME)||' | sha256sum > $$tmp; \
	if cmp -s $$tmp $@; then rm -f $$tmp; else mv -f $$tmp $@; echo "inputs of $(@F) changed"; fi

$(PLATFORM)/.copied: $(PLATFORM_STAMP)
	flow/setup_platform.sh $(PLATFORM)
	touch $@

# synthesis at the slow corner
synth: $(NETLIST)

$(STAMPS)/synth.hash: $(PLATFORM)/.copied FORCE
	$(call stamp,$(RTL) $(SYNTH_TCL) constraints/func.sdc constraints/layout.sdc tools/tools.mk \
	  $(PLATFORM_STAMP),RTL=$(RTL))

$(NETLIST): $(STAMPS)/synth.hash
	test -x "$(SYNTH_EXE)" || { echo "error: the synthesis tool is not installed" >&2; exit 1; }
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	THREADS=$(THREADS) $(SYNTH) $(SYNTH_TCL) $(PLATFORM) $(SYNTH_DIR) constraints/layout.sdc $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log

# cells of each unit, from a build that keeps the units apart
synth-units: $(SYNTH_DIR)/units/units.txt
	cat $<

$(SYNTH_DIR)/units/units.txt: $(NETLIST) tools/synth_units.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	THREADS=$(THREADS) $(SYNTH) tools/synth_units.tcl $(PLATFORM) $(@D) constraints/layout.sdc $(RTL) > $(@D)/synth.log 2>&1

# outline, floorplan, macros, taps, scan swap and power grid
floorplan: $(RESULTS)/2_floorplan.odb

# The outline is fixed at RTL freeze: flow/outline.mk is the one that flow/outline.tcl derived then,
# and make outline derives it again from the current netlist to compare. The portrait derivative's
# outline, flow/outline_portrait.mk, is fixed by its slot (Topix-MCW specification, Portrait
# derivative).
$(FLOW)/outline.mk: $(OUTLINE_MK)
	mkdir -p $(@D)
	cp $< $@

.PHONY: outline
outline: $(NETLIST) flow/outline.tcl
	mkdir -p $(FLOW)
	tclsh flow/outline.tcl $(NETLIST) $(PLATFORM) $(FLOW)/outline_derived.mk \
	  $(if $(filter portrait,$(SHAPE)),$(OUTLINE_MK)) | tee $(FLOW)/outline.txt
	@if diff -I '^#' $(OUTLINE_MK) $(FLOW)/outline_derived.mk > /dev/null; then \
	  echo "the netlist gives the frozen outline"; \
	else \
	  echo "the netlist gives another outline than the frozen one:"; diff -I '^#' $(OUTLINE_MK) $(FLOW)/outline_derived.mk || true; \
	fi

$(STAMPS)/floorplan.hash: $(NETLIST) $(FLOW)/outline.mk FORCE
	$(call stamp,$(NETLIST) $(FLOW)/outline.mk constraints/func.sdc constraints/layout.sdc \
	  flow/config.mk flow/dont_use.tcl flow/pre_floorplan.tcl flow/pins.tcl flow/macros.tcl flow/data_block.tcl flow/pdn.tcl \
	  flow/layer_rc.tcl flow/scan_swap.tcl tools/tools.mk $(PLATFORM_STAMP),DONT_USE=$(DONT_USE))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	test -x "$(PNR_EXE)" || { echo "error: the place and route tool is not installed" >&2; exit 1; }
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/layout.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	ODB=$@ DEF=$(RESULTS)/2_floorplan.def $(PNR) flow/export.tcl > $(FLOW)/export_floorplan.log

# global placement, scan stitching, pins, repair and detailed placement
place: $(RESULTS)/3_place.odb

$(STAMPS)/place.hash: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/config.mk flow/pins.tcl \
	  flow/place_skip_io.tcl flow/spares.tcl flow/spares_apb.tcl flow/spare_mix.tcl flow/scan_stitch.tcl flow/repair_place.tcl tools/tools.mk,DONT_USE=$(DONT_USE))

$(RESULTS)/3_place.odb: $(STAMPS)/place.hash
	$(ORFS) do-place
	ODB=$@ DEF=$(RESULTS)/3_place.def NETLIST=$(RESULTS)/3_place.v $(PNR) flow/export.tcl > $(FLOW)/export_place.log

# placed timing at the slow corner, functional mode
timing-place: $(FLOW)/reports/timing_place.txt
	head -6 $<

$(STAMPS)/timing_place.hash: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(RESULTS)/3_place.odb constraints/func.sdc flow/report_timing.tcl flow/layer_rc.tcl \
	  tools/tools.mk,)

$(FLOW)/reports/timing_place.txt: $(STAMPS)/timing_place.hash
	mkdir -p $(@D)
	LIBS="$(SLOW_LIBS)" ODB=$(RESULTS)/3_place.odb SDC=constraints/func.sdc PLATFORM_DIR=$(PLATFORM) \
	  REPORT=$@ $(PNR) flow/report_timing.tcl > $(FLOW)/reports/timing_place.log

# Figures of a stage in both modes: $(call report_stage,STAGE,ODB,PARASITICS,LOGS)
define report_stage
	@mkdir -p $(FLOW)/reports
	@echo "stage report $(1)"
	@for mode in func shift; do \
	  STAGE=$(1) ODB=$(2) SDC=constraints/$$mode.sdc PARASITICS=$(3) LOGS="$(4)" PLATFORM_DIR=$(PLATFORM) \
	  LOG_FIGURES_TCL=$(LOG_FIGURES_TCL) \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" TYPICAL_LIBS="$(TYPICAL_LIBS)" \
	  REPORT=$(FLOW)/reports/$(1)_$$mode.txt $(PNR) flow/report_stage.tcl > $(FLOW)/reports/$(1)_$$mode.log; \
	done
	@cat $(FLOW)/reports/$(1)_func.txt
endef
LOGS = $(FLOW)/logs/asap7/topix_mcw/base

# placement figures, ideal clocks
report-place: $(FLOW)/reports/place_func.txt

$(FLOW)/reports/place_func.txt: $(RESULTS)/3_place.odb flow/report_stage.tcl $(LOG_FIGURES_TCL)
	$(call report_stage,place,$<,placement,$(wildcard $(LOGS)/3_*.log))

# clock tree, then setup and hold repair at both corners
cts: $(RESULTS)/4_cts.odb $(FLOW)/reports/cts_func.txt

$(STAMPS)/cts.hash: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc flow/config.mk flow/layer_rc.tcl \
	  flow/repair_cts.tcl flow/modes.tcl constraints/layout.sdc constraints/func.sdc constraints/shift.sdc \
	  tools/tools.mk,DONT_USE=$(DONT_USE_LATE))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash
	$(ORFS_LATE) do-cts

$(FLOW)/reports/cts_func.txt: $(RESULTS)/4_cts.odb flow/report_stage.tcl $(LOG_FIGURES_TCL)
	$(call report_stage,cts,$<,placement,$(LOGS)/4_1_cts.log)

# global route, repair on its wires
grt: $(RESULTS)/5_1_grt.odb $(FLOW)/reports/grt_func.txt

$(STAMPS)/grt.hash: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/config.mk flow/layer_rc.tcl flow/global_route.tcl flow/modes.tcl \
	  constraints/layout.sdc constraints/func.sdc constraints/shift.sdc tools/tools.mk,DONT_USE=$(DONT_USE_LATE))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.hash
	$(ORFS_LATE) do-5_1_grt

$(FLOW)/reports/grt_func.txt: $(RESULTS)/5_1_grt.odb flow/report_stage.tcl $(LOG_FIGURES_TCL)
	$(call report_stage,grt,$<,global_routing,$(LOGS)/5_1_grt.log)

# detailed route and filler cells, only from a global route without overflow and near its timing
# Release 2.2's 1.2 GHz global route came in at -50.3 ps, which the route repair and the threshold
# stage closed to +11.5 ps (trial t22-1), so the bar is -60 ps.
ROUTE_LEAST_WNS = -60
route: $(RESULTS)/5_route.odb $(FLOW)/reports/route_func.txt

$(STAMPS)/route.hash: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc flow/config.mk flow/dont_use.tcl $(ROUTE_REPAIR_TCL) flow/modes.tcl \
	  flow/layer_rc.tcl constraints/layout.sdc constraints/func.sdc constraints/shift.sdc tools/tools.mk,DONT_USE=$(DONT_USE_LATE) ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) ROUTE_KEEP_SLEW_BUFFERS=$(ROUTE_KEEP_SLEW_BUFFERS))

$(RESULTS)/5_2_route_repaired.odb: $(STAMPS)/route.hash | $(FLOW)/reports/grt_func.txt
	awk -v least=$(ROUTE_LEAST_WNS) '/^overflow/ { seen = 1; if ($$2 != 0) bad = 1 } \
	  /^slow/ { if ($$4 < least) bad = 1 } END { exit bad || !seen }' $(FLOW)/reports/grt_func.txt || \
	  { echo "error: the global route overflows or misses setup by more than $(ROUTE_LEAST_WNS) ps" >&2; exit 1; }
	$(ORFS_LATE) do-5_2_route
	mv $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_repaired.odb

# Threshold closure on the routed database (flow/vt_swap.tcl): cells of paths short of their margin
# move a flavor faster, judged with extracted wires and the budgets that sign-off reads. Flavors share
# footprint and pins, so the routes stay as they are. It comes before the filler cells, which follow
# their neighbours' flavor, and writes the database that the fill step reads.
VT_SETUP_MARGIN = 10
VT_PORT_MARGIN  = 30
VT_HOLD_MARGIN  = 10
VT_HOLD_ROOM    = 25
VT_ROUNDS       = 12
VT_SETTINGS     = FLAVORS="$(SWAP_FLAVORS)" SETUP_MARGIN=$(VT_SETUP_MARGIN) PORT_MARGIN=$(VT_PORT_MARGIN) \
                  HOLD_MARGIN=$(VT_HOLD_MARGIN) HOLD_ROOM=$(VT_HOLD_ROOM) ROUNDS=$(VT_ROUNDS)
vt-swap: $(RESULTS)/5_route.odb

# Then the port paths short of the hand-off views' setup bound (flow/port_paths.tcl): cells of
# such a path move a flavor faster where the port keeps its hold. At the inputs the margin covers the
# 41 to 48 ps by which the views' own model reads less setup than this bound (release 2.1, 1.2 GHz
# grade). At the outputs the model reads 1.7 to 2.4 ps more (release 2.2, 1.2 GHz grade), and the
# margin keeps a few ps above the check's zero.
PORT_INPUTS        = in_* req_* clr_* desc_* paddr* psel penable pwrite pwdata*
PORT_OUTPUTS       = rd_* in_ready req_credit* clr_ready desc_* prdata* pready pslverr
PORT_SETUP_MARGIN  = 50
PORT_OUTPUT_MARGIN = 2
PORT_HOLD_MARGIN   = 12
PORT_MOVES         = 4
PORT_SETTINGS      = PORTS="$(PORT_INPUTS)" FLAVORS="$(SWAP_FLAVORS)" SETUP_MARGIN=$(PORT_SETUP_MARGIN) \
                     HOLD_MARGIN=$(PORT_HOLD_MARGIN) MOVES=$(PORT_MOVES) OUTPUTS="$(PORT_OUTPUTS)" \
                     OUTPUT_MARGIN=$(PORT_OUTPUT_MARGIN)

$(STAMPS)/vt_swap.hash: $(RESULTS)/5_2_route_repaired.odb FORCE
	$(call stamp,$(RESULTS)/5_2_route_repaired.odb flow/config.mk flow/vt_swap.tcl flow/port_paths.tcl flow/layer_rc.tcl \
	  constraints/func.sdc tools/tools.mk $(PLATFORM_STAMP),$(VT_SETTINGS) $(PORT_SETTINGS) LIBS=$(SLOW_LIBS) $(FAST_LIBS))

$(RESULTS)/5_route.odb: $(STAMPS)/vt_swap.hash
	mkdir -p $(FLOW)/reports
	$(VT_SETTINGS) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM) \
	  ODB=$(RESULTS)/5_2_route_repaired.odb OUT=$(RESULTS)/5_2_route_vt.odb REPORT=$(FLOW)/reports/vt_swap.txt \
	  TIMING_SDC=constraints/func.sdc $(PNR) flow/vt_swap.tcl > $(LOGS)/5_2_vt_swap.log
	$(PORT_SETTINGS) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM) \
	  ODB=$(RESULTS)/5_2_route_vt.odb OUT=$(RESULTS)/5_2_route.odb REPORT=$(FLOW)/reports/port_paths.txt \
	  TIMING_SDC=constraints/func.sdc $(PNR) flow/port_paths.tcl > $(LOGS)/5_2_port_paths.log
	$(ORFS_LATE) do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW)/reports/route_func.txt: $(RESULTS)/5_route.odb flow/report_stage.tcl $(LOG_FIGURES_TCL)
	$(call report_stage,route,$<,extract,$(LOGS)/5_2_route.log $(LOGS)/5_2_vt_swap.log $(LOGS)/5_2_port_paths.log $(LOGS)/5_3_fillcell.log)

# final database, DEF and netlist, extracted parasitics
final: $(RESULTS)/6_final.odb $(FLOW)/reports/final_func.txt

$(STAMPS)/final.hash: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/config.mk flow/layer_rc.tcl tools/tools.mk,)

$(RESULTS)/6_final.odb: $(STAMPS)/final.hash
	$(ORFS_LATE) do-finish

$(FLOW)/reports/final_func.txt: $(RESULTS)/6_final.odb flow/report_stage.tcl $(LOG_FIGURES_TCL) $(ROUTE_CHECK_TCL) \
  scripts/check_drc_report.sh
	$(call report_stage,final,$<,$(RESULTS)/6_final.spef,$(LOGS)/6_1_fill.log $(LOGS)/6_report.log)
	ODB=$< REPORT=$(FLOW)/reports/final_drc.rpt $(PNR) $(ROUTE_CHECK_TCL) > $(FLOW)/reports/final_drc.log
	scripts/check_drc_report.sh $(FLOW)/reports/final_drc.rpt

# GDS with the cells' layouts merged in
gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb flow/gds_pins.py
	$(ORFS_LATE) do-gds
	klayout -zz -r flow/gds_pins.py -rd source=$(RESULTS)/6_1_merged.gds -rd target=$@

# every stage from the clock tree to the GDS, with the figures of each
layout: cts grt route final gds picture spares-report

# the spare groups of the placed and of the final design: groups, cells, area, and the distance from
# each register to its nearest group by region, with the check of every spare and of the revision
# ties (flow/report_spares.tcl); fails on a problem
.PHONY: spares-report spares-place
spares-report: $(FLOW)/reports/spares.txt $(FLOW)/reports/spares_final.txt

# the placed design's part alone, for the landing check
spares-place: $(FLOW)/reports/spares.txt

$(FLOW)/reports/spares.txt: $(RESULTS)/3_place.odb flow/report_spares.tcl flow/spare_mix.tcl
	mkdir -p $(@D)
	ODB=$< REPORT=$@.part $(PNR) flow/report_spares.tcl > $(FLOW)/reports/spares.log
	mv $@.part $@

$(FLOW)/reports/spares_final.txt: $(RESULTS)/6_final.odb flow/report_spares.tcl flow/spare_mix.tcl
	mkdir -p $(@D)
	ODB=$< REPORT=$@.part $(PNR) flow/report_spares.tcl > $(FLOW)/reports/spares_final.log
	mv $@.part $@

# the write and read buses of the final layout: the longest bits and their spread (flow/report_buses.tcl)
.PHONY: bus-report
bus-report: $(FLOW)/reports/buses.txt

$(FLOW)/reports/buses.txt: $(FINAL)/6_final.odb flow/report_buses.tcl
	mkdir -p $(@D)
	ODB=$< REPORT=$@.part $(PNR) flow/report_buses.tcl > $(FLOW)/reports/buses.log
	mv $@.part $@

# pictures for the documents, drawn by OpenROAD: the floorplan and the routing of the final DEF, and
# the congestion of a global route of the clock-tree DEF, which OpenROAD routes again itself
PICTURES = $(FLOW)/reports
CTS_DEF  = $(RESULTS)/4_cts.def
PICTURE  = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM) \
           openroad -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl
picture: $(PICTURES)/floorplan.png $(PICTURES)/layout_routed.png $(PICTURES)/congestion_grt.png

$(PICTURES)/floorplan.png $(PICTURES)/layout_routed.png &: $(RESULTS)/6_final.odb flow/picture.tcl
	mkdir -p $(PICTURES)
	DEF=$(RESULTS)/6_final.def FLOORPLAN_IMAGE=$(abspath $(PICTURES)/floorplan.png) \
	  ROUTED_IMAGE=$(abspath $(PICTURES)/layout_routed.png) $(PICTURE) > $(PICTURES)/floorplan.log

$(CTS_DEF): $(RESULTS)/4_cts.odb flow/export.tcl
	mkdir -p $(@D) $(PICTURES)
	ODB=$< DEF=$@ $(PNR) flow/export.tcl > $(PICTURES)/export_cts.log

$(PICTURES)/congestion_grt.png: $(CTS_DEF) flow/picture.tcl flow/global_route.tcl
	mkdir -p $(PICTURES)
	DEF=$(CTS_DEF) LIBS="$(SLOW_LIBS)" SDC=$(RESULTS)/4_cts.sdc CONGESTION_IMAGE=$(abspath $@) \
	  $(PICTURE) > $(PICTURES)/congestion_grt.log

# hand-off views of the routed block: GDS, abstract, netlist, parasitics, constraints and a timing
# view at each corner, then the checks that every view reads alone and that the timing views leave
# the specification's port budgets
# make views does every signed layout (both speed grades), one after the other; make views-grade
# GRADE=... does one.
VIEWS_FINAL = $(FINAL)
VIEWS_STAGE = final
VIEWS      = $(BUILD)/views$(LAYOUT_TAG)
VIEWS_WORK = $(VIEWS)_work
.PHONY: views-grade
views:
	@status=0; for item in $(SIGNED); do \
	  $(MAKE) --no-print-directory views-grade GRADE=$${item%%:*} LAYOUT=$${item##*:} || status=1; done; exit $$status

views-grade: $(VIEWS_WORK)/read.txt $(VIEWS_WORK)/budgets.txt

$(VIEWS)/topix_mcw.gds: $(VIEWS_FINAL)/6_final.gds $(VIEWS_FINAL)/6_final.odb
	mkdir -p $(VIEWS)
	cp $(VIEWS_FINAL)/6_final.gds $@.part
	cp $(VIEWS_FINAL)/6_final.v $(VIEWS)/topix_mcw.v
	cp $(VIEWS_FINAL)/6_final.spef $(VIEWS)/topix_mcw.spef
	mv $@.part $@

# Each mode's constraints with concrete values. They are written where the final report reads them,
# so that every port budget keeps the reference register of the flow's own figures.
$(VIEWS)/topix_mcw_%.sdc: constraints/%.sdc $(VIEWS)/topix_mcw.gds flow/handoff_sdc.tcl
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" TYPICAL_LIBS="$(TYPICAL_LIBS)" ODB=$(VIEWS_FINAL)/6_final.odb \
	  SDC=$< SPEF=$(VIEWS_FINAL)/6_final.spef MODE=$* SOURCE="commit $$(git describe --always --dirty)" OUT=$@ \
	  $(PNR) flow/handoff_sdc.tcl > $(VIEWS)/handoff_$*.log

# The timing views leave out the input driving cell, which the model would otherwise count into
# every arc.
$(VIEWS_WORK)/model_func.sdc: $(VIEWS)/topix_mcw_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/topix_mcw_%.lib: $(VIEWS_WORK)/model_func.sdc flow/views.tcl
	LIBS="$(call corner_libs,$(call upper,$*))" ODB=$(VIEWS_FINAL)/6_final.odb SDC=$< \
	  SPEF=$(VIEWS_FINAL)/6_final.spef CORNER=$* LIB=$@ \
	  LEF=$(if $(filter tt,$*),$(VIEWS)/topix_mcw.lef) $(PNR) flow/views.tcl > $(VIEWS)/views_$*.log

$(VIEWS)/topix_mcw.lef: $(VIEWS)/topix_mcw_tt.lib

# every view read alone, one fresh session each, against the final report's figures
$(VIEWS_WORK)/read.txt: $(VIEWS)/topix_mcw.lef $(foreach corner,ss tt ff,$(VIEWS)/topix_mcw_$(corner).lib) \
  $(foreach mode,func shift,$(VIEWS)/topix_mcw_$(mode).sdc) $(FLOW)/reports/$(VIEWS_STAGE)_func.txt \
  flow/read_views.tcl scripts/read_views.sh
	PNR="$(PNR)" PLATFORM=$(PLATFORM) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  FLOW_REPORTS=$(FLOW)/reports FLOW_STAGE=$(VIEWS_STAGE) \
	  SIGNOFF_NAME=$(SIGNOFF_NAME) scripts/read_views.sh $(VIEWS) $(VIEWS_WORK)

# port budgets of the specification against the slow and fast timing views
$(VIEWS_WORK)/budgets.txt: $(VIEWS)/topix_mcw_ss.lib $(VIEWS)/topix_mcw_ff.lib $(VIEWS)/topix_mcw_func.sdc \
  scripts/check_budgets.py
	@status=0; scripts/check_budgets.py --slow $(VIEWS)/topix_mcw_ss.lib --fast $(VIEWS)/topix_mcw_ff.lib \
	  --slow-cells $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	  --fast-cells $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
	  --sdc $(VIEWS)/topix_mcw_func.sdc | tee $@.part || status=$$?; \
	listed=$$(awk -v key="views-$(GRADE)$(LAYOUT_TAG):budgets" '$$1 == key' signoff/pending 2> /dev/null); \
	if ((status == 0)) && [[ -n "$$listed" ]]; then \
	  echo "port budgets: the check passes, but signoff/pending still lists views-$(GRADE)$(LAYOUT_TAG):budgets"; exit 1; \
	elif ((status != 0)) && [[ -n "$$listed" ]]; then \
	  echo "port budgets: OPEN, listed in signoff/pending under views-$(GRADE)$(LAYOUT_TAG):budgets" | tee -a $@.part; \
	elif ((status != 0)); then exit $$status; fi; \
	mv $@.part $@

upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# equivalence of the placed, scan-stitched netlist with the RTL
equivalence: $(BUILD)/equivalence/passed

$(STAMPS)/equivalence.hash: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(RTL) $(RESULTS)/3_place.v $(EQUIV) tools/tools.mk $(PLATFORM_STAMP),RTL=$(RTL))

$(BUILD)/equivalence/passed: $(STAMPS)/equivalence.hash
	rm -f $@
	SYNTH_EXE="$(SYNTH_EXE)" EQUIV_EXE="$(EQUIV_EXE)" THREADS=$(THREADS) \
	  $(EQUIV) $(BUILD)/equivalence $(RESULTS)/3_place.v $(SYNTH_DIR)/stages "$(SLOW_LIBS)" $(RTL)
	touch $@

# equivalence of the final, routed netlist with the RTL
equivalence-final: $(BUILD)/equivalence_final/passed

$(BUILD)/equivalence_final/passed: $(RESULTS)/6_final.odb
	rm -f $@
	SYNTH_EXE="$(SYNTH_EXE)" EQUIV_EXE="$(EQUIV_EXE)" THREADS=$(THREADS) \
	  $(EQUIV) $(BUILD)/equivalence_final $(RESULTS)/6_final.v $(SYNTH_DIR)/stages "$(SLOW_LIBS)" $(RTL)
	touch $@

# floorplan and scan targets of the placed design
check-floorplan: $(RESULTS)/3_place.odb
	STAGE=floorplan ODB=$(RESULTS)/2_1_floorplan.odb $(PNR) scripts/check_floorplan.tcl
	STAGE=place ODB=$(RESULTS)/3_place.odb $(PNR) scripts/check_floorplan.tcl

# sign-off command: function group on the RTL, and the early checks on the placed design, with the
# grade's configuration (SIGNOFF_CONFIG in flow/grades.mk)
.PHONY: bench early model ci check-place scan-shift xcheck

# scan shift through every chain, and four-state outputs after reset, on the placed netlist
scan-shift: $(RESULTS)/3_place.odb
	SIM="$(SIM)" scripts/scan_shift.sh $(RESULTS)/3_place.v

xcheck: $(RESULTS)/3_place.odb
	SIM="$(SIM)" scripts/xcheck.sh rtl $(RTL)
	SIM="$(SIM)" scripts/xcheck.sh place $(RESULTS)/3_place.v

# the same two checks on the routed netlist, outside the landing check
.PHONY: scan-shift-final xcheck-final
# KEEP_LAYOUT=1 runs them on the netlist as it stands, without remaking the layout first.
FINAL_NETLIST_SOURCE = $(if $(KEEP_LAYOUT),,$(FINAL)/6_final.odb)

scan-shift-final: $(FINAL_NETLIST_SOURCE)
	$(MAKE) --no-print-directory own-scan_shift

xcheck-final: $(FINAL_NETLIST_SOURCE)
	$(MAKE) --no-print-directory own-xcheck

# threshold-voltage mix of the routed netlist, against the specification's 32% of SLVT
.PHONY: vt-share
vt-share: $(FINAL)/6_final.odb
	$(MAKE) --no-print-directory own-vt_share

# placed design against its constraints, macros and supplies
check-place: $(RESULTS)/3_place.odb
	mkdir -p $(FLOW)/reports
	LIBS="$(SLOW_LIBS)" ODB=$(RESULTS)/3_place.odb SDCS="constraints/layout.sdc constraints/func.sdc" \
	  $(PNR) flow/check_place.tcl 2>&1 | tee $(FLOW)/reports/check_place.log
	! grep -E 'STA-[0-9]+.* not found|matches nothing' $(FLOW)/reports/check_place.log

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/bench

# the APB slave's own bench: an APB reset that meets the edge that starts an access (RTL, seconds)
.PHONY: apb-reset
apb-reset:
	SIM="$(SIM)" scripts/apb_reset.sh

early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(BUILD)/signoff/early

# The sign-off of every layout (SIGNED). The layouts are rebuilt to their GDS side by side (each at
# the fixed thread count). Then the command runs on each layout in turn with its configuration, one
# at a time for its memory, while the project's own checks run beside it, one layout after the
# other: with three layouts' own checks side by side, the idle-power checks' netlist builds and the
# command ran out of memory together (the command was killed on the 1.0 GHz layout, and every
# idle-power build failed, in the first release-2.5 run). A layout with no row in signoff/pending runs under the release bars; one with
# rows gets a whole run that must end SIGNOFF OPEN, which the command gives only when all that fails is
# on those rows. The command refuses --record together with --release, so the release run compares its
# figures with the recorded ones, and signoff-record writes them in a plain whole run. Both parts always
# run; a layout fails when either fails, and each ends with a summary line.
SIGNED = 1g0:base 1g2:base portrait:base
.PHONY: signoff signoff-grade signoff-record own-checks
signoff:
	@$(MAKE) --no-print-directory setup
	@mkdir -p build; pids=; for grade in $(GRADES); do \
	  echo "layout of grade $$grade, log in build/layout_$$grade.log"; \
	  $(MAKE) --no-print-directory layout GRADE=$$grade > build/layout_$$grade.log 2>&1 & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if ((status)); then echo "make signoff: a layout failed, see build/layout_*.log"; exit 1; fi
	@status=0; \
	( own_status=0; for grade in $(GRADES); do \
	    build=$$($(MAKE) --no-print-directory -s print-build GRADE=$$grade); \
	    echo "own checks of grade $$grade, log in $$build/own_checks.log"; \
	    $(MAKE) --no-print-directory signoff-own GRADE=$$grade > $$build/own_checks.log 2>&1 || own_status=1; \
	  done; exit $$own_status ) & own=$$!; \
	for item in $(SIGNED); do \
	  $(MAKE) --no-print-directory signoff-command GRADE=$${item%%:*} LAYOUT=$${item##*:} || status=1; \
	done; \
	wait $$own || status=1; \
	echo "make signoff, summary of each layout:"; \
	for item in $(SIGNED); do \
	  grade=$${item%%:*}; layout=$${item##*:}; tag=$$([[ $$layout == base ]] || echo _$$layout); \
	  build=$$($(MAKE) --no-print-directory -s print-build GRADE=$$grade); \
	  cat $$build/signoff_command$$tag.txt $$build/signoff_own$$tag.txt 2> /dev/null || echo "grade $$grade, $$layout: no summary"; \
	  tail -1 $$build/own_checks$$tag/summary.txt 2> /dev/null | sed "s/^/grade $$grade, $$layout: /"; done; \
	exit $$status

.PHONY: print-build signoff-command signoff-own
print-build:
	@echo $(BUILD)

# rows of signoff/pending for this layout's configuration (NAME: or NAME-VARIANT:)
PENDING_ROWS = $(shell awk '$$1 ~ /^$(SIGNOFF_NAME)(-[^:]*)?:/' signoff/pending 2> /dev/null | wc -l)

# standard-cell power of the grade's sign-off run by unit, class and flavor (scripts/power_breakdown.py)
POWER_LEFS = $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM)/lef/$(macro).lef)
POWER_RUN    ?= $(SIGNOFF_OUT)
POWER_SOURCE ?= the sign-off run of grade $(GRADE) at commit $(shell git describe --always --dirty)
.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(BUILD)/power
	rm -f $(BUILD)/power/breakdown.txt
	python3 scripts/power_breakdown.py $(POWER_RUN) --lib-dir $(PLATFORM)/lib/NLDM $(addprefix --lef ,$(POWER_LEFS)) \
	  --title "Standard-cell power by unit, class and flavor, grade $(GRADE)" --source "$(POWER_SOURCE)" \
	  --out $(BUILD)/power/breakdown.txt

# one layout: the command, then the own checks (make signoff runs the own checks beside the
# commands, since they need little memory)
signoff-grade: layout
	@status=0; $(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	cat $(BUILD)/signoff_command$(LAYOUT_TAG).txt $(BUILD)/signoff_own$(LAYOUT_TAG).txt; exit $$status

SIGNOFF_OUT = $(BUILD)/signoff/release$(LAYOUT_TAG)
signoff-command:
	@mkdir -p $(BUILD)/signoff; rm -f $(BUILD)/signoff_command$(LAYOUT_TAG).txt; status=0; \
	if (( $(PENDING_ROWS) == 0 )); then \
	  bars=release; signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT) || status=$$?; \
	else \
	  bars="a whole run with $(PENDING_ROWS) pending rows"; \
	  signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) | tee $(SIGNOFF_OUT).log || status=$$?; \
	  if ((status == 0)) && [[ "$$(tail -1 $(SIGNOFF_OUT).log)" != "SIGNOFF OPEN"* ]]; then \
	    echo "the layout has pending rows, so its run must end SIGNOFF OPEN"; status=1; fi; \
	fi; \
	echo "grade $(GRADE) ($(CORE_PERIOD_PS) ps), $(LAYOUT) layout ($(SIGNOFF_CONFIG)): the command $$( ((status == 0)) && echo passed || echo "failed (exit $$status)") under $$bars" \
	  | tee $(BUILD)/signoff_command$(LAYOUT_TAG).txt; \
	((status == 0))

signoff-own:
	@rm -f $(BUILD)/signoff_own$(LAYOUT_TAG).txt; own=0; LAYOUT=$(LAYOUT) scripts/own_checks.sh || own=1; \
	echo "grade $(GRADE) ($(CORE_PERIOD_PS) ps), $(LAYOUT) layout: the own checks $$( ((own == 0)) && echo passed || echo failed)" \
	  | tee $(BUILD)/signoff_own$(LAYOUT_TAG).txt; \
	((own == 0))

signoff-record: layout
	signoff run $(SIGNOFF_CONFIG) --record --out $(BUILD)/signoff/whole$(LAYOUT_TAG)

own-checks:
	scripts/own_checks.sh

# Each own check on the grade's layout as it stands, without remaking it: scripts/own_checks.sh runs
# these (the layout, RTL and synthesis that they read are set at the top).
OWN = own-equivalence own-scan_shift own-xcheck own-idle_power own-clock_skew own-vt_share \
      own-floorplan own-final_layout own-spares
.PHONY: $(OWN)
own-equivalence:
	SYNTH_EXE="$(SYNTH_EXE)" EQUIV_EXE="$(EQUIV_EXE)" THREADS=$(THREADS) \
	  $(EQUIV) $(BUILD)/equivalence_final$(LAYOUT_TAG) $(FINAL)/6_final.v $(OWN_STAGES) "$(SLOW_LIBS)" $(OWN_RTL)

own-scan_shift:
	SIM="$(SIM)" TAG=$(OWN_TAG) scripts/scan_shift.sh $(FINAL)/6_final.v

own-xcheck:
	SIM="$(SIM)" scripts/xcheck.sh $(patsubst 6_%,%,$(OWN_TAG)) $(FINAL)/6_final.v

own-idle_power:
	LIBS="$(TYPICAL_LIBS)" PNR="$(PNR)" THREADS=$(THREADS) TAG=$(OWN_TAG) PERIOD_NS=$(CORE_PERIOD_NS) \
	  DESIGN_JSON=design.json \
	  scripts/idle_power.sh $(FINAL)/6_final.v $(FINAL)/6_final.spef

own-clock_skew:
	mkdir -p $(BUILD)/skew$(LAYOUT_TAG)
	status=0; \
	$(foreach corner,SS TT FF, \
	  ODB=$(FINAL)/6_final.odb SPEF=$(FINAL)/6_final.spef SDC=constraints/func.sdc CORNER=$(corner) \
	    LIBS="$(call corner_libs,$(corner))" $(PNR) scripts/clock_skew.tcl > $(BUILD)/skew$(LAYOUT_TAG)/$(corner).log 2>&1 || status=1; \
	  grep -E '^(clk|pclk|clock skew)' $(BUILD)/skew$(LAYOUT_TAG)/$(corner).log || status=1;) \
	exit $$status

own-vt_share:
	scripts/vt_share.py $(FINAL)/6_final.v

# utilization on the floorplan; outline, macros, keep-outs, pins, chains and routing layers on the
# final layout
own-floorplan:
	STAGE=floorplan ODB=$(RESULTS)/2_1_floorplan.odb $(PNR) scripts/check_floorplan.tcl

own-final_layout:
	STAGE=final ODB=$(FINAL)/6_final.odb $(PNR) scripts/check_floorplan.tcl

# the spare groups and revision ties of the final layout, every register within 25 um of a group
own-spares:
	mkdir -p $(BUILD)/own_checks$(LAYOUT_TAG)
	ODB=$(FINAL)/6_final.odb REPORT=$(BUILD)/own_checks$(LAYOUT_TAG)/spares_report.txt $(PNR) flow/report_spares.tcl

# a planted fault of the sign-off configuration: a signal wire on M8 in the final database
.PHONY: fault-signal-wire-on-m8
fault-signal-wire-on-m8:
	ODB=$(FINAL)/6_final.odb $(PNR) tests/faults/signal_wire_on_m8.tcl

# planted faults of the portrait derivative's floorplan check: a core 20 rows short (outline), a
# row B macro 2.16 um above the others and the whole of row B 10.8 um higher (data rows)
.PHONY: fault-portrait-short-core fault-portrait-row-b-shifted fault-portrait-row-b-raised fault-spare-group-removed
fault-portrait-short-core:
	ODB=$(RESULTS)/2_1_floorplan.odb $(PNR) tests/faults/portrait_short_core.tcl

fault-portrait-row-b-shifted:
	ODB=$(FINAL)/6_final.odb $(PNR) tests/faults/portrait_row_b_shifted.tcl

fault-portrait-row-b-raised:
	ODB=$(FINAL)/6_final.odb $(PNR) tests/faults/portrait_row_b_raised.tcl

# a planted fault of the spares check: the cells of one channel group removed from the final database
fault-spare-group-removed:
	ODB=$(FINAL)/6_final.odb $(PNR) tests/faults/spare_group_removed.tcl

# ownership protocol models, outside CI
model:
	$(MAKE) -C model

# landing check
ci:
	scripts/ci.sh

# idle against full-load standard-cell power, final netlist with its parasitics, typical corner
.PHONY: idle-power clock-skew views
idle-power: $(FINAL)/6_final.odb
	$(MAKE) --no-print-directory own-idle_power

# core clock skew and clock pin slew of the final layout, one corner a session
clock-skew: $(FINAL)/6_final.odb
	$(MAKE) --no-print-directory own-clock_skew
