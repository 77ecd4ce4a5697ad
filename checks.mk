# Netlist and layout checks beyond sign-off, included by the Makefile after its kit variables

.PHONY: checks checks-cases scan-shift scan-shift-case x-check x-check-case bist-netlist \
  bist-netlist-case targets targets-case power-ratio power-ratio-case ir-map ir-map-case \
  check-activity check-activity-case

CHECK_DIR := $(BUILD)/checks
CHECK_CASES := tests/cases/checks

# Every check keeps to four threads on four cores of its own.
CHECK_CPUS ?= 11-14

# Netlists, layouts and views of the build, unless given. The parasitics are those that
# sign-off extracted from the same layouts, so the checks run after the sign-off of each level;
# give CHECK_PHY_SPEF= or CHECK_TOP_SPEF= empty to estimate the wires instead.
CHECK_PHY_NETLIST ?= $(PHY)/final.v
CHECK_TOP_NETLIST ?= $(TOP)/final.v
CHECK_PHY_DEF ?= $(PHY)/final.def
CHECK_TOP_DEF ?= $(TOP)/final.def
CHECK_PHY_LEF ?= $(VIEWS)/fxs_phy.lef
CHECK_PHY_SIGNOFF ?= $(BUILD)/signoff/fxs_phy
CHECK_TOP_SIGNOFF ?= $(BUILD)/signoff/fxs_top_full
CHECK_PHY_SPEF ?= $(CHECK_PHY_SIGNOFF)/parasitics/TT.spef
CHECK_TOP_SPEF ?= $(CHECK_TOP_SIGNOFF)/parasitics/TT.spef
CHECK_BUMPS ?= flow/top/bumps.csv
# Chosen once, when make starts, while the flow may still write newer ones
CHECK_PHY_NETLIST := $(CHECK_PHY_NETLIST)
CHECK_TOP_NETLIST := $(CHECK_TOP_NETLIST)
CHECK_PHY_DEF := $(CHECK_PHY_DEF)
CHECK_TOP_DEF := $(CHECK_TOP_DEF)
CHECK_PHY_LEF := $(CHECK_PHY_LEF)
CHECK_PHY_SPEF := $(CHECK_PHY_SPEF)
CHECK_TOP_SPEF := $(CHECK_TOP_SPEF)

# Every run copies its inputs first and reads only the copies, in DIR/inputs.
CHECK_INPUTS = phy.v=$(CHECK_PHY_NETLIST) top.v=$(CHECK_TOP_NETLIST) phy.def=$(CHECK_PHY_DEF) \
  top.def=$(CHECK_TOP_DEF) phy.lef=$(CHECK_PHY_LEF) bumps.csv=$(CHECK_BUMPS) \
  $(if $(CHECK_PHY_SPEF),phy.spef=$(CHECK_PHY_SPEF)) $(if $(CHECK_TOP_SPEF),top.spef=$(CHECK_TOP_SPEF))
check_snapshot = rm -rf $(1) && mkdir -p $(1) && \
  python3 scripts/checks/snapshot.py --dir $(1)/inputs $(CHECK_INPUTS) > $(1)/inputs.log 2>&1 || true
phy_spef = $(if $(CHECK_PHY_SPEF),$(1)/inputs/phy.spef)
top_spef = $(if $(CHECK_TOP_SPEF),$(1)/inputs/top.spef)

# Kit views for every threshold, so that a netlist with any mix of them reads
CHECK_VTS := RVT LVT SLVT
CHECK_LEFS = $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SRAM_LEF)
CHECK_TYPICAL_LIBS = $(foreach vt,$(CHECK_VTS), \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) $(SRAM_LIB)
CHECK_SRAM_MODEL := rtl/macro/$(SRAM).sv
CHECK_CELL_MODELS := $(CHECK_DIR)/asap7_cells.v

# Typical corner supply, clocks in ps
CHECK_SUPPLY := 0.7
CHECK_PHY_CLOCKS := clk 941
CHECK_TOP_CLOCKS := clk 941 reg_clk 10000

check_verdict = python3 scripts/checks/verdict.py

