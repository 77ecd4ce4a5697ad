# Hand-off of fxs_top and fxs_phy to chip integration, and its check. Included by the Makefile,
# whose kit, views and layout definitions it uses.

.PHONY: handoff handoff-phy handoff-top handoff-views check-handoff check-handoff-case

HANDOFF := $(BUILD)/handoff
HANDOFF_PHY := $(HANDOFF)/fxs_phy
HANDOFF_TOP := $(HANDOFF)/fxs_top
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift mbist

# Routed databases of both levels, stamped by content and named by path only, so that nothing
# here asks make to rebuild a layout
HANDOFF_PHY_DB ?= $(PHY)/final.odb
HANDOFF_PHY_NETLIST ?= $(PHY)/final.v
HANDOFF_PHY_GDS ?= $(PHY)/final.gds
HANDOFF_PHY_VIEWS ?= $(VIEWS)
HANDOFF_TOP_DB ?= $(TOP)/final.odb
HANDOFF_TOP_NETLIST ?= $(TOP)/final.v
HANDOFF_TOP_GDS ?= $(TOP)/final.gds

$(HANDOFF_WORK)/phy.stamp: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(HANDOFF_PHY_DB) $(HANDOFF_PHY_NETLIST) $(HANDOFF_PHY_GDS) $(HANDOFF_PHY_VIEWS)/fxs_phy.lef \
	  $(HANDOFF_CORNERS:%=$(HANDOFF_PHY_VIEWS)/fxs_phy_%.lib) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_WORK)/top.stamp: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(HANDOFF_TOP_DB) $(HANDOFF_TOP_NETLIST) $(HANDOFF_TOP_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Kit views of a corner
handoff_kit_libs = $(if $(filter slow,$(1)),$(SYNTH_LIBS),$(if $(filter typical,$(1)),$(TYPICAL_LIBS),$(FAST_LIBS)))

# A view with the tool's own first line replaced by the project's
#   $(call handoff_stamp,SCRIPT,IN,OUT)
handoff_stamp = python3 scripts/handoff/stamp_view.py --target handoff-views --script $(1) $(2) $(3)

HANDOFF_PHY_FILES := $(addprefix $(HANDOFF_PHY)/,fxs_phy.lef $(HANDOFF_CORNERS:%=fxs_phy_%.lib) \
  fxs_phy.gds fxs_phy.v $(HANDOFF_CORNERS:%=fxs_phy_%.spef))
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,fxs_top.lef $(HANDOFF_CORNERS:%=fxs_top_%.lib) \
  fxs_top.gds fxs_top.v $(HANDOFF_CORNERS:%=fxs_top_%.spef) $(HANDOFF_MODES:%=fxs_top_%.sdc) \
  clocks.csv pins.csv bumps.csv grid_layers.csv grid_landing.csv grid_vias.csv)

handoff: handoff-phy handoff-top

handoff-phy: $(HANDOFF_PHY_FILES)

handoff-top: $(HANDOFF_TOP_FILES)

# Partition: the views that its own flow writes, its layout and netlist

$(HANDOFF_PHY)/fxs_phy.lef: $(HANDOFF_WORK)/phy.stamp scripts/handoff/stamp_view.py
	@mkdir -p $(dir $@)
	$(call handoff_stamp,flow/phy/views.tcl,$(HANDOFF_PHY_VIEWS)/fxs_phy.lef,$@)

$(HANDOFF_PHY)/fxs_phy_%.lib: $(HANDOFF_WORK)/phy.stamp scripts/handoff/stamp_view.py
	@mkdir -p $(dir $@)
	$(call handoff_stamp,flow/phy/views.tcl,$(HANDOFF_PHY_VIEWS)/fxs_phy_$*.lib,$@)

$(HANDOFF_PHY)/fxs_phy.gds: $(HANDOFF_WORK)/phy.stamp
	@mkdir -p $(dir $@)
	cp $(HANDOFF_PHY_GDS) $@

$(HANDOFF_PHY)/fxs_phy.v: $(HANDOFF_WORK)/phy.stamp
	@mkdir -p $(dir $@)
	cp $(HANDOFF_PHY_NETLIST) $@

