# Bluefish-FXS build

# The tools and the steps that each runs are in tools/README.rst.
include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

BUILD := build
PHY := $(BUILD)/phy
TOP := $(BUILD)/top

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM)/lib/NLDM
KIT_LEF := $(PLATFORM)/lef

# Slow corner Liberty: RVT and LVT, the SRAM last. SLVT joins only where timing needs it.
VT ?= RVT LVT
vt_tag = $(patsubst %VT,%,$(1))
SLOW_LIBS := $(foreach vt,$(VT), \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
corner_libs = $(foreach vt,$(VT), \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SRAM := fakeregfile_128x64
SRAM_LIB := $(KIT_LIB)/$(SRAM).lib
SRAM_LEF := $(KIT_LEF)/$(SRAM).lef
SYNTH_LIBS := $(SLOW_LIBS) $(SRAM_LIB)
# The SRAM has only one view, which serves every corner under a wider derate.
FAST_LIBS := $(call corner_libs,FF) $(SRAM_LIB)
TYPICAL_LIBS := $(call corner_libs,TT) $(SRAM_LIB)
TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT),$(KIT_LEF)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) $(SRAM_LEF)

# Cells kept out of synthesis: the weakest sizes, which crowd the routes; scan flops and
# clock gates, which come from the RTL or from the scan stage; flops whose scan twin has
# another output (DFFHQx4, DFFLQx4); and latches, which the design has none of.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*
# Layout may size and buffer, but adds no scan flop, clock gate or latch of its own.
LAYOUT_DONT_USE := $(SYNTH_DONT_USE) ICG*