$(CHECK_CELL_MODELS): scripts/checks/cell_models.py
	@mkdir -p $(dir $@)
	python3 scripts/checks/cell_models.py --kit $(PLATFORM)/verilog/stdcell --out $@

# Simulator runs of the netlists, check_simulate and check_simulate_activity, come from
# the tool include.

# A layout session of the checks, on the same four cores
check_layout = taskset -c $(CHECK_CPUS) $(call layout,$(1),$(2))

# A copy of a netlist with the fault of a case
#   $(call check_edit,CASE,NETLIST,PARTITION_NETLIST,OUT)
check_edit = python3 scripts/checks/edit_netlist.py --case $(1) --netlist $(2) --lefs $(CHECK_LEFS) \
  --block fxs_phy=$(3) --out $(4)

checks: scan-shift x-check bist-netlist targets power-ratio ir-map check-handoff

# Each NAME-case target runs its check on the failing cases in tests/cases/checks, and passes
# only when the check fails there on the items that each case names.
checks-cases: scan-shift-case x-check-case bist-netlist-case targets-case power-ratio-case ir-map-case \
  long-runs-case

# Scan shift
# The chains are traced in the netlist, which gives each one's length and polarity (SDFH has
# only QN, so a chain inverts once for every flop and inverter on it). The testbench then
# shifts a random pattern through every chain at 100 MHz and compares it at scan_out.
#   $(call scan_trace,NAME,DIR,NETLIST,BLOCK_ARGUMENTS)
#   $(call scan_simulate,NAME,DIR,TESTBENCH_TOP,FILES,TABLE)
scan_trace = python3 scripts/checks/scan_chains.py --netlist $(3) --lefs $(CHECK_LEFS) $(4) \
  --table $(2)/$(1)_chains.hex --report $(2)/$(1)_chains.tsv > $(2)/$(1)_trace.log 2>&1 || true
scan_simulate = $(call check_simulate,$(2)/$(1)_shift.log,$(3),tb/checks/$(3).sv $(4) $(CHECK_SRAM_MODEL),+test=scan +chains=$(5))
SCAN_LOGS := inputs.log phy_trace.log phy_shift.log top_trace.log top_shift.log

SCAN_DIR := $(CHECK_DIR)/scan-shift
SCAN_IN := $(SCAN_DIR)/inputs

scan-shift: $(CHECK_CELL_MODELS)
	@$(call check_snapshot,$(SCAN_DIR))
	@$(call scan_trace,phy,$(SCAN_DIR),$(SCAN_IN)/phy.v,)
	@$(call scan_simulate,phy,$(SCAN_DIR),phy_netlist_tb,$(SCAN_IN)/phy.v,$(SCAN_DIR)/phy_chains.hex)
	@$(call scan_trace,top,$(SCAN_DIR),$(SCAN_IN)/top.v,--block fxs_phy=$(SCAN_IN)/phy.v)
	@$(call scan_simulate,top,$(SCAN_DIR),top_netlist_tb,$(SCAN_IN)/top.v $(SCAN_IN)/phy.v,$(SCAN_DIR)/top_chains.hex)
	@$(check_verdict) --check scan-shift --report $(SCAN_DIR)/verdict.txt $(addprefix $(SCAN_DIR)/,$(SCAN_LOGS))

# A partition netlist with chain 2 cut and a top netlist with one partition chain tied off. Each
# is traced, which fails, and also shifted against the intact netlist's chains, so that the
# simulation shows the break on its own.
SCAN_CASE_DIR := $(CHECK_DIR)/scan-shift-case
SCAN_CASE_IN := $(SCAN_CASE_DIR)/inputs

