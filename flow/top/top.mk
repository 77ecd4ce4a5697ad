# fxs_top layout from the floorplan to GDS, its sign-off runs and the flat timing check. Included by
# the Makefile, whose kit, stamp and layout definitions it uses.

TOP_NETLIST ?= $(TOP)/synth/fxs_top.v

# Partition views. Until the partition flow has written its own, the top writes a copy from the
# partition's routed database (TOP_PHY_DB), one corner a session, with the partition's own script.
TOP_PHY_VIEWS := $(TOP)/phy_views
TOP_PHY_DB ?= $(PHY)/final.odb
TOP_PHY_SETTINGS ?= $(PHY_SETTINGS)
TOP_PHY_LEF := $(TOP_PHY_VIEWS)/fxs_phy.lef
TOP_PHY_LIBS := $(foreach corner,slow typical fast,$(TOP_PHY_VIEWS)/fxs_phy_$(corner).lib)
TOP_PHY_OWN_VIEWS := $(wildcard $(VIEWS)/fxs_phy.lef)

# The source is stamped by content and named by path only, so that nothing here asks make to
# rebuild the partition.
TOP_PHY_SOURCE = $(if $(TOP_PHY_OWN_VIEWS),$(VIEWS)/fxs_phy.lef $(PHY_VIEW_LIBS),$(TOP_PHY_DB) $(TOP_PHY_SETTINGS))