# Design files, from the design descriptions
PHY_DESIGN := designs/fxs_phy.json
TOP_DESIGN := design.json
ifndef PHY_FILES
PHY_FILES := $(shell python3 scripts/design_files.py $(PHY_DESIGN) --fallback rtl/lib rtl/phy)
endif
ifndef TOP_FILES
TOP_FILES := $(shell python3 scripts/design_files.py $(TOP_DESIGN) --fallback rtl/lib rtl/phy rtl/top)
endif

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates. It depends on
# STAGE.stamp, which $(stamp) writes from the hashes of the stamp's prerequisites and of
# STAGE_SETTINGS, and rewrites only when they differ.
define stamp
@mkdir -p $(dir $@)
@{ sha256sum $(filter-out FORCE,$^); echo '$(STAGE_SETTINGS)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth-phy synth-top floorplan-phy place-phy check-floorplan check-floorplan-case \
  equiv-phy ci-flow ci picture-phy clean-phy signoff handoff eco-phy

# Every result of both levels: GDS, abstract, timing views, netlists and parasitics
all: gds-phy views-phy gds-top

# The whole sign-off of both levels, the partition first because the top's check of the
# levels reads its run, then flat timing across the hierarchy and the project's own checks
# The long runs of the testbench need no layout, so they go beside the levels' sign-off. The
# checks run whatever the sign-off says, and the target fails if anything failed.
signoff:
	status=0; \
	$(MAKE) -k -j 2 signoff-levels long-runs || status=1; \
	$(MAKE) -k flat-timing checks || status=1; \
	exit $$status

signoff-levels:
	$(MAKE) signoff-phy
	$(MAKE) signoff-top

# Synthesis

# The partition's register enables become clock gates of the smallest size, whose trees
# layout builds. Its scan enable is joined to scan_en with the scan flops.
PHY_CLOCK_GATE := ICGx1_ASAP7_75t_R

synth-phy: $(PHY)/synth/fxs_phy.v

$(PHY)/synth/fxs_phy.stamp: STAGE_SETTINGS = $(SYNTH_TOOL) $(SYNTH_DONT_USE) $(THREADS) $(PHY_CLOCK_GATE)
$(PHY)/synth/fxs_phy.stamp: $(PHY_FILES) $(wildcard $(PHY_DESIGN)) $(SYNTH_LIBS) constraints/fxs_phy.sdc tools/synth.tcl FORCE
	$(stamp)

$(PHY)/synth/fxs_phy.v: private SYNTH_CLOCK_GATE = $(PHY_CLOCK_GATE)
$(PHY)/synth/fxs_phy.v: $(PHY)/synth/fxs_phy.stamp
	$(call synthesize,fxs_phy,$(PHY)/synth,$(PHY_FILES),constraints/fxs_phy.sdc,,)
	@cat $(PHY)/synth/area.json

# The top takes fxs_phy as a hardened block.
synth-top: $(TOP)/synth/fxs_top.v

$(TOP)/synth/fxs_top.stamp: STAGE_SETTINGS = $(SYNTH_TOOL) $(SYNTH_DONT_USE) $(THREADS)
$(TOP)/synth/fxs_top.stamp: $(TOP_FILES) $(wildcard $(TOP_DESIGN)) $(SYNTH_LIBS) constraints/fxs_top.sdc tools/synth.tcl FORCE
	$(stamp)

$(TOP)/synth/fxs_top.v: $(TOP)/synth/fxs_top.stamp
	$(call synthesize,fxs_top,$(TOP)/synth,$(TOP_FILES),constraints/fxs_top.sdc,fxs_phy,)
	@cat $(TOP)/synth/area.json

# Partition layout
# Every stage writes its database to build/LEVEL/STAGE.odb, with STAGE.def and STAGE.v
# beside it for the open tools and the checks, and its log to build/LEVEL/STAGE.log.
# The layout scripts find their inputs in FLOW_* variables of the environment.

PHY_SETTINGS := $(PHY)/floorplan_settings.tcl

$(PHY_SETTINGS): flow/phy/floorplan.toml $(PHY)/synth/fxs_phy.v scripts/floorplan_size.py
	python3 scripts/floorplan_size.py --settings flow/phy/floorplan.toml \
	  --synth $(PHY)/synth/area.json --macro-lef $(SRAM_LEF) \
	  --tcl $@ --json $(PHY)/floorplan.json

$(PHY)/%.odb: export FLOW_PLATFORM = $(PLATFORM)
$(PHY)/%.odb: export FLOW_TECH_LEF = $(TECH_LEF)
$(PHY)/%.odb: export FLOW_CELL_LEFS = $(CELL_LEFS)
$(PHY)/%.odb: export FLOW_LIBS = $(SYNTH_LIBS)
$(PHY)/%.odb: export FLOW_SDC = constraints/fxs_phy.sdc
$(PHY)/%.odb: export FLOW_SETTINGS = $(PHY_SETTINGS)
$(PHY)/%.odb: export FLOW_DONT_USE = $(LAYOUT_DONT_USE)
$(PHY)/%.odb: export FLOW_TOP = fxs_phy
$(PHY)/%.odb: export FLOW_REPORTS = $(PHY)/reports
$(PHY)/%.odb: export FLOW_OUT = $(basename $@)

PHY_LAYOUT_INPUTS := $(PHY_SETTINGS) constraints/fxs_phy.sdc $(SYNTH_LIBS) $(CELL_LEFS) \
  $(addprefix flow/common/,open.tcl layers.tcl constraints.tcl check_constraints.tcl save.tcl)
PHY_LAYOUT_SETTINGS = $(LAYOUT_TOOL) $(LAYOUT_DONT_USE) $(THREADS)

# Floorplan: outline, banks, taps, pins and supply grid
floorplan-phy: $(PHY)/2_floorplan.odb

$(PHY)/2_floorplan.stamp: STAGE_SETTINGS = $(PHY_LAYOUT_SETTINGS)
$(PHY)/2_floorplan.stamp: $(PHY)/synth/fxs_phy.v flow/phy/floorplan.tcl flow/phy/macros.tcl \
  flow/phy/pins.tcl flow/phy/pdn.tcl flow/common/check_macros.tcl flow/common/check_supplies.tcl \
  $(PHY_LAYOUT_INPUTS) FORCE
	$(stamp)

$(PHY)/2_floorplan.odb: private export FLOW_NETLIST = $(PHY)/synth/fxs_phy.v
$(PHY)/2_floorplan.odb: $(PHY)/2_floorplan.stamp
	@mkdir -p $(PHY)/reports
	$(call layout,flow/phy/floorplan.tcl,$(PHY)/2_floorplan.log)

# Scan flops in place of the plain ones
$(PHY)/3_scan.stamp: STAGE_SETTINGS = $(PHY_LAYOUT_SETTINGS)
$(PHY)/3_scan.stamp: $(PHY)/2_floorplan.odb flow/phy/scan.tcl flow/common/scan_swap.tcl \
  $(PHY_LAYOUT_INPUTS) FORCE
	$(stamp)

$(PHY)/3_scan.odb: private export FLOW_IN = $(PHY)/2_floorplan.odb
$(PHY)/3_scan.odb: $(PHY)/3_scan.stamp
	$(call layout,flow/phy/scan.tcl,$(PHY)/3_scan.log)

# First global placement, timing driven
$(PHY)/4_1_global.stamp: STAGE_SETTINGS = $(PHY_LAYOUT_SETTINGS)
$(PHY)/4_1_global.stamp: $(PHY)/3_scan.odb flow/phy/global_place.tcl $(PHY_LAYOUT_INPUTS) FORCE
	$(stamp)

$(PHY)/4_1_global.odb: private export FLOW_IN = $(PHY)/3_scan.odb
$(PHY)/4_1_global.odb: $(PHY)/4_1_global.stamp
	$(call layout,flow/phy/global_place.tcl,$(PHY)/4_1_global.log)

# Chains stitched by location, ports buffered, scan_en and other nets repaired
$(PHY)/4_2_stitch.stamp: STAGE_SETTINGS = $(PHY_LAYOUT_SETTINGS)
$(PHY)/4_2_stitch.stamp: $(PHY)/4_1_global.odb flow/phy/stitch.tcl flow/common/scan_stitch.tcl \
  flow/common/check_macros.tcl flow/common/check_supplies.tcl $(PHY_LAYOUT_INPUTS) FORCE
	$(stamp)

$(PHY)/4_2_stitch.odb: private export FLOW_IN = $(PHY)/4_1_global.odb
$(PHY)/4_2_stitch.odb: $(PHY)/4_2_stitch.stamp
	$(call layout,flow/phy/stitch.tcl,$(PHY)/4_2_stitch.log)

# Detailed placement and the placed reports
place-phy: $(PHY)/4_3_detail.odb

$(PHY)/4_3_detail.stamp: STAGE_SETTINGS = $(PHY_LAYOUT_SETTINGS)
$(PHY)/4_3_detail.stamp: $(PHY)/4_2_stitch.odb flow/phy/detail_place.tcl flow/common/report_placed.tcl \
  flow/common/check_macros.tcl flow/common/check_supplies.tcl $(FLOW_HOOK_PLACED_REPORT) \
  $(PHY_LAYOUT_INPUTS) FORCE
	$(stamp)

$(PHY)/4_3_detail.odb: private export FLOW_IN = $(PHY)/4_2_stitch.odb
$(PHY)/4_3_detail.odb: $(PHY)/4_3_detail.stamp
	$(call layout,flow/phy/detail_place.tcl,$(PHY)/4_3_detail.log)
	@cat $(PHY)/reports/4_3_detail.summary

# Clock tree, timing repair at the slow and fast corners, and detailed placement
cts-phy: $(PHY)/5_cts.odb

$(PHY)/5_cts.stamp: STAGE_SETTINGS = $(PHY_LAYOUT_SETTINGS)
$(PHY)/5_cts.stamp: $(PHY)/4_3_detail.odb flow/phy/clock_tree.tcl flow/common/report_stage.tcl \
  flow/common/check_macros.tcl flow/common/check_supplies.tcl $(FAST_LIBS) $(PHY_LAYOUT_INPUTS) FORCE
	$(stamp)

$(PHY)/5_cts.odb: private export FLOW_IN = $(PHY)/4_3_detail.odb
$(PHY)/5_cts.odb: private export FLOW_FAST_LIBS = $(FAST_LIBS)
$(PHY)/5_cts.odb: $(PHY)/5_cts.stamp
	$(call layout,flow/phy/clock_tree.tcl,$(PHY)/5_cts.log)
	@cat $(PHY)/reports/5_cts.summary

# Global route and repair on its wires; it stops on overflow and on a setup miss that
# detailed routing can't be expected to close.
$(PHY)/6_1_groute.stamp: STAGE_SETTINGS = $(PHY_LAYOUT_SETTINGS)
$(PHY)/6_1_groute.stamp: $(PHY)/5_cts.odb flow/phy/global_route.tcl flow/common/report_stage.tcl \
  flow/common/check_macros.tcl flow/common/check_supplies.tcl $(FAST_LIBS) $(PHY_LAYOUT_INPUTS) FORCE
	$(stamp)

$(PHY)/6_1_groute.odb: private export FLOW_IN = $(PHY)/5_cts.odb
$(PHY)/6_1_groute.odb: private export FLOW_FAST_LIBS = $(FAST_LIBS)
$(PHY)/6_1_groute.odb: $(PHY)/6_1_groute.stamp
	$(call layout,flow/phy/global_route.tcl,$(PHY)/6_1_groute.log)
	@cat $(PHY)/reports/6_1_groute.summary

# Detailed route on 8 threads, repair on extracted wires and fill
ROUTE_THREADS := 8

route-phy: $(PHY)/final.def

$(PHY)/6_2_route.stamp: private THREADS = $(ROUTE_THREADS)
$(PHY)/6_2_route.stamp: STAGE_SETTINGS = $(PHY_LAYOUT_SETTINGS)
$(PHY)/6_2_route.stamp: $(PHY)/6_1_groute.odb flow/phy/detail_route.tcl flow/common/report_stage.tcl \
  flow/common/check_macros.tcl flow/common/check_supplies.tcl $(FAST_LIBS) $(PHY_LAYOUT_INPUTS) FORCE
	$(stamp)

$(PHY)/6_2_route.odb: private THREADS = $(ROUTE_THREADS)
$(PHY)/6_2_route.odb: private export FLOW_IN = $(PHY)/6_1_groute.odb
$(PHY)/6_2_route.odb: private export FLOW_FAST_LIBS = $(FAST_LIBS)
$(PHY)/6_2_route.odb: $(PHY)/6_2_route.stamp
	$(call layout,flow/phy/detail_route.tcl,$(PHY)/6_2_route.log)
	@cat $(PHY)/reports/6_2_route.summary

# Post-route ECO: repair on extracted wires and incremental routing of the touched nets. A
# routed database that misses nothing passes through unchanged. Its result is final.odb,
# final.v and final.def.
eco-phy: $(PHY)/7_eco.odb

$(PHY)/7_eco.stamp: private THREADS = $(ROUTE_THREADS)
$(PHY)/7_eco.stamp: STAGE_SETTINGS = $(PHY_LAYOUT_SETTINGS)
$(PHY)/7_eco.stamp: $(PHY)/6_2_route.odb flow/phy/eco.tcl flow/common/eco.tcl flow/common/report_stage.tcl \
  flow/common/check_macros.tcl flow/common/check_supplies.tcl $(FAST_LIBS) $(PHY_LAYOUT_INPUTS) FORCE
	$(stamp)

$(PHY)/7_eco.odb: private THREADS = $(ROUTE_THREADS)
$(PHY)/7_eco.odb: private export FLOW_IN = $(PHY)/6_2_route.odb
$(PHY)/7_eco.odb: private export FLOW_FAST_LIBS = $(FAST_LIBS)
$(PHY)/7_eco.odb: $(PHY)/7_eco.stamp
	$(call layout,flow/phy/eco.tcl,$(PHY)/7_eco.log)
	@grep '^eco:' $(PHY)/7_eco.log

$(PHY)/final.def: $(PHY)/7_eco.odb
	cp $(PHY)/7_eco.odb $(PHY)/final.odb
	cp $(PHY)/7_eco.v $(PHY)/final.v
	cp $(PHY)/7_eco.def $@

# Layout of the routed partition with the cells' GDS. The SRAM model has no GDS, so its cell
# stays empty.
KLAYOUT_TECH := $(PLATFORM)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,$(VT),$(PLATFORM)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

gds-phy: $(PHY)/final.gds

$(PHY)/final.gds: $(PHY)/final.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(PHY)/final.def --top fxs_phy --tech $(KLAYOUT_TECH) \
	  --lefs $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) --allow-empty '$(SRAM)' -o $@ > $(PHY)/gds.log 2>&1 \
	  || { tail -20 $(PHY)/gds.log; exit 1; }
	@tail -1 $(PHY)/gds.log