scan-shift-case: $(CHECK_CELL_MODELS)
	@$(call check_snapshot,$(SCAN_CASE_DIR))
	@mkdir -p $(SCAN_CASE_DIR)/intact
	@$(call scan_trace,phy,$(SCAN_CASE_DIR)/intact,$(SCAN_CASE_IN)/phy.v,)
	@$(call scan_trace,top,$(SCAN_CASE_DIR)/intact,$(SCAN_CASE_IN)/top.v,--block fxs_phy=$(SCAN_CASE_IN)/phy.v)
	$(call check_edit,$(CHECK_CASES)/scan_break_phy.json,$(SCAN_CASE_IN)/phy.v,$(SCAN_CASE_IN)/phy.v,$(SCAN_CASE_DIR)/phy_broken.v)
	$(call check_edit,$(CHECK_CASES)/scan_break_top.json,$(SCAN_CASE_IN)/top.v,$(SCAN_CASE_IN)/phy.v,$(SCAN_CASE_DIR)/top_broken.v)
	@$(call scan_trace,phy,$(SCAN_CASE_DIR),$(SCAN_CASE_DIR)/phy_broken.v,)
	@$(call scan_simulate,phy,$(SCAN_CASE_DIR),phy_netlist_tb,$(SCAN_CASE_DIR)/phy_broken.v,$(SCAN_CASE_DIR)/intact/phy_chains.hex)
	@$(call scan_trace,top,$(SCAN_CASE_DIR),$(SCAN_CASE_DIR)/top_broken.v,--block fxs_phy=$(SCAN_CASE_IN)/phy.v)
	@$(call scan_simulate,top,$(SCAN_CASE_DIR),top_netlist_tb,$(SCAN_CASE_DIR)/top_broken.v $(SCAN_CASE_IN)/phy.v,$(SCAN_CASE_DIR)/intact/top_chains.hex)
	@$(check_verdict) --check scan-shift-case --report $(SCAN_CASE_DIR)/verdict.txt \
	  --case $(CHECK_CASES)/scan_break_phy.json --case $(CHECK_CASES)/scan_break_top.json \
	  $(addprefix $(SCAN_CASE_DIR)/,$(SCAN_LOGS))

# Unknown control outputs after reset
# Four-state runs from reset, with every PHY disabled and with all of them enabled and
# running, which the top's run enables through the register port.
#   $(call unknown_runs,DIR,PHY_NETLIST,TOP_NETLIST,PARTITION_NETLIST_AT_TOP)
define unknown_runs
	@$(call check_simulate,$(1)/phy_disabled.log,phy_netlist_tb,tb/checks/phy_netlist_tb.sv $(2) $(CHECK_SRAM_MODEL),+test=disabled)
	@$(call check_simulate,$(1)/phy_enabled.log,phy_netlist_tb,tb/checks/phy_netlist_tb.sv $(2) $(CHECK_SRAM_MODEL),+test=enabled)
	@$(call check_simulate,$(1)/top_disabled.log,top_netlist_tb,tb/checks/top_netlist_tb.sv $(3) $(4) $(CHECK_SRAM_MODEL),+test=disabled)
	@$(call check_simulate,$(1)/top_enabled.log,top_netlist_tb,tb/checks/top_netlist_tb.sv $(3) $(4) $(CHECK_SRAM_MODEL),+test=enabled)
endef
UNKNOWN_LOGS := inputs.log phy_disabled.log phy_enabled.log top_disabled.log top_enabled.log

X_DIR := $(CHECK_DIR)/x-check
X_IN := $(X_DIR)/inputs

x-check: $(CHECK_CELL_MODELS)
	@$(call check_snapshot,$(X_DIR))
	$(call unknown_runs,$(X_DIR),$(X_IN)/phy.v,$(X_IN)/top.v,$(X_IN)/phy.v)
	@$(check_verdict) --check x-check --report $(X_DIR)/verdict.txt $(addprefix $(X_DIR)/,$(UNKNOWN_LOGS))

# cr_ready of the partition and one lane's mac_credit_init at the top, each driven from a flop
# that no reset reaches. The top's runs take the intact partition.
X_CASE_DIR := $(CHECK_DIR)/x-check-case
X_CASE_IN := $(X_CASE_DIR)/inputs

