# ECO 2 (release 2.3) in metal only, on the grade's routed release-2.2 database; included by the
# Makefile. The patched sources are the copy of eco/eco2.mk; their synthesis is the reference of the
# equivalence checks. The layout change: the connections (flow/eco2.tcl), the route of the changed
# nets alone in a scratch session (flow/eco2_route.tcl), the splice of their wiring into the patched
# DEF (scripts/def_splice.py), and the flow's final report, netlist, parasitics and GDS for the eco2
# variant. The release-2.2 database stays as built.
ECO2         ?= $(BUILD)/eco2
ECO2_SRC     ?= $(ECO2)/src
ECO2_SYNTH    = $(ECO2)/synth
ECO2_NETLIST  = $(ECO2_SYNTH)/topix_mcw.v
ECO2_RESULTS  = $(FLOW)/results/asap7/topix_mcw/eco2
ECO2_LOGS     = $(FLOW)/logs/asap7/topix_mcw/eco2
ECO2_RTL      = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL))
ECO2_LEFS     = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,$(FILL_FLAVORS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM)/lef/$(macro).lef)
FILL_FLAVORS  = $(patsubst %VT,%,$(FLOW_VTS))
ORFS_ECO2     = $(ORFS_LATE) FLOW_VARIANT=eco2
# the ECO's sign-off configuration, whose goal on nets_rerouted is the number of nets that it changes
ECO2_CONFIG   = signoff/$(SIGNOFF_NAME_$(GRADE))_eco2.toml

.PHONY: eco2-synth eco2 eco2-final eco2-gds eco2-layout eco2-picture eco2-spares eco2-paths

# synthesis of the patched copy, the reference of equiv and of the own equivalence check
eco2-synth: $(ECO2_NETLIST)

$(STAMPS)/eco2_synth.hash: $(ECO2_SRC)/.patched $(PLATFORM)/.copied FORCE
	$(call stamp,$(ECO2_RTL) $(SYNTH_TCL) constraints/func.sdc constraints/layout.sdc tools/tools.mk \
	  $(PLATFORM_STAMP),RTL=$(ECO2_RTL))

$(ECO2_NETLIST): $(STAMPS)/eco2_synth.hash
	rm -rf $(ECO2_SYNTH) && mkdir -p $(ECO2_SYNTH)
	THREADS=$(THREADS) $(SYNTH) $(SYNTH_TCL) $(PLATFORM) $(ECO2_SYNTH) constraints/layout.sdc $(ECO2_RTL) \
	  > $(ECO2_SYNTH)/synth.log 2>&1

# the connections, the route of the changed nets and the splice, written as the fill stage of the
# flow's eco2 variant
eco2: $(ECO2_RESULTS)/6_1_fill.odb

$(STAMPS)/eco2.hash: $(RESULTS)/6_final.odb FORCE
	$(call stamp,$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc flow/eco2.tcl flow/eco2_route.tcl \
	  flow/eco2_load.tcl scripts/def_splice.py $(ECO2_CONFIG) tools/tools.mk,LEFS=$(ECO2_LEFS))

