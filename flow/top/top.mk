# fxs_top layout: floorplan, pins, supply grid with its bumps, spine placement, the first drop estimate
# and the spine's congestion. Included by the Makefile, whose kit, stamp and layout definitions it uses.

TOP_NETLIST ?= $(TOP)/synth/fxs_top.v

# The partition's abstract: its own flow's LEF once that exists, else the planned outline.
PHY_LEF ?= $(PHY)/fxs_phy.lef
TOP_PLANNED_LEF := $(TOP)/abstract/fxs_phy.lef
TOP_PHY_LEF ?= $(if $(wildcard $(PHY_LEF)),$(PHY_LEF),$(TOP_PLANNED_LEF))

TOP_FLOORPLAN := $(TOP)/floorplan.tsv
TOP_BUMP_MAP := flow/top/bumps.csv
TOP_REPORTS := $(TOP)/reports
TOP_IR_DIR := $(TOP)/ir
# Supply of the typical corner, at which the drop is estimated
TOP_SUPPLY := 0.7

.PHONY: floorplan-top pins-top grid-top place-top congestion-top ir-top bumps-top picture-top clean-top

$(TOP_PLANNED_LEF): flow/top/placeholder.py doc/interface.rst
	python3 flow/top/placeholder.py --interface doc/interface.rst --lef $@

$(TOP)/%.odb: export FLOW_PLATFORM = $(PLATFORM)
$(TOP)/%.odb: export FLOW_TECH_LEF = $(TECH_LEF)
$(TOP)/%.odb: export FLOW_CELL_LEFS = $(CELL_LEFS)
$(TOP)/%.odb: export FLOW_LIBS = $(SYNTH_LIBS)
$(TOP)/%.odb: export FLOW_DONT_USE = $(LAYOUT_DONT_USE)
$(TOP)/%.odb: export FLOW_TOP = fxs_top
$(TOP)/%.odb: export FLOW_REPORTS = $(TOP_REPORTS)
$(TOP)/%.odb: export FLOW_OUT = $(basename $@)
$(TOP)/%.odb: export TOP_PHY_LEF := $(TOP_PHY_LEF)
$(TOP)/%.odb: export TOP_FLOORPLAN := $(TOP_FLOORPLAN)
$(TOP)/%.odb: export TOP_BUMP_MAP := $(TOP_BUMP_MAP)

TOP_LAYOUT_INPUTS := $(TOP_PHY_LEF) $(SYNTH_LIBS) $(CELL_LEFS) flow/common/save.tcl flow/top/figures.tcl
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
$(TOP)/4_place.stamp: $(TOP)/3_grid.odb flow/top/place.tcl $(TOP_LAYOUT_INPUTS) FORCE
	$(stamp)

$(TOP)/4_place.odb: private export FLOW_IN = $(TOP)/3_grid.odb
$(TOP)/4_place.odb: $(TOP)/4_place.stamp
	$(call layout,flow/top/place.tcl,$(TOP)/4_place.log)
	@grep '^place:' $(TOP)/4_place.log

# Global route of the placement, and the wires across the spine against its tracks
congestion-top: $(TOP_REPORTS)/congestion/spine_crossings.tsv

$(TOP)/5_route_global.stamp: STAGE_SETTINGS = $(TOP_LAYOUT_SETTINGS)
$(TOP)/5_route_global.stamp: $(TOP)/4_place.odb flow/top/congestion.tcl $(TOP_LAYOUT_INPUTS) FORCE
	$(stamp)

$(TOP)/5_route_global.odb: private export FLOW_IN = $(TOP)/4_place.odb
$(TOP)/5_route_global.odb: $(TOP)/5_route_global.stamp
	$(call layout,flow/top/congestion.tcl,$(TOP)/5_route_global.log)
	@grep '^congestion:' $(TOP)/5_route_global.log

$(TOP_REPORTS)/congestion/spine_crossings.tsv: $(TOP)/5_route_global.odb flow/top/congestion.py flow/top/raster.py
	python3 flow/top/congestion.py --guides $(TOP_REPORTS)/5_route_global.guides \
	  --def $(TOP)/4_place.def --floorplan $(TOP_FLOORPLAN) --out $(TOP_REPORTS)/congestion

# Pictures of the grid and of the placement, drawn by OpenROAD from the DEFs
picture-top: $(TOP)/3_grid.odb $(TOP)/4_place.odb
	for stage in 3_grid 4_place; do \
	  QT_QPA_PLATFORM=offscreen FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEFS='$(CELL_LEFS)' \
	    TOP_PHY_LEF=$(TOP_PHY_LEF) TOP_PICTURE_DEF=$(abspath $(TOP))/$$stage.def \
	    TOP_PICTURE=$(abspath $(TOP))/$$stage \
	    openroad -gui -no_init -no_splash flow/top/picture.tcl > $(TOP)/$$stage.picture.log 2>&1 || exit 1; \
	done

clean-top:
	rm -rf $(addprefix $(TOP)/,abstract ir reports) $(TOP)/[0-9]_*