# Parasitics of the routed partition, written in a session of each corner
$(HANDOFF_PHY)/fxs_phy_%.spef: export FLOW_PLATFORM = $(PLATFORM)
$(HANDOFF_PHY)/fxs_phy_%.spef: export FLOW_IN = $(HANDOFF_PHY_DB)
$(HANDOFF_PHY)/fxs_phy_%.spef: $(HANDOFF_WORK)/phy.stamp flow/handoff/parasitics.tcl
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	FLOW_LIBS='$(call handoff_kit_libs,$*)' FLOW_OUT=$@ \
	  $(call layout,flow/handoff/parasitics.tcl,$(HANDOFF_WORK)/fxs_phy_$*.spef.log)

# Top: its own abstract, timing model and parasitics, each corner in a session of its own, on
# the partitions' views of that corner. The slow session also writes the abstract.
$(HANDOFF_TOP)/fxs_top_%.lib: export FLOW_PLATFORM = $(PLATFORM)
$(HANDOFF_TOP)/fxs_top_%.lib: export FLOW_IN = $(HANDOFF_TOP_DB)
$(HANDOFF_TOP)/fxs_top_%.lib: export FLOW_SDC = constraints/fxs_top.sdc
$(HANDOFF_TOP)/fxs_top_%.lib: export SDC_VIEWS = 1
$(HANDOFF_TOP)/fxs_top_%.lib: export HANDOFF_OUT = $(HANDOFF_WORK)
$(HANDOFF_TOP)/fxs_top_%.lib: $(HANDOFF_WORK)/top.stamp $(HANDOFF_PHY)/fxs_phy_%.lib flow/handoff/top_views.tcl \
  constraints/fxs_top.sdc scripts/handoff/stamp_view.py
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	FLOW_LIBS='$(call handoff_kit_libs,$*) $(HANDOFF_PHY)/fxs_phy_$*.lib' HANDOFF_CORNER=$* \
	  $(call layout,flow/handoff/top_views.tcl,$(HANDOFF_WORK)/fxs_top_$*.log)
	$(call handoff_stamp,flow/handoff/top_views.tcl,$(HANDOFF_WORK)/fxs_top_$*.lib,$@)
	mv $(HANDOFF_WORK)/fxs_top_$*.spef $(HANDOFF_TOP)/fxs_top_$*.spef
	$(if $(filter slow,$*),$(call handoff_stamp,flow/handoff/top_views.tcl,$(HANDOFF_WORK)/fxs_top.lef,$(HANDOFF_TOP)/fxs_top.lef))

$(HANDOFF_TOP)/fxs_top_%.spef: $(HANDOFF_TOP)/fxs_top_%.lib ;

$(HANDOFF_TOP)/fxs_top.lef: $(HANDOFF_TOP)/fxs_top_slow.lib ;

$(HANDOFF_TOP)/fxs_top.v: $(HANDOFF_WORK)/top.stamp
	@mkdir -p $(dir $@)
	cp $(HANDOFF_TOP_NETLIST) $@

# Layout of the top with the partitions' own layouts in it. The SRAM model has no GDS, so its
# cell holds the SRAM's abstract from its LEF.
$(HANDOFF_TOP)/fxs_top.gds: $(HANDOFF_WORK)/top.stamp scripts/handoff/sram_abstract.py
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	$(PYTHON_EXE) scripts/handoff/sram_abstract.py --gds $(HANDOFF_TOP_GDS) --lef $(SRAM_LEF) --cell $(SRAM) \
	  --tech $(KLAYOUT_TECH) -o $@ > $(HANDOFF_WORK)/fxs_top.gds.log 2>&1 || { tail -5 $(HANDOFF_WORK)/fxs_top.gds.log; exit 1; }
	@tail -1 $(HANDOFF_WORK)/fxs_top.gds.log