x-check-case: $(CHECK_CELL_MODELS)
	@$(call check_snapshot,$(X_CASE_DIR))
	$(call check_edit,$(CHECK_CASES)/unknown_phy.json,$(X_CASE_IN)/phy.v,$(X_CASE_IN)/phy.v,$(X_CASE_DIR)/phy_unknown.v)
	$(call check_edit,$(CHECK_CASES)/unknown_top.json,$(X_CASE_IN)/top.v,$(X_CASE_IN)/phy.v,$(X_CASE_DIR)/top_unknown.v)
	$(call unknown_runs,$(X_CASE_DIR),$(X_CASE_DIR)/phy_unknown.v,$(X_CASE_DIR)/top_unknown.v,$(X_CASE_IN)/phy.v)
	@$(check_verdict) --check x-check-case --report $(X_CASE_DIR)/verdict.txt \
	  --case $(CHECK_CASES)/unknown_phy.json --case $(CHECK_CASES)/unknown_top.json \
	  $(addprefix $(X_CASE_DIR)/,$(UNKNOWN_LOGS))

# Memory BIST and test access
# In mbist mode the run starts from reset (at the top on its own, at the partition by the
# start pulse that the top sends), and must end with done and no fail, and with fail when the
# SRAM model reads one bit inverted. At the top, done and fail are also read from the BIST
# register over the register port.
#   $(call bist_runs,DIR,PHY_NETLIST,TOP_NETLIST,PARTITION_NETLIST_AT_TOP)
define bist_runs
	@python3 scripts/checks/faulty_sram.py --model $(CHECK_SRAM_MODEL) --out $(1)/$(SRAM).sv > $(1)/sram.log 2>&1 || true
	@$(call check_simulate,$(1)/phy_bist.log,phy_netlist_tb,tb/checks/phy_netlist_tb.sv $(2) $(CHECK_SRAM_MODEL),+test=bist)
	@$(call check_simulate,$(1)/phy_bist_fault.log,phy_netlist_tb,tb/checks/phy_netlist_tb.sv $(2) $(1)/$(SRAM).sv,+test=bist +sram_fault)
	@$(call check_simulate,$(1)/top_bist.log,top_netlist_tb,tb/checks/top_netlist_tb.sv $(3) $(4) $(CHECK_SRAM_MODEL),+test=bist)
	@$(call check_simulate,$(1)/top_bist_fault.log,top_netlist_tb,tb/checks/top_netlist_tb.sv $(3) $(4) $(1)/$(SRAM).sv,+test=bist +sram_fault)
endef
BIST_LOGS := inputs.log phy_bist.log phy_bist_fault.log top_bist.log top_bist_fault.log

BIST_DIR := $(CHECK_DIR)/bist-netlist
BIST_IN := $(BIST_DIR)/inputs

bist-netlist: $(CHECK_CELL_MODELS)
	@$(call check_snapshot,$(BIST_DIR))
	$(call bist_runs,$(BIST_DIR),$(BIST_IN)/phy.v,$(BIST_IN)/top.v,$(BIST_IN)/phy.v)
	@$(check_verdict) --check bist-netlist --report $(BIST_DIR)/verdict.txt $(addprefix $(BIST_DIR)/,$(BIST_LOGS))

# mbist_fail of the partition and test_bist_fail of the top tied low, so that the flipped bit
# goes unseen. The top's runs take the intact partition.
BIST_CASE_DIR := $(CHECK_DIR)/bist-netlist-case
BIST_CASE_IN := $(BIST_CASE_DIR)/inputs

bist-netlist-case: $(CHECK_CELL_MODELS)
	@$(call check_snapshot,$(BIST_CASE_DIR))
	$(call check_edit,$(CHECK_CASES)/bist_fail_phy.json,$(BIST_CASE_IN)/phy.v,$(BIST_CASE_IN)/phy.v,$(BIST_CASE_DIR)/phy_bist.v)
	$(call check_edit,$(CHECK_CASES)/bist_fail_top.json,$(BIST_CASE_IN)/top.v,$(BIST_CASE_IN)/phy.v,$(BIST_CASE_DIR)/top_bist.v)
	$(call bist_runs,$(BIST_CASE_DIR),$(BIST_CASE_DIR)/phy_bist.v,$(BIST_CASE_DIR)/top_bist.v,$(BIST_CASE_IN)/phy.v)
	@$(check_verdict) --check bist-netlist-case --report $(BIST_CASE_DIR)/verdict.txt \
	  --case $(CHECK_CASES)/bist_fail_phy.json --case $(CHECK_CASES)/bist_fail_top.json \
	  $(addprefix $(BIST_CASE_DIR)/,$(BIST_LOGS))