# Views for the top: the abstract and a timing model of each corner, each corner in a session of
# its own, on extracted wires and from the constraints without input drivers
VIEWS := $(PHY)/views
PHY_VIEW_LIBS = $(VIEWS)/fxs_phy_slow.lib $(VIEWS)/fxs_phy_typical.lib $(VIEWS)/fxs_phy_fast.lib

views-phy: $(PHY_VIEW_LIBS) $(VIEWS)/fxs_phy.lef

$(VIEWS)/fxs_phy.lef: $(VIEWS)/fxs_phy_slow.lib

$(VIEWS)/fxs_phy_slow.lib: private export FLOW_LIBS = $(SYNTH_LIBS)
$(VIEWS)/fxs_phy_typical.lib: private export FLOW_LIBS = $(TYPICAL_LIBS)
$(VIEWS)/fxs_phy_fast.lib: private export FLOW_LIBS = $(FAST_LIBS)
$(VIEWS)/fxs_phy_%.lib: export FLOW_PLATFORM = $(PLATFORM)
$(VIEWS)/fxs_phy_%.lib: export FLOW_SETTINGS = $(PHY_SETTINGS)
$(VIEWS)/fxs_phy_%.lib: export FLOW_DONT_USE = $(LAYOUT_DONT_USE)
$(VIEWS)/fxs_phy_%.lib: export FLOW_SDC = constraints/fxs_phy.sdc
$(VIEWS)/fxs_phy_%.lib: export FLOW_TOP = fxs_phy
$(VIEWS)/fxs_phy_%.lib: export FLOW_REPORTS = $(PHY)/reports
$(VIEWS)/fxs_phy_%.lib: export FLOW_IN = $(PHY)/final.odb
$(VIEWS)/fxs_phy_%.lib: export FLOW_OUT = $(VIEWS)/fxs_phy_$*
$(VIEWS)/fxs_phy_%.lib: export FLOW_VIEWS = $(VIEWS)
$(VIEWS)/fxs_phy_%.lib: export FLOW_VIEW_CORNER = $*
$(VIEWS)/fxs_phy_%.lib: export SDC_VIEWS = 1
$(VIEWS)/fxs_phy_%.lib: $(PHY)/final.def flow/phy/views.tcl constraints/fxs_phy.sdc
	@mkdir -p $(VIEWS)
	$(call layout,flow/phy/views.tcl,$(VIEWS)/fxs_phy_$*.log)