$(TOP_PHY_VIEWS)/source.stamp: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(TOP_PHY_SOURCE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

views-top: $(TOP_PHY_LEF) $(TOP_PHY_LIBS)

$(TOP_PHY_LEF): $(TOP_PHY_VIEWS)/fxs_phy_slow.lib

$(TOP_PHY_VIEWS)/fxs_phy_slow.lib: private export FLOW_LIBS = $(SYNTH_LIBS)
$(TOP_PHY_VIEWS)/fxs_phy_typical.lib: private export FLOW_LIBS = $(TYPICAL_LIBS)
$(TOP_PHY_VIEWS)/fxs_phy_fast.lib: private export FLOW_LIBS = $(FAST_LIBS)
$(TOP_PHY_VIEWS)/fxs_phy_%.lib: export FLOW_PLATFORM = $(PLATFORM)
$(TOP_PHY_VIEWS)/fxs_phy_%.lib: export FLOW_SETTINGS = $(TOP_PHY_SETTINGS)
$(TOP_PHY_VIEWS)/fxs_phy_%.lib: export FLOW_DONT_USE = $(LAYOUT_DONT_USE)
$(TOP_PHY_VIEWS)/fxs_phy_%.lib: export FLOW_SDC = constraints/fxs_phy.sdc
$(TOP_PHY_VIEWS)/fxs_phy_%.lib: export FLOW_TOP = fxs_phy
$(TOP_PHY_VIEWS)/fxs_phy_%.lib: export FLOW_REPORTS = $(TOP_PHY_VIEWS)
$(TOP_PHY_VIEWS)/fxs_phy_%.lib: export FLOW_IN = $(TOP_PHY_DB)
$(TOP_PHY_VIEWS)/fxs_phy_%.lib: export FLOW_OUT = $(TOP_PHY_VIEWS)/fxs_phy_$*
$(TOP_PHY_VIEWS)/fxs_phy_%.lib: export FLOW_VIEWS = $(TOP_PHY_VIEWS)
$(TOP_PHY_VIEWS)/fxs_phy_%.lib: export FLOW_VIEW_CORNER = $*
$(TOP_PHY_VIEWS)/fxs_phy_%.lib: export SDC_VIEWS = 1
$(TOP_PHY_VIEWS)/fxs_phy_%.lib: $(TOP_PHY_VIEWS)/source.stamp flow/phy/views.tcl constraints/fxs_phy.sdc
ifneq ($(TOP_PHY_OWN_VIEWS),)
	cp $(VIEWS)/fxs_phy_$*.lib $@
	$(if $(filter slow,$*),cp $(VIEWS)/fxs_phy.lef $(TOP_PHY_LEF))
else
	$(call layout,flow/phy/views.tcl,$(TOP_PHY_VIEWS)/fxs_phy_$*.log)
endif

# Timing of the top: the kit's views and the partition's, each corner's last
TOP_LIBS := $(SYNTH_LIBS) $(TOP_PHY_VIEWS)/fxs_phy_slow.lib
TOP_FAST_LIBS := $(FAST_LIBS) $(TOP_PHY_VIEWS)/fxs_phy_fast.lib

TOP_FLOORPLAN := $(TOP)/floorplan.tsv
TOP_BUMP_MAP := flow/top/bumps.csv
TOP_REPORTS := $(TOP)/reports
TOP_IR_DIR := $(TOP)/ir
# Supply of the typical corner, at which the drop is estimated
TOP_SUPPLY := 0.7

.PHONY: views-top floorplan-top pins-top grid-top place-top congestion-top cts-top route-top eco-top gds-top \
  signoff-top signoff-top-quick flat-timing ir-top bumps-top picture-top clean-top

$(TOP)/%.odb: export FLOW_PLATFORM = $(PLATFORM)
$(TOP)/%.odb: export FLOW_TECH_LEF = $(TECH_LEF)
$(TOP)/%.odb: export FLOW_CELL_LEFS = $(CELL_LEFS)
$(TOP)/%.odb: export FLOW_LIBS = $(TOP_LIBS)
$(TOP)/%.odb: export FLOW_DONT_USE = $(LAYOUT_DONT_USE)
$(TOP)/%.odb: export FLOW_TOP = fxs_top
$(TOP)/%.odb: export FLOW_REPORTS = $(TOP_REPORTS)
$(TOP)/%.odb: export FLOW_OUT = $(basename $@)
$(TOP)/%.odb: export TOP_PHY_LEF := $(TOP_PHY_LEF)
$(TOP)/%.odb: export TOP_FLOORPLAN := $(TOP_FLOORPLAN)
$(TOP)/%.odb: export TOP_BUMP_MAP := $(TOP_BUMP_MAP)
$(TOP)/%.odb: export FLOW_SETTINGS = flow/top/settings.tcl
$(TOP)/%.odb: export FLOW_SDC = constraints/fxs_top.sdc

TOP_LAYOUT_INPUTS := $(TOP_PHY_LEF) $(TOP_LIBS) $(CELL_LEFS) flow/common/save.tcl flow/top/figures.tcl
# Stages from the placement on open the design as the partition's stages do.
TOP_STAGE_INPUTS := $(TOP_LAYOUT_INPUTS) flow/top/open.tcl flow/top/settings.tcl constraints/fxs_top.sdc \
  $(addprefix flow/common/,open.tcl layers.tcl constraints.tcl check_constraints.tcl check_macros.tcl \
  check_supplies.tcl)
TOP_LAYOUT_SETTINGS = $(LAYOUT_TOOL) $(LAYOUT_DONT_USE) $(THREADS)

# Floorplan: die from the partition's outline, partitions, rows and taps
floorplan-top: $(TOP)/1_floorplan.odb

$(TOP)/1_floorplan.stamp: STAGE_SETTINGS = $(TOP_LAYOUT_SETTINGS)
$(TOP)/1_floorplan.stamp: $(TOP_NETLIST) flow/top/floorplan.tcl $(TOP_LAYOUT_INPUTS) FORCE
	$(stamp)

$(TOP)/1_floorplan.odb: private export FLOW_NETLIST = $(TOP_NETLIST)
$(TOP)/1_floorplan.odb: $(TOP)/1_floorplan.stamp
	$(call layout,flow/top/floorplan.tcl,$(TOP)/1_floorplan.log)
	@grep '^floorplan:' $(TOP)/1_floorplan.log

$(TOP_FLOORPLAN): $(TOP)/1_floorplan.odb ;

# Pins: PCS lanes over their partitions' pins, the rest on the west edge of the spine
pins-top: $(TOP)/2_pins.odb

$(TOP)/2_pins.stamp: STAGE_SETTINGS = $(TOP_LAYOUT_SETTINGS)
$(TOP)/2_pins.stamp: $(TOP)/1_floorplan.odb flow/top/pins.tcl $(TOP_LAYOUT_INPUTS) FORCE
	$(stamp)

$(TOP)/2_pins.odb: private export FLOW_IN = $(TOP)/1_floorplan.odb
$(TOP)/2_pins.odb: $(TOP)/2_pins.stamp
	$(call layout,flow/top/pins.tcl,$(TOP)/2_pins.log)

# Bump map, written into the source tree for the die of the floorplan
bumps-top: $(TOP_FLOORPLAN)
	python3 flow/top/bumps.py map --floorplan $(TOP_FLOORPLAN) --out $(TOP_BUMP_MAP)

# Supply grid, fed at the bumps
grid-top: $(TOP)/3_grid.odb

$(TOP)/3_grid.stamp: STAGE_SETTINGS = $(TOP_LAYOUT_SETTINGS)
$(TOP)/3_grid.stamp: $(TOP)/2_pins.odb flow/top/grid.tcl $(TOP_BUMP_MAP) $(TOP_LAYOUT_INPUTS) FORCE
	$(stamp)

$(TOP)/3_grid.odb: private export FLOW_IN = $(TOP)/2_pins.odb
$(TOP)/3_grid.odb: $(TOP)/3_grid.stamp
	python3 flow/top/bumps.py check --floorplan $(TOP_FLOORPLAN) --map $(TOP_BUMP_MAP)
	$(call layout,flow/top/grid.tcl,$(TOP)/3_grid.log)
	@grep '^grid:' $(TOP)/3_grid.log

# Static drop from the bumps to the partitions' pins at the estimated peak power, on the first placement
ir-top: $(TOP_IR_DIR)/summary.tsv

$(TOP_IR_DIR)/summary.tsv: export FLOW_PLATFORM = $(PLATFORM)
$(TOP_IR_DIR)/summary.tsv: export FLOW_LIBS = $(SYNTH_LIBS)
$(TOP_IR_DIR)/summary.tsv: export FLOW_IN = $(TOP)/4_place.odb
$(TOP_IR_DIR)/summary.tsv: export TOP_FLOORPLAN := $(TOP_FLOORPLAN)
$(TOP_IR_DIR)/summary.tsv: export TOP_IR_DIR := $(TOP_IR_DIR)
$(TOP_IR_DIR)/summary.tsv: export TOP_SUPPLY := $(TOP_SUPPLY)
$(TOP_IR_DIR)/summary.tsv: $(TOP)/4_place.odb $(TOP_BUMP_MAP) flow/top/ir.tcl flow/top/ir.py \
  flow/top/bumps.py flow/top/raster.py
	@mkdir -p $(TOP_IR_DIR)
	python3 flow/top/bumps.py sources --map $(TOP_BUMP_MAP) --net VDD --volts $(TOP_SUPPLY) --out $(TOP_IR_DIR)/VDD.vsrc
	python3 flow/top/bumps.py sources --map $(TOP_BUMP_MAP) --net VSS --volts 0.0 --out $(TOP_IR_DIR)/VSS.vsrc
	$(call layout,flow/top/ir.tcl,$(TOP_IR_DIR)/ir.log)
	python3 flow/top/ir.py --runs $(TOP_IR_DIR)/runs.tsv --floorplan $(TOP_FLOORPLAN) \
	  --bumps $(TOP_BUMP_MAP) --supply $(TOP_SUPPLY) --out $(TOP_IR_DIR)

# Placement of the spine logic in its regions
place-top: $(TOP)/4_place.odb

$(TOP)/4_place.stamp: STAGE_SETTINGS = $(TOP_LAYOUT_SETTINGS)
$(TOP)/4_place.stamp: $(TOP)/3_grid.odb flow/top/place.tcl flow/common/scan_stitch.tcl flow/common/scan_swap.tcl \
  flow/common/report_placed.tcl $(FLOW_HOOK_PLACED_REPORT) $(TOP_STAGE_INPUTS) FORCE
	$(stamp)

$(TOP)/4_place.odb: private export FLOW_IN = $(TOP)/3_grid.odb
$(TOP)/4_place.odb: $(TOP)/4_place.stamp
	$(call layout,flow/top/place.tcl,$(TOP)/4_place.log)
	@grep '^place:' $(TOP)/4_place.log

# Global route of the placement, and the wires across the spine against its tracks
congestion-top: $(TOP_REPORTS)/congestion/spine_crossings.tsv

$(TOP)/4_congestion.stamp: STAGE_SETTINGS = $(TOP_LAYOUT_SETTINGS)
$(TOP)/4_congestion.stamp: $(TOP)/4_place.odb flow/top/congestion.tcl $(TOP_LAYOUT_INPUTS) FORCE
	$(stamp)

$(TOP)/4_congestion.odb: private export FLOW_IN = $(TOP)/4_place.odb
$(TOP)/4_congestion.odb: $(TOP)/4_congestion.stamp
	$(call layout,flow/top/congestion.tcl,$(TOP)/4_congestion.log)
	@grep '^congestion:' $(TOP)/4_congestion.log

$(TOP_REPORTS)/congestion/spine_crossings.tsv: $(TOP)/4_congestion.odb flow/top/congestion.py flow/top/raster.py
	python3 flow/top/congestion.py --guides $(TOP_REPORTS)/4_congestion.guides \
	  --def $(TOP)/4_place.def --floorplan $(TOP_FLOORPLAN) --out $(TOP_REPORTS)/congestion

# Clock tree against the partitions' insertion delay, repair at the slow and fast corners,
# detailed placement
TOP_REPAIR_INPUTS := $(TOP_STAGE_INPUTS) $(TOP_FAST_LIBS) flow/common/report_stage.tcl

cts-top: $(TOP)/5_cts.odb

$(TOP)/5_cts.stamp: STAGE_SETTINGS = $(TOP_LAYOUT_SETTINGS)
$(TOP)/5_cts.stamp: $(TOP)/4_place.odb flow/top/clock_tree.tcl $(TOP_REPAIR_INPUTS) FORCE
	$(stamp)

$(TOP)/5_cts.odb: private export FLOW_IN = $(TOP)/4_place.odb
$(TOP)/5_cts.odb: private export FLOW_FAST_LIBS = $(TOP_FAST_LIBS)
$(TOP)/5_cts.odb: $(TOP)/5_cts.stamp
	$(call layout,flow/top/clock_tree.tcl,$(TOP)/5_cts.log)
	@grep '^clock:' $(TOP)/5_cts.log

# Global route and repair on its wires; it stops on overflow and on a setup miss that
# detailed routing can't be expected to close.
$(TOP)/6_1_groute.stamp: STAGE_SETTINGS = $(TOP_LAYOUT_SETTINGS)
$(TOP)/6_1_groute.stamp: $(TOP)/5_cts.odb flow/top/global_route.tcl $(TOP_REPAIR_INPUTS) FORCE
	$(stamp)

$(TOP)/6_1_groute.odb: private export FLOW_IN = $(TOP)/5_cts.odb
$(TOP)/6_1_groute.odb: private export FLOW_FAST_LIBS = $(TOP_FAST_LIBS)
$(TOP)/6_1_groute.odb: $(TOP)/6_1_groute.stamp
	$(call layout,flow/top/global_route.tcl,$(TOP)/6_1_groute.log)
	@grep '^route:' $(TOP)/6_1_groute.log

# Detailed route on M1 to M7, repair on extracted wires and fill
route-top: $(TOP)/final.def

$(TOP)/6_2_route.stamp: STAGE_SETTINGS = $(TOP_LAYOUT_SETTINGS)
$(TOP)/6_2_route.stamp: $(TOP)/6_1_groute.odb flow/top/detail_route.tcl $(TOP_REPAIR_INPUTS) FORCE
	$(stamp)

$(TOP)/6_2_route.odb: private export FLOW_IN = $(TOP)/6_1_groute.odb
$(TOP)/6_2_route.odb: private export FLOW_FAST_LIBS = $(TOP_FAST_LIBS)
$(TOP)/6_2_route.odb: $(TOP)/6_2_route.stamp
	$(call layout,flow/top/detail_route.tcl,$(TOP)/6_2_route.log)
	@grep '^route:' $(TOP)/6_2_route.log

# Post-route ECO: repair on extracted wires and incremental routing of the touched nets. A
# routed database that misses nothing passes through unchanged.
eco-top: $(TOP)/7_eco.odb

$(TOP)/7_eco.stamp: STAGE_SETTINGS = $(TOP_LAYOUT_SETTINGS)
$(TOP)/7_eco.stamp: $(TOP)/6_2_route.odb flow/top/eco.tcl flow/common/eco.tcl $(TOP_REPAIR_INPUTS) FORCE
	$(stamp)

$(TOP)/7_eco.odb: private export FLOW_IN = $(TOP)/6_2_route.odb
$(TOP)/7_eco.odb: private export FLOW_FAST_LIBS = $(TOP_FAST_LIBS)
$(TOP)/7_eco.odb: $(TOP)/7_eco.stamp
	$(call layout,flow/top/eco.tcl,$(TOP)/7_eco.log)
	@grep '^eco:' $(TOP)/7_eco.log

# The ECO's database as final.odb, final.def and final.v
$(TOP)/final.def: private export FLOW_LIBS = $(TOP_LIBS)
$(TOP)/final.def: private export FLOW_IN = $(TOP)/7_eco.odb
$(TOP)/final.def: private export FLOW_OUT = $(TOP)/final
$(TOP)/final.def: $(TOP)/7_eco.odb flow/top/final.tcl
	$(call layout,flow/top/final.tcl,$(TOP)/final.log)
	@grep '^final:' $(TOP)/final.log

# Layout of the top with the kit's cells and the partition's own layout, which the DEF places
# eight times. The SRAM model has no GDS, so its cell stays empty. The partition's GDS is
# stamped by content and named by path only.
TOP_PHY_GDS ?= $(PHY)/final.gds

$(TOP)/phy_gds.stamp: FORCE
	@sha256sum $(TOP_PHY_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

gds-top: $(TOP)/final.gds

$(TOP)/final.gds: $(TOP)/final.def $(TOP)/phy_gds.stamp $(TOP_PHY_LEF) scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(TOP)/final.def --top fxs_top --tech $(KLAYOUT_TECH) \
	  --lefs $(TECH_LEF) $(CELL_LEFS) $(TOP_PHY_LEF) --gds $(CELL_GDS) $(TOP_PHY_GDS) \
	  --allow-empty '$(SRAM)' -o $@ > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }
	@tail -1 $(TOP)/gds.log

# Sign-off: the whole run, whose check of the levels needs the partition's own run, and a
# quick one of timing, limits and the tree between layouts
SIGNOFF_JOBS ?= 8

signoff-top: $(TOP)/final.gds
	$(MAKE) handoff-top
	signoff run signoff/fxs_top.toml --out $(BUILD)/signoff/fxs_top_full -j $(SIGNOFF_JOBS)

signoff-top-quick: $(TOP)/final.def
	signoff run signoff/fxs_top.toml --only slack,electrical,clocks --out $(BUILD)/signoff/fxs_top_quick \
	  -j $(SIGNOFF_JOBS)

# Flat timing across the hierarchy: both levels' routed netlists, each partition copy with the
# partition's extracted wires under its instance, at the slow and fast corners in every mode
FLAT := $(TOP)/flat
FLAT_PHY_DB ?= $(PHY)/final.odb
FLAT_PHY_NETLIST ?= $(PHY)/final.v
FLAT_PHY_SPEF ?= $(FLAT)/fxs_phy.spef
FLAT_RUNS := $(foreach mode,func shift mbist,$(foreach corner,slow fast,$(mode).$(corner)))

$(FLAT)/%.spef: export FLOW_PLATFORM = $(PLATFORM)
$(FLAT)/%.spef: export FLOW_LIBS = $(SYNTH_LIBS)

$(FLAT)/fxs_top.spef: private export FLOW_IN = $(TOP)/final.odb
$(FLAT)/fxs_top.spef: private export FLOW_OUT = $@
$(FLAT)/fxs_top.spef: $(TOP)/final.def flow/top/spef.tcl
	@mkdir -p $(FLAT)
	$(call layout,flow/top/spef.tcl,$(FLAT)/fxs_top.spef.log)

$(FLAT)/phy_db.stamp: FORCE
	@mkdir -p $(FLAT)
	@sha256sum $(FLAT_PHY_DB) $(FLAT_PHY_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLAT)/fxs_phy.spef: private export FLOW_IN = $(FLAT_PHY_DB)
$(FLAT)/fxs_phy.spef: private export FLOW_OUT = $@
$(FLAT)/fxs_phy.spef: $(FLAT)/phy_db.stamp flow/top/spef.tcl
	$(call layout,flow/top/spef.tcl,$(FLAT)/fxs_phy.spef.log)

$(FLAT_RUNS:%=$(FLAT)/%.summary): $(FLAT)/%.summary: $(FLAT)/fxs_top.spef $(FLAT_PHY_SPEF) \
  scripts/flat_timing.tcl constraints/fxs_top.sdc
	SIGNOFF_MODE=$(basename $*) FLAT_CORNER=$(subst .,,$(suffix $*)) \
	  FLAT_LIBS='$(if $(filter %.fast,$*),$(FAST_LIBS),$(SYNTH_LIBS))' \
	  FLAT_TOP_NETLIST=$(TOP)/final.v FLAT_PHY_NETLIST=$(FLAT_PHY_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT)/fxs_top.spef FLAT_PHY_SPEF=$(FLAT_PHY_SPEF) FLAT_REPORTS=$(FLAT) \
	  $(call layout,scripts/flat_timing.tcl,$(FLAT)/$*.log)

flat-timing: $(FLAT_RUNS:%=$(FLAT)/%.summary)
	@{ printf 'mode\tcorner\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps\thold_tns_ps\n'; \
	  cat $(FLAT_RUNS:%=$(FLAT)/%.summary); } | tee $(FLAT)/summary.tsv

# Pictures of the grid, the placement and the routed top, drawn by OpenROAD from the DEFs
picture-top: $(TOP)/3_grid.odb $(TOP)/4_place.odb $(TOP)/final.def
	for stage in 3_grid 4_place final; do \
	  QT_QPA_PLATFORM=offscreen FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEFS='$(CELL_LEFS)' \
	    TOP_PHY_LEF=$(TOP_PHY_LEF) TOP_PICTURE_DEF=$(abspath $(TOP))/$$stage.def \
	    TOP_PICTURE=$(abspath $(TOP))/$$stage \
	    openroad -gui -no_init -no_splash flow/top/picture.tcl > $(TOP)/$$stage.picture.log 2>&1 || exit 1; \
	done

clean-top:
	rm -rf $(addprefix $(TOP)/,ir reports phy_views flat) $(TOP)/[0-9]_* $(TOP)/final.*