# Constraints of each mode as the timing tool writes them, so that they source nothing
$(HANDOFF_TOP)/fxs_top_%.sdc: export FLOW_SDC = constraints/fxs_top.sdc
$(HANDOFF_TOP)/fxs_top_%.sdc: $(HANDOFF_TOP)/fxs_top.v $(HANDOFF_PHY)/fxs_phy_slow.lib flow/handoff/sdc.tcl \
  constraints/fxs_top.sdc
	FLOW_LIBS='$(SYNTH_LIBS) $(HANDOFF_PHY)/fxs_phy_slow.lib' HANDOFF_NETLIST=$(HANDOFF_TOP)/fxs_top.v \
	  SIGNOFF_MODE=$* FLOW_OUT=$@ $(call layout,flow/handoff/sdc.tcl,$(HANDOFF_WORK)/fxs_top_$*.sdc.log)
	@if grep -n -E '^\s*source\b' $@; then echo "$@ sources a file"; rm $@; exit 1; fi

# Pins, bumps and supply grid, read from the routed databases
$(HANDOFF_TOP)/pins.csv: export HANDOFF_BUMPS = $(TOP_BUMP_MAP)
$(HANDOFF_TOP)/pins.csv: export HANDOFF_OUT = $(HANDOFF_TOP)
$(HANDOFF_TOP)/pins.csv: export HANDOFF_WORK := $(HANDOFF_WORK)
$(HANDOFF_TOP)/pins.csv: $(HANDOFF_WORK)/top.stamp $(HANDOFF_WORK)/phy.stamp $(TOP_BUMP_MAP) \
  flow/handoff/grid.tcl flow/handoff/grid_top.tcl
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	FLOW_LIBS='$(SYNTH_LIBS)' HANDOFF_LEVEL=fxs_phy HANDOFF_DB=$(HANDOFF_PHY_DB) \
	  $(call layout,flow/handoff/grid.tcl,$(HANDOFF_WORK)/grid_phy.log)
	FLOW_LIBS='$(SYNTH_LIBS)' HANDOFF_LEVEL=fxs_top HANDOFF_DB=$(HANDOFF_TOP_DB) \
	  $(call layout,flow/handoff/grid.tcl,$(HANDOFF_WORK)/grid_top.log)
	{ echo 'level,net,layer,direction,width_um,length_um,pitch_um,first_centre_um,count'; \
	  cat $(HANDOFF_WORK)/grid_layers_fxs_phy.csv $(HANDOFF_WORK)/grid_layers_fxs_top.csv; } \
	  > $(HANDOFF_TOP)/grid_layers.csv

$(addprefix $(HANDOFF_TOP)/,bumps.csv grid_layers.csv grid_landing.csv grid_vias.csv): $(HANDOFF_TOP)/pins.csv ;

# Clock reference of the port budgets: the register that the sign-off constraints count from, and
# its early and late clock arrival in flat timing of both levels at each corner
HANDOFF_FLAT_INPUTS = HANDOFF_TOP_NETLIST=$(HANDOFF_TOP)/fxs_top.v HANDOFF_PHY_NETLIST=$(HANDOFF_PHY)/fxs_phy.v \
  HANDOFF_TOP_SPEF=$(HANDOFF_TOP)/fxs_top_$(2).spef HANDOFF_PHY_SPEF=$(HANDOFF_PHY)/fxs_phy_$(2).spef \
  HANDOFF_LIBS='$(call handoff_kit_libs,$(2))' SIGNOFF_MODE=$(1) HANDOFF_FLAT_OUT=$(3)

#   $(call handoff_flat,MODE,CORNER,OUT_STEM,LOG)
handoff_flat = $(HANDOFF_FLAT_INPUTS) $(call layout,scripts/handoff/flat_ports.tcl,$(4))

$(HANDOFF_WORK)/flat/func.%.tsv: $(HANDOFF_TOP)/fxs_top.v $(HANDOFF_PHY)/fxs_phy.v $(HANDOFF_TOP)/fxs_top_%.spef \
  $(HANDOFF_PHY)/fxs_phy_%.spef scripts/handoff/flat_ports.tcl constraints/fxs_top.sdc
	@mkdir -p $(dir $@)
	$(call handoff_flat,func,$*,$(basename $@),$(basename $@).log)

$(HANDOFF_TOP)/clocks.csv: $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/flat/func.%.tsv)
	{ echo 'clock,corner,reference_pin,early_ps,late_ps'; \
	  for corner in $(HANDOFF_CORNERS); do \
	    awk -F'\t' -v corner=$$corner '$$1 == "reference" { print $$2 "," corner "," $$3 "," $$4 "," $$5 }' \
	      $(HANDOFF_WORK)/flat/func.$$corner.tsv; \
	  done; } > $@
	@cat $@