# Targets that sign-off does not measure
# Utilization of the routed partition, channels between the partitions of each row of the
# top, and the SLVT share over the eight partitions and the top together.
#   $(call target_figures,DIR,PHY_DEF,TOP_DEF,PHY_NETLIST,TOP_NETLIST)
target_figures = python3 scripts/checks/targets.py --phy-def $(2) --top-def $(3) --phy-netlist $(4) \
  --top-netlist $(5) --lefs $(CHECK_LEFS) --utilization-pct 53 55 --channel-um 12 --slvt-pct 32 \
  --report $(1)/targets.txt > $(1)/targets.log 2>&1 || true

TARGETS_DIR := $(CHECK_DIR)/targets
TARGETS_IN := $(TARGETS_DIR)/inputs

targets:
	@$(call check_snapshot,$(TARGETS_DIR))
	@$(call target_figures,$(TARGETS_DIR),$(TARGETS_IN)/phy.def,$(TARGETS_IN)/top.def,$(TARGETS_IN)/phy.v,$(TARGETS_IN)/top.v)
	@$(check_verdict) --check targets --report $(TARGETS_DIR)/verdict.txt $(addprefix $(TARGETS_DIR)/,inputs.log targets.log)

# A top DEF with one partition moved east, which widens one channel, and a partition netlist
# with 40% of its cells in SLVT. Apart from them, the partition's layout on the wider outline
# of release 1.1, cells unmoved, which leaves its utilization under the band.
TARGETS_CASE_DIR := $(CHECK_DIR)/targets-case
TARGETS_CASE_IN := $(TARGETS_CASE_DIR)/inputs

targets-case:
	@$(call check_snapshot,$(TARGETS_CASE_DIR))
	python3 scripts/checks/edit_def.py --case $(CHECK_CASES)/channel_top.json --def $(TARGETS_CASE_IN)/top.def \
	  --out $(TARGETS_CASE_DIR)/top_channel.def
	$(call check_edit,$(CHECK_CASES)/slvt_phy.json,$(TARGETS_CASE_IN)/phy.v,$(TARGETS_CASE_IN)/phy.v,$(TARGETS_CASE_DIR)/phy_slvt.v)
	@$(call target_figures,$(TARGETS_CASE_DIR),$(TARGETS_CASE_IN)/phy.def,$(TARGETS_CASE_DIR)/top_channel.def,$(TARGETS_CASE_DIR)/phy_slvt.v,$(TARGETS_CASE_IN)/top.v)
	@mkdir -p $(TARGETS_CASE_DIR)/outline
	python3 scripts/checks/edit_def.py --case $(CHECK_CASES)/outline_phy.json --def $(TARGETS_CASE_IN)/phy.def \
	  --out $(TARGETS_CASE_DIR)/outline/phy_outline.def
	@$(call target_figures,$(TARGETS_CASE_DIR)/outline,$(TARGETS_CASE_DIR)/outline/phy_outline.def,$(TARGETS_CASE_IN)/top.def,$(TARGETS_CASE_IN)/phy.v,$(TARGETS_CASE_IN)/top.v)
	@$(check_verdict) --check targets-case --report $(TARGETS_CASE_DIR)/verdict.txt \
	  --case $(CHECK_CASES)/channel_top.json --case $(CHECK_CASES)/slvt_phy.json \
	  --case $(CHECK_CASES)/outline_phy.json \
	  $(addprefix $(TARGETS_CASE_DIR)/,inputs.log targets.log outline/targets.log)