$(ECO2_RESULTS)/6_1_fill.odb: $(STAMPS)/eco2.hash
	rm -rf $(ECO2_RESULTS) $(ECO2_LOGS) && mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS)
	ODB=$(RESULTS)/6_final.odb OUT=$(ECO2_RESULTS) REPORT=$(ECO2_RESULTS)/eco2.txt \
	  $(PNR) flow/eco2.tcl > $(ECO2_LOGS)/6_0_eco2.log 2>&1 || { tail -20 $(ECO2_LOGS)/6_0_eco2.log; exit 1; }
	@count=$$(wc -l < $(ECO2_RESULTS)/eco2_nets.txt); \
	goal=$$(awk '/figure = "nets_rerouted"/ { found = 1 } found && $$1 == "max" { print $$3; exit }' $(ECO2_CONFIG)); \
	if [[ "$$count" != "$$goal" ]]; then \
	  echo "error: ECO 2 changes $$count nets, and $(ECO2_CONFIG) bounds nets_rerouted at '$$goal': set that goal to $$count" >&2; exit 1; fi
	LEFS="$(ECO2_LEFS)" DEF=$(ECO2_RESULTS)/eco2_patched.def NETS=$(ECO2_RESULTS)/eco2_nets.txt \
	  OUT_DEF=$(ECO2_RESULTS)/eco2_routed.def DRC_REPORT=$(ECO2_RESULTS)/eco2_route_drc.rpt MIN_LAYER=M2 MAX_LAYER=M7 \
	  $(PNR) flow/eco2_route.tcl > $(ECO2_LOGS)/6_0_eco2_route.log 2>&1 || { tail -20 $(ECO2_LOGS)/6_0_eco2_route.log; exit 1; }
	scripts/check_drc_report.sh $(ECO2_RESULTS)/eco2_route_drc.rpt
	python3 scripts/def_splice.py --into $(ECO2_RESULTS)/eco2_patched.def --from $(ECO2_RESULTS)/eco2_routed.def \
	  --nets $(ECO2_RESULTS)/eco2_nets.txt --out $(ECO2_RESULTS)/eco2_spliced.def
	LEFS="$(ECO2_LEFS)" DEF=$(ECO2_RESULTS)/eco2_spliced.def ODB=$@.part MIN_LAYER=M2 MAX_LAYER=M7 $(PNR) flow/eco2_load.tcl \
	  > $(ECO2_LOGS)/6_0_eco2_load.log 2>&1
	cp $(RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	mv $@.part $@
	cat $(ECO2_RESULTS)/eco2.txt

# the flow's final report, DEF, netlist, parasitics and GDS of the ECO's database
eco2-final: $(ECO2_RESULTS)/6_final.odb $(FLOW)/reports/eco2_final_func.txt

$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/6_1_fill.odb
	$(ORFS_ECO2) do-6_report

$(FLOW)/reports/eco2_final_func.txt: $(ECO2_RESULTS)/6_final.odb flow/report_stage.tcl $(LOG_FIGURES_TCL) \
  $(ROUTE_CHECK_TCL) scripts/check_drc_report.sh
	$(call report_stage,eco2_final,$<,$(ECO2_RESULTS)/6_final.spef,$(ECO2_LOGS)/6_0_eco2.log $(ECO2_LOGS)/6_report.log)
	ODB=$< REPORT=$(FLOW)/reports/eco2_final_drc.rpt $(PNR) $(ROUTE_CHECK_TCL) > $(FLOW)/reports/eco2_final_drc.log
	scripts/check_drc_report.sh $(FLOW)/reports/eco2_final_drc.rpt

eco2-gds: $(ECO2_RESULTS)/6_final.gds

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.odb flow/gds_pins.py
	$(ORFS_ECO2) do-gds
	klayout -zz -r flow/gds_pins.py -rd source=$(ECO2_RESULTS)/6_1_merged.gds -rd target=$@

# the ECO on the placement: the spares that it takes and the nets that it routes, highlighted
eco2-picture: $(PICTURES)/eco2_layout.png

$(PICTURES)/eco2_layout.png: $(ECO2_RESULTS)/6_final.odb flow/picture.tcl
	mkdir -p $(@D)
	DEF=$(ECO2_RESULTS)/6_final.def ECO_IMAGE=$(abspath $@) ECO_NETS=$(ECO2_RESULTS)/eco2_nets.txt \
	  ECO_CELLS="$$(cat $(ECO2_RESULTS)/eco2_spares.txt)" $(PICTURE) > $(PICTURES)/eco2_picture.log

# the spares of the ECO's database: the ones it took free of dont_touch, the rest as release 2.2 left
# them (flow/report_spares.tcl)
eco2-spares: $(FLOW)/reports/eco2_spares.txt

$(FLOW)/reports/eco2_spares.txt: $(ECO2_RESULTS)/6_final.odb flow/report_spares.tcl flow/spare_mix.tcl
	ODB=$< REPORT=$@.part $(PNR) flow/report_spares.tcl > $(FLOW)/reports/eco2_spares.log
	mv $@.part $@

# the paths through the nets that the ECO changes, before (release 2.2) and after, in both modes
# (flow/eco2_paths.tcl)
ECO2_PATHS = $(foreach layout,base eco2,$(foreach mode,func shift,$(FLOW)/reports/eco2_paths_$(layout)_$(mode).txt))
eco2-paths: $(ECO2_PATHS)

$(FLOW)/reports/eco2_paths_%.txt: $(ECO2_RESULTS)/6_final.odb flow/eco2_paths.tcl
	layout=$$(echo $* | cut -d_ -f1); mode=$$(echo $* | cut -d_ -f2); \
	dir=$(FLOW)/results/asap7/topix_mcw/$$layout; \
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM) ODB=$$dir/6_final.odb \
	  SPEF=$$dir/6_final.spef SDC=constraints/$$mode.sdc NETS=$(ECO2_RESULTS)/eco2_nets.txt REPORT=$@.part \
	  $(PNR) flow/eco2_paths.tcl > $(FLOW)/reports/eco2_paths_$*.log 2>&1
	mv $@.part $@

eco2-layout: eco2-synth eco2-final eco2-gds eco2-picture eco2-spares eco2-paths