# Floorplan check of the placed partition, and of a case that must fail
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/phy/floorplan.toml \
  --limits signoff/fxs_phy.limits.toml --lefs $(TECH_LEF) $(CELL_LEFS)

check-floorplan: $(PHY)/4_3_detail.odb
	$(CHECK_FLOORPLAN) --def $(PHY)/4_3_detail.def

check-floorplan-case: $(PHY)/4_3_detail.odb
	for case in tests/cases/floorplan_*.json; do \
	  $(CHECK_FLOORPLAN) --def $(PHY)/4_3_detail.def --expect-failure $$case || exit 1; \
	done

# Equivalence of the placed netlist with the RTL, in functional mode: scan_en held at 0 and
# the scan outputs taken off both designs. The hints of synthesis hold its stages and the
# inferred clock gates.
equiv-phy: $(PHY)/4_3_detail.odb
	$(call equivalence,fxs_phy,$(PHY)/equiv,$(PHY)/4_3_detail.v,$(PHY_FILES),$(PHY)/synth/hints,scan_en=0,scan_out,TAPCELL_ASAP7_75t_R)

# CI: synthesis through placement, whose stages stop at an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply; then the
# floorplan check, its failing cases, and the equivalence of the last netlist
ci-flow: place-phy
	$(MAKE) check-floorplan check-floorplan-case equiv-phy