# Activity of the testbench's workload and idle runs on the netlists
# Each run goes twice: once to find its measured window, then with activity from the window's
# start, ended 51 ps after its printed end, which must show the same window. The bench prints
# the window's times to 0.1 ns, so the last edge can lie up to 50 ps after the printed end. The simulator's net
# activity becomes pin activity of the top's own cells and of each partition placement, and
# each level's power is then analysed at the typical corner.
#   $(call activity_run,DIR,RUN,PHY_NETLIST,TOP_NETLIST)
define activity_run
	@$(call check_simulate,$(1)/$(2)_bench.log,fxs_tb,tb/fxs_tb.sv $(4) $(3) $(CHECK_SRAM_MODEL),+test=$(2) +period_ns=0.941)
	@python3 scripts/checks/power_window.py --log $(1)/$(2)_bench.log --run $(2) --window $(1)/$(2).window > $(1)/$(2)_window.log 2>&1 || true
	@if [ -s $(1)/$(2).window ]; then \
	  $(call check_simulate_activity,$(1)/$(2)_activity.log,fxs_tb activity_window,tb/fxs_tb.sv tb/checks/activity_window.sv $(4) $(3) $(CHECK_SRAM_MODEL),+test=$(2) +period_ns=0.941 +activity_stop_ns=$$(awk -v OFMT=%.3f '{print $$2 / 1000 + 0.05}' $(1)/$(2).window),$(1)/$(2).saif,fxs_tb.dut,$$(awk '{print $$1}' $(1)/$(2).window)); \
	fi
	@python3 scripts/checks/power_window.py --log $(1)/$(2)_bench.log --run $(2) --window $(1)/$(2).window \
	  --check $(1)/$(2)_activity.log > $(1)/$(2)_repeat.log 2>&1 || true
	@python3 scripts/checks/saif_pins.py --saif $(1)/$(2).saif --netlist $(3) --name $(2) \
	  $(foreach p,0 1 2 3 4 5 6 7,--scope fxs_tb/dut/u_phy$(p) --out $(1)/$(2)_u_phy$(p).saif) > $(1)/$(2)_phy_pins.log 2>&1 || true
	@python3 scripts/checks/saif_pins.py --saif $(1)/$(2).saif --netlist $(4) --name $(2) --blocks fxs_phy \
	  --scope fxs_tb/dut --out $(1)/$(2)_top.saif > $(1)/$(2)_top_pins.log 2>&1 || true
endef

#   $(call level_power,DIR)
define level_power
	-@CHECK_PLATFORM=$(PLATFORM) CHECK_LIBS='$(CHECK_TYPICAL_LIBS)' CHECK_LEFS='$(TECH_LEF) $(CHECK_LEFS)' \
	  CHECK_DEF=$(1)/inputs/phy.def CHECK_SPEF='$(call phy_spef,$(1))' CHECK_CLOCKS='$(CHECK_PHY_CLOCKS)' \
	  CHECK_OUT=$(1)/phy_power.tsv \
	  CHECK_ACTIVITY='$(foreach r,workload idle,$(foreach p,0 1 2 3 4 5 6 7,$(r)_u_phy$(p)=$(1)/$(r)_u_phy$(p).saif))' \
	  $(call check_layout,scripts/checks/power.tcl,$(1)/phy_power.log)
	-@CHECK_PLATFORM=$(PLATFORM) CHECK_LIBS='$(CHECK_TYPICAL_LIBS)' CHECK_LEFS='$(TECH_LEF) $(CHECK_LEFS) $(1)/inputs/phy.lef' \
	  CHECK_DEF=$(1)/inputs/top.def CHECK_SPEF='$(call top_spef,$(1))' CHECK_CLOCKS='$(CHECK_TOP_CLOCKS)' \
	  CHECK_OUT=$(1)/top_power.tsv CHECK_ACTIVITY='$(foreach r,workload idle,$(r)=$(1)/$(r)_top.saif)' \
	  $(call check_layout,scripts/checks/power.tcl,$(1)/top_power.log)
endef
ACTIVITY_LOGS := inputs.log $(foreach r,workload idle,$(r)_window.log $(r)_repeat.log \
  $(r)_phy_pins.log $(r)_top_pins.log) phy_power.log top_power.log

POWER_DIR := $(CHECK_DIR)/power
POWER_IN := $(POWER_DIR)/inputs