# Commit-ready copies of both levels' LEF and Liberty views
HANDOFF_VIEW_FILES := $(HANDOFF_PHY)/fxs_phy.lef $(HANDOFF_CORNERS:%=$(HANDOFF_PHY)/fxs_phy_%.lib) \
  $(HANDOFF_TOP)/fxs_top.lef $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/fxs_top_%.lib)

handoff-views: $(HANDOFF_VIEW_FILES)
	@mkdir -p views
	cp $(HANDOFF_VIEW_FILES) views/

# Check of the hand-off
# fxs_top's LEF against the pins of the routed database and against its Liberty views, then its
# timing model with each mode's hand-off SDC against flat timing of both levels' routed
# netlists, port group by port group, at every corner.
HANDOFF_CHECK := $(BUILD)/handoff-check
HANDOFF_CHECK_CPUS ?= 5-8
# The model's worst slack of each group lies within 5 ps of flat timing, taken without the
# clock reconvergence credit that only flat timing gives.
HANDOFF_TOLERANCE_PS := 5
HANDOFF_CASES := tests/cases/handoff
HANDOFF_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))

handoff_layout = taskset -c $(HANDOFF_CHECK_CPUS) $(call layout,$(1),$(2))

# Flat timing of every mode and corner, shared by the check and its cases
$(HANDOFF_RUNS:%=$(HANDOFF_CHECK)/flat/%.tsv): $(HANDOFF_CHECK)/flat/%.tsv: $(HANDOFF_TOP)/fxs_top.v \
  $(HANDOFF_PHY)/fxs_phy.v $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/fxs_top_%.spef) \
  $(HANDOFF_CORNERS:%=$(HANDOFF_PHY)/fxs_phy_%.spef) scripts/handoff/flat_ports.tcl constraints/fxs_top.sdc
	@mkdir -p $(dir $@)
	-$(call handoff_flat_run,$(basename $*),$(subst .,,$(suffix $*)),$(basename $@),$(basename $@).log)

# A run that fails leaves no table, which the comparison then reports.
#   $(call handoff_flat_run,MODE,CORNER,OUT_STEM,LOG)
handoff_flat_run = $(HANDOFF_FLAT_INPUTS) $(call handoff_layout,scripts/handoff/flat_ports.tcl,$(4))

# The model of each corner in a clean session, with a hand-off SDC of each mode
#   $(call handoff_model_runs,DIR,LEF,LIB_DIR)
define handoff_model_runs
	@mkdir -p $(1)/model
	@python3 scripts/handoff/boundary.py --lib $(3)/fxs_top_slow.lib --cell fxs_top --top fxs_top_boundary \
	  -o $(1)/model/boundary.v > $(1)/model/boundary.log 2>&1 || true
	-@for run in $(HANDOFF_RUNS); do \
	  mode=$${run%.*}; corner=$${run#*.}; \
	  case $$corner in slow) libs='$(SYNTH_LIBS)';; typical) libs='$(TYPICAL_LIBS)';; fast) libs='$(FAST_LIBS)';; esac; \
	  HANDOFF_TECH_LEF=$(TECH_LEF) HANDOFF_LEF=$(2) HANDOFF_LIBS="$$libs" HANDOFF_LIB=$(3)/fxs_top_$$corner.lib \
	  HANDOFF_BOUNDARY=$(1)/model/boundary.v HANDOFF_SDC=$(HANDOFF_TOP)/fxs_top_$$mode.sdc \
	  HANDOFF_MODEL_OUT=$(1)/model/$$run \
	  taskset -c $(HANDOFF_CHECK_CPUS) openroad -threads $(THREADS) -no_init -no_splash -exit \
	    scripts/handoff/model_ports.tcl > $(1)/model/$$run.log 2>&1; \
	done
endef