# Landing check: the sign-off command on the sources (bench, coverage and mutants of the
# whole design at the top, the partition's own bench), then the CI flow and each level's
# constraints. Each run has its own folder, because a run empties the one it writes.
ci: ci-flow synth-top
	signoff run signoff/fxs_top.toml -j 8 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top
	signoff run signoff/fxs_phy.toml -j 8 --only lock,design,bench --out $(BUILD)/signoff/ci_phy
	signoff run signoff/fxs_phy.toml --early $(PHY)/4_3_detail.def
	signoff run signoff/fxs_top.toml --early $(TOP)/synth/fxs_top.v

# Layout picture, drawn by OpenROAD from the placed DEF
picture-phy: $(PHY)/4_3_detail.odb
	QT_QPA_PLATFORM=offscreen FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEFS='$(CELL_LEFS)' \
	  FLOW_DEF=$(PHY)/4_3_detail.def FLOW_IMAGE=$(PHY)/placed.png \
	  openroad -exit -no_init flow/common/picture.tcl > $(PHY)/picture.log 2>&1

# Picture of the routed partition
picture-route-phy: $(PHY)/final.def
	QT_QPA_PLATFORM=offscreen FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEFS='$(CELL_LEFS)' \
	  FLOW_DEF=$(PHY)/final.def FLOW_IMAGE=$(PHY)/routed.png \
	  openroad -exit -no_init flow/common/picture.tcl > $(PHY)/picture_route.log 2>&1

# Sign-off of the routed partition, whole, in the background of a working session; between
# layouts, SIGNOFF_CHECKS=slack,electrical,clocks runs a part
SIGNOFF_JOBS := 8
signoff-phy: $(PHY)/final.gds $(PHY_VIEW_LIBS) $(VIEWS)/fxs_phy.lef
	$(MAKE) handoff-phy
	signoff run signoff/fxs_phy.toml -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_CHECKS),--only $(SIGNOFF_CHECKS) --out $(BUILD)/signoff/fxs_phy_quick)

clean-phy:
	rm -rf $(PHY)

# Top layout, on the same conventions
-include flow/top/top.mk

# The project's own checks of the final netlists and layouts
include checks.mk

# Hand-off views for chip integration
include handoff.mk