check-activity: $(CHECK_CELL_MODELS)
	@$(call check_snapshot,$(POWER_DIR))
	$(call activity_run,$(POWER_DIR),workload,$(POWER_IN)/phy.v,$(POWER_IN)/top.v)
	$(call activity_run,$(POWER_DIR),idle,$(POWER_IN)/phy.v,$(POWER_IN)/top.v)
	$(call level_power,$(POWER_DIR))

# Idle-to-full ratio of standard-cell power, from the two runs
#   $(call power_ratio,DIR)
power_ratio = python3 scripts/checks/power_ratio.py --phy $(1)/phy_power.tsv --top $(1)/top_power.tsv \
  --sram-mw 2.0 --limit-pct 15 --report $(1)/power_ratio.tsv > $(1)/power_ratio.log 2>&1 || true

power-ratio: check-activity
	@$(call power_ratio,$(POWER_DIR))
	@$(check_verdict) --check power-ratio --report $(POWER_DIR)/verdict.txt \
	  $(addprefix $(POWER_DIR)/,$(ACTIVITY_LOGS) power_ratio.log)

# A partition netlist whose datapath clock gate has its test enable tied high, so that the
# datapath clocks of the idle group never stop
POWER_CASE_DIR := $(CHECK_DIR)/power-ratio-case
POWER_CASE_IN := $(POWER_CASE_DIR)/inputs

check-activity-case: $(CHECK_CELL_MODELS)
	@$(call check_snapshot,$(POWER_CASE_DIR))
	$(call check_edit,$(CHECK_CASES)/gates_open_phy.json,$(POWER_CASE_IN)/phy.v,$(POWER_CASE_IN)/phy.v,$(POWER_CASE_DIR)/phy_gates_open.v)
	$(call activity_run,$(POWER_CASE_DIR),workload,$(POWER_CASE_DIR)/phy_gates_open.v,$(POWER_CASE_IN)/top.v)
	$(call activity_run,$(POWER_CASE_DIR),idle,$(POWER_CASE_DIR)/phy_gates_open.v,$(POWER_CASE_IN)/top.v)
	$(call level_power,$(POWER_CASE_DIR))

power-ratio-case: check-activity-case
	@$(call power_ratio,$(POWER_CASE_DIR))
	@$(check_verdict) --check power-ratio-case --report $(POWER_CASE_DIR)/verdict.txt \
	  --case $(CHECK_CASES)/gates_open_phy.json $(addprefix $(POWER_CASE_DIR)/,$(ACTIVITY_LOGS) power_ratio.log)

# Drop map at 1.25 times the peak workload
# The partition is fed over its own supply pins and drawn at the activity of its busiest
# placement. The top is fed at the bumps, and each partition placement draws its own workload
# power there, with its four SRAMs at the specified 2.0 mW each. The 3% per rail is shared as
# 0.5% for the partition and 2.5% for the top at this scale.
CHECK_IR_SCALE := 1.25
CHECK_SRAM_WATTS := 0.002