#   $(call handoff_compare,DIR,LEF,LIB_DIR)
define handoff_compare
	@python3 scripts/handoff/check_views.py --lef $(2) --libs $(HANDOFF_CORNERS:%=$(3)/fxs_top_%.lib) \
	  --pins $(HANDOFF_TOP)/pins.csv --bumps $(HANDOFF_TOP)/bumps.csv > $(1)/views.log 2>&1 || true
	@python3 scripts/handoff/compare_ports.py --model $(1)/model --flat $(HANDOFF_CHECK)/flat \
	  --runs $(HANDOFF_RUNS) --clocks $(HANDOFF_TOP)/clocks.csv --sdc-dir $(HANDOFF_TOP) \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS) --report $(1)/slacks.tsv > $(1)/slacks.log 2>&1 || true
endef

check-handoff: $(HANDOFF_TOP_FILES) $(HANDOFF_PHY_FILES) $(HANDOFF_RUNS:%=$(HANDOFF_CHECK)/flat/%.tsv)
	@rm -rf $(HANDOFF_CHECK)/good && mkdir -p $(HANDOFF_CHECK)/good
	$(call handoff_model_runs,$(HANDOFF_CHECK)/good,$(HANDOFF_TOP)/fxs_top.lef,$(HANDOFF_TOP))
	$(call handoff_compare,$(HANDOFF_CHECK)/good,$(HANDOFF_TOP)/fxs_top.lef,$(HANDOFF_TOP))
	@$(check_verdict) --check check-handoff --report $(HANDOFF_CHECK)/good/verdict.txt \
	  $(addprefix $(HANDOFF_CHECK)/good/,views.log slacks.log)

# The good views with one pin moved in the LEF, and with one arc taken out of the slow Liberty
check-handoff-case: $(HANDOFF_TOP_FILES) $(HANDOFF_RUNS:%=$(HANDOFF_CHECK)/flat/%.tsv)
	@rm -rf $(HANDOFF_CHECK)/pin_moved $(HANDOFF_CHECK)/arc_removed
	@mkdir -p $(HANDOFF_CHECK)/pin_moved $(HANDOFF_CHECK)/arc_removed
	cp $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/fxs_top_%.lib) $(HANDOFF_CHECK)/pin_moved/
	python3 $(HANDOFF_CASES)/edit_view.py --case $(HANDOFF_CASES)/pin_moved.json \
	  --view $(HANDOFF_TOP)/fxs_top.lef -o $(HANDOFF_CHECK)/pin_moved/fxs_top.lef
	$(call handoff_model_runs,$(HANDOFF_CHECK)/pin_moved,$(HANDOFF_CHECK)/pin_moved/fxs_top.lef,$(HANDOFF_CHECK)/pin_moved)
	$(call handoff_compare,$(HANDOFF_CHECK)/pin_moved,$(HANDOFF_CHECK)/pin_moved/fxs_top.lef,$(HANDOFF_CHECK)/pin_moved)
	@$(check_verdict) --check check-handoff-case --report $(HANDOFF_CHECK)/pin_moved/verdict.txt \
	  --case $(HANDOFF_CASES)/pin_moved.json $(addprefix $(HANDOFF_CHECK)/pin_moved/,views.log slacks.log)
	cp $(HANDOFF_TOP)/fxs_top.lef $(HANDOFF_TOP)/fxs_top_typical.lib $(HANDOFF_TOP)/fxs_top_fast.lib $(HANDOFF_CHECK)/arc_removed/
	python3 $(HANDOFF_CASES)/edit_view.py --case $(HANDOFF_CASES)/arc_removed.json \
	  --view $(HANDOFF_TOP)/fxs_top_slow.lib -o $(HANDOFF_CHECK)/arc_removed/fxs_top_slow.lib
	$(call handoff_model_runs,$(HANDOFF_CHECK)/arc_removed,$(HANDOFF_CHECK)/arc_removed/fxs_top.lef,$(HANDOFF_CHECK)/arc_removed)
	$(call handoff_compare,$(HANDOFF_CHECK)/arc_removed,$(HANDOFF_CHECK)/arc_removed/fxs_top.lef,$(HANDOFF_CHECK)/arc_removed)
	@$(check_verdict) --check check-handoff-case --report $(HANDOFF_CHECK)/arc_removed/verdict.txt \
	  --case $(HANDOFF_CASES)/arc_removed.json $(addprefix $(HANDOFF_CHECK)/arc_removed/,views.log slacks.log)
