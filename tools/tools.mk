# Tools of the flow, and everything that names them or holds their commands and options

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Every run keeps to a fixed number of threads.
THREADS ?= 4

# Synthesis of one level, by tools/synth.tcl.
#   $(call synthesize,TOP,OUT_DIR,FILES,SDC,BLACKBOXES,PARAMETERS)
# SYNTH_LIBS, SYNTH_DONT_USE and SYNTH_CLOCK_GATE (the cell for inferred gates, empty for
# none) come from the Makefile.
synthesize = mkdir -p $(2) && \
  SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' \
  SYNTH_BLACKBOX='$(5)' SYNTH_PARAMETERS='$(6)' SYNTH_THREADS='$(THREADS)' \
  SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' \
  $(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }

# One layout stage: an OpenROAD script run by the layout tool, with FLOW_* in the
# environment. The log goes beside the stage's database.
#   $(call layout,SCRIPT,LOG)
layout = $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }

# Hooks that a layout stage sources when they are set
export FLOW_HOOK_PLACED_REPORT := tools/hooks/placed_report.tcl
export FLOW_HOOK_REPAIR := tools/hooks/repair.tcl

# Equivalence of a netlist with the RTL, by tools/equivalence.sh.
#   $(call equivalence,TOP,WORK_DIR,NETLIST,FILES,STAGES,CONSTANTS,REMOVED_PORTS,IGNORED_CELLS)
# The checker refuses paths through links, so the script works in WORK_DIR's real folder.
equivalence = SYNTH_TOOL='$(SYNTH_TOOL)' EQUIV_TOOL='$(EQUIV_TOOL)' THREADS='$(THREADS)' \
  EQUIV_LIBS='$(SYNTH_LIBS)' tools/equivalence.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)' '$(7)' '$(8)'

# Simulator runs of the netlists: four states, from X, the kit's cell models without delays.
#   $(call check_simulate,LOG,TOPS,FILES,PLUSARGS)
#   $(call check_simulate_activity,LOG,TOPS,FILES,PLUSARGS,SAIF,SCOPE,FROM_PS)
# The status goes into the log, whose verdict reads it, so that a failed run never stops make
# before the verdict.
check_simulate = taskset -c $(CHECK_CPUS) $(SIM_TOOL) sim $(3) -v $(CHECK_CELL_MODELS) $(addprefix --top ,$(2)) \
  -nospecify --threads $(THREADS) --seed 1 $(4) > $(1) 2>&1; echo "EXIT $$?" >> $(1)
check_simulate_activity = taskset -c $(CHECK_CPUS) $(SIM_TOOL) sim $(3) -v $(CHECK_CELL_MODELS) \
  $(addprefix --top ,$(2)) -nospecify --threads $(THREADS) --seed 1 $(4) \
  --activity $(5) --activity-scope $(6) --activity-from $(7) > $(1) 2>&1; echo "EXIT $$?" >> $(1)

# The long runs of the RTL testbench, compiled once with assertions on. Each run starts from the
# random register state that sign-off's bench uses. A run that stops before its END line (a
# failed assertion, the watchdog, too many errors) gets a FAIL line that names it and quotes
# the first message.
#   $(call bench_build,DIR,TOP,FILES)               program DIR/obj/bench, log DIR/build.log
#   $(call bench_run,LOG,DIR,PLUSARGS,CPUS,NAME)
bench_build = $(SIM_TOOL) verilate --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --Mdir $(1)/obj --top-module $(2) -o bench -j $(THREADS) $(3) > $(1)/build.log 2>&1; echo "EXIT $$?" >> $(1)/build.log
bench_run = taskset -c $(4) nice -n 10 $(2)/obj/bench +verilator+rand+reset+2 $(3) > $(1) 2>&1; echo "EXIT $$?" >> $(1); \
  grep -q '^END ' $(1) || echo "FAIL $(5) stopped early: $$(grep -m1 -e '%Error' -e '^BENCH FAIL' -e '^BENCH ERROR' $(1))" >> $(1)
