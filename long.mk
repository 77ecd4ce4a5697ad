# Long runs of the RTL testbench, outside CI, included by checks.mk

.PHONY: long-runs long-runs-case

LONG_DIR := $(BUILD)/long
LONG_CASES := tests/cases/long

# The runs share four cores of their own, one program each, all started at once.
LONG_CPUS ?= 0-3

# The RTL instantiates two kit cells. The clock gate takes the kit's model, and the reset
# synchronizer's flop the edge-register model, read ahead of the kit's file.
LONG_CELL_MODELS := $(or $(firstword $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)), \
  $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_missing.v)
LONG_SOURCES = $(TOP_FILES) rtl/macro/$(SRAM).sv tb/models/asap7_reset_flop.sv

# Each run names its test, its seeds, the watchdog in simulated microseconds and its own
# arguments. The sweep of the switch request is cut into four runs of 512 rounds and one of
# the cycles around the multiframe start.
LONG_RUNS := period_long sweep_rounds_1 sweep_rounds_2 sweep_rounds_3 sweep_rounds_4 sweep_cutoff queue_random

long_test_period_long := period_long
long_args_period_long := +seed=41 +verilator+seed+41 +limit_us=12000

long_test_sweep_rounds_1 := switch_sweep
long_args_sweep_rounds_1 := +seed=42 +verilator+seed+42 +limit_us=30000 +rounds_from=1 +rounds_to=512 +cutoff=0 +phys=1
long_test_sweep_rounds_2 := switch_sweep
long_args_sweep_rounds_2 := +seed=43 +verilator+seed+43 +limit_us=30000 +rounds_from=513 +rounds_to=1024 +cutoff=0 +phys=1
long_test_sweep_rounds_3 := switch_sweep
long_args_sweep_rounds_3 := +seed=44 +verilator+seed+44 +limit_us=30000 +rounds_from=1025 +rounds_to=1536 +cutoff=0 +phys=1
long_test_sweep_rounds_4 := switch_sweep
long_args_sweep_rounds_4 := +seed=45 +verilator+seed+45 +limit_us=30000 +rounds_from=1537 +rounds_to=2048 +cutoff=0 +phys=1
long_test_sweep_cutoff := switch_sweep
long_args_sweep_cutoff := +seed=46 +verilator+seed+46 +limit_us=10000 +rounds_from=1 +rounds_to=0 +cutoff=1

long_test_queue_random := queue_random
long_args_queue_random := +seed=47 +verilator+seed+47 +limit_us=20000 +switches=60

# A copy of the sources, with the fault of a case applied when one is given, and the program
# built from the copy. The build's step log says whether a program came out.
#   $(call long_prepare,DIR,PATCH)
long_prepare = rm -rf $(1) && mkdir -p $(1)/src && cp --parents $(LONG_SOURCES) tb/fxs_tb.sv $(1)/src \
  $(if $(2),&& patch -s -d $(1)/src -p1 < $(2)) && \
  { $(call bench_build,$(1),fxs_tb,$(addprefix $(1)/src/,$(LONG_SOURCES)) -v $(LONG_CELL_MODELS) $(1)/src/tb/fxs_tb.sv); }; \
  { if [ -x $(1)/obj/bench ]; then echo "PASS build testbench program"; \
    else echo "FAIL build no testbench program, see $(1)/build.log"; fi; echo "END build"; } > $(1)/build_step.log

# Runs side by side from the project's root, where the bench finds its test inputs.
#   $(call long_start,DIR,RUNS)
long_start = $(foreach run,$(2),($(call bench_run,$(1)/$(run).log,$(1),+test=$(long_test_$(run)) \
  $(long_args_$(run)) +period_ns=0.941,$(LONG_CPUS),$(long_test_$(run)))) & ) wait

LONG_RUN_DIR := $(LONG_DIR)/runs

long-runs:
	@$(call long_prepare,$(LONG_RUN_DIR),)
	@$(call long_start,$(LONG_RUN_DIR),$(LONG_RUNS))
	@$(check_verdict) --check long-runs --report $(LONG_RUN_DIR)/verdict.txt $(LONG_RUN_DIR)/build_step.log \
	  $(addprefix $(LONG_RUN_DIR)/,$(addsuffix .log,$(LONG_RUNS)))

# Each long run on a copy of the RTL with a fault that it must find:
#   boundary_count_width    the period run, whose switch at P = 1023 reaches a boundary count
#                           that the faulty counter cannot hold
#   switch_target_late      the sweep's cycles around the multiframe start, none of which
#                           takes the next boundary when the timer schedules from the wrong count
#   queue_depth_four        the random run, which fills the write queue beyond four entries
LONG_CASE_RUNS := boundary_count_width:period_long switch_target_late:sweep_cutoff queue_depth_four:queue_random
long_case = $(word 1,$(subst :, ,$(1)))
long_case_run = $(word 2,$(subst :, ,$(1)))

long-runs-case:
	@$(foreach pair,$(LONG_CASE_RUNS),$(call long_prepare,$(LONG_DIR)/case_$(call long_case,$(pair)),$(LONG_CASES)/$(call long_case,$(pair)).patch);)
	@$(foreach pair,$(LONG_CASE_RUNS),($(call long_start,$(LONG_DIR)/case_$(call long_case,$(pair)),$(call long_case_run,$(pair)))) & ) wait
	@$(check_verdict) --check long-runs-case --report $(LONG_DIR)/case_verdict.txt \
	  $(foreach pair,$(LONG_CASE_RUNS),--case $(LONG_CASES)/$(call long_case,$(pair)).json) \
	  $(foreach pair,$(LONG_CASE_RUNS),$(LONG_DIR)/case_$(call long_case,$(pair))/build_step.log \
	    $(LONG_DIR)/case_$(call long_case,$(pair))/$(call long_case_run,$(pair)).log)