#   $(call drop_map,DIR,ACTIVITY_DIR,BUMPS,BUMP_CASE)
define drop_map
	@mkdir -p $(1)/phy $(1)/top
	-@busiest=$$(awk -F'\t' '$$1 ~ /^workload_u_phy/ { if ($$2 > best) { best = $$2; run = $$1 } } END { print run }' $(2)/phy_power.tsv); \
	  echo "NOTE the partition is drawn at the activity of $$busiest" > $(1)/placement.log; echo "END placement" >> $(1)/placement.log; \
	  CHECK_PLATFORM=$(PLATFORM) CHECK_LIBS='$(CHECK_TYPICAL_LIBS)' CHECK_LEFS='$(TECH_LEF) $(CHECK_LEFS)' \
	  CHECK_DEF=$(2)/inputs/phy.def CHECK_SPEF='$(call phy_spef,$(2))' CHECK_CLOCKS='$(CHECK_PHY_CLOCKS)' \
	  CHECK_SAIF=$(2)/$$busiest.saif CHECK_SCALE=$(CHECK_IR_SCALE) CHECK_SUPPLY=$(CHECK_SUPPLY) \
	  CHECK_MASTER_POWER='$(SRAM) $(CHECK_SRAM_WATTS)' CHECK_INSTANCE_POWER='' CHECK_SOURCES=pins \
	  CHECK_IR_DIR=$(1)/phy $(call check_layout,scripts/checks/ir.tcl,$(1)/phy_ir.log)
	@python3 scripts/checks/ir_map.py --level phy --dir $(1)/phy --def $(2)/inputs/phy.def --supply $(CHECK_SUPPLY) \
	  --scale $(CHECK_IR_SCALE) --limit-pct 0.5 > $(1)/phy_map.log 2>&1 || true
	@python3 scripts/checks/bump_sources.py --bumps $(3) --def $(2)/inputs/top.def --supply $(CHECK_SUPPLY) \
	  --out $(1)/top $(if $(4),--case $(4)) > $(1)/bumps.log 2>&1 || true
	-@phys=$$(awk -F'\t' '$$1 ~ /^workload_u_phy/ { sub(/^workload_/, "", $$1); printf "%s %.6g ", $$1, $$2 / 1000 + 4 * $(CHECK_SRAM_WATTS) }' $(2)/phy_power.tsv); \
	  CHECK_PLATFORM=$(PLATFORM) CHECK_LIBS='$(CHECK_TYPICAL_LIBS)' CHECK_LEFS='$(TECH_LEF) $(CHECK_LEFS) $(2)/inputs/phy.lef' \
	  CHECK_DEF=$(2)/inputs/top.def CHECK_SPEF='$(call top_spef,$(2))' CHECK_CLOCKS='$(CHECK_TOP_CLOCKS)' \
	  CHECK_SAIF=$(2)/workload_top.saif CHECK_SCALE=$(CHECK_IR_SCALE) CHECK_SUPPLY=$(CHECK_SUPPLY) \
	  CHECK_MASTER_POWER='$(SRAM) $(CHECK_SRAM_WATTS)' CHECK_INSTANCE_POWER="$$phys" CHECK_SOURCES=$(1)/top \
	  CHECK_IR_DIR=$(1)/top $(call check_layout,scripts/checks/ir.tcl,$(1)/top_ir.log)
	@python3 scripts/checks/ir_map.py --level top --dir $(1)/top --def $(2)/inputs/top.def --supply $(CHECK_SUPPLY) \
	  --scale $(CHECK_IR_SCALE) --limit-pct 2.5 > $(1)/top_map.log 2>&1 || true
	@python3 scripts/checks/ir_map.py --combine 3.0 $(1)/phy/worst.tsv $(1)/top/worst.tsv > $(1)/levels.log 2>&1 || true
endef
DROP_LOGS := placement.log phy_ir.log phy_map.log bumps.log top_ir.log top_map.log levels.log

IR_DIR := $(CHECK_DIR)/ir-map

ir-map: check-activity
	@rm -rf $(IR_DIR) && mkdir -p $(IR_DIR)
	$(call drop_map,$(IR_DIR),$(POWER_DIR),$(POWER_IN)/bumps.csv)
	@$(check_verdict) --check ir-map --report $(IR_DIR)/verdict.txt \
	  $(addprefix $(POWER_DIR)/,$(ACTIVITY_LOGS)) $(addprefix $(IR_DIR)/,$(DROP_LOGS))

# The bump map without the VDD bumps east of 150 um
IR_CASE_DIR := $(CHECK_DIR)/ir-map-case

ir-map-case: check-activity
	@rm -rf $(IR_CASE_DIR) && mkdir -p $(IR_CASE_DIR)
	$(call drop_map,$(IR_CASE_DIR),$(POWER_DIR),$(POWER_IN)/bumps.csv,$(CHECK_CASES)/bumps_west_top.json)
	@$(check_verdict) --check ir-map-case --report $(IR_CASE_DIR)/verdict.txt \
	  --case $(CHECK_CASES)/bumps_west_top.json $(addprefix $(IR_CASE_DIR)/,$(DROP_LOGS))

# Long runs of the RTL testbench
include long.mk
