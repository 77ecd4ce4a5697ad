Clean sign-off run
==================

Run clean-1 is one ``make signoff`` from a fresh clone of commit 2d37ee2 with
an empty ``build/``, on 4 layout threads and 10 sign-off jobs, started
at 17:46 and ended at 19:22 UTC. It rebuilt both levels from synthesis to
GDS, wrote the hand-off, ran the sign-off command whole on the partition
and then on the top, the long runs beside them, flat timing and the own
checks. Every stage of the flow gave the same databases as the working
build (same synthesized netlist, placement and tree reports), and every
sign-off figure but the simulator's run time equals that of phy-route-4 and
top-route-3.

Verdicts
--------

::

  SIGNOFF PASS fxs_phy: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS fxs_top: 32 passed; not applicable: frozen, antenna
  make signoff exit 2

Both levels pass, the ``record`` check included. The run fails on two of
the project's own scripts, so the design is not signed off by the
project's rule.

================================ ============================ ==========
check                            figure                       result
================================ ============================ ==========
long runs                        8 of 8                       pass
scan shift                       41 of 41, all 34 top chains  pass
four-state runs                  5 of 5                       pass
BIST on the netlists             12 of 12                     pass
targets                          8 of 8, SLVT 0%              pass
idle-to-full power               9.36% (14.46 of 154.46 mW)   pass
IR map at 1.25 x peak            34 of 34                     pass
flat timing, func and mbist, SS  setup -33.8 ps               fail
flat timing, other runs          met, hold +4.1 ps at FF      pass
hand-off check                   155 of 156, one beyond 5 ps  fail
================================ ============================ ==========

IR map at 1.25 times the peak, each SRAM at 2.0 mW:

===================== ================================ ================================
level                 VDD                              VSS
===================== ================================ ================================
partition (0.5%)      0.490%, clkbuf_leaf_140__08945_  0.392%, clkbuf_leaf_76__08945_
top (2.5%)            1.725%, clkbuf_leaf_0__05924_    1.397%, input11818
both levels (3%)      2.215%                           1.789%
===================== ================================ ================================

Sign-off's own drop at peak, with its count of the SRAMs, is 0.31% and
0.28% in the partition and 1.27% and 1.21% at the top.

Flat timing
-----------

The flat run (``scripts/flat_timing.tcl``, both routed netlists with
each level's parasitics) misses setup at the slow corner by 33.8 ps on the
MAC credit outputs, in func and mbist alike::

  Startpoint: lane[6].u_lane.mac_credit_client[0]$_DFF_P_
  Endpoint: mac_credit_client[90] (output port clocked by clk)
    577.5 ^ lane[6].u_lane.mac_credit_client[0]$_DFF_P_/CLK
    ... wire50720, load_slew50529, load_slew50480, load_slew50419, load_slew49489 (HB1xp67)
    994.1 ^ mac_credit_client[90] (out)
   1393.4 ^ u_phy3/u_write_queue.fifo[1].entry[6][4]$_DFFE_PP_/CLK   (budget reference)
    -33.8   slack (VIOLATED)

Two causes show in the path. The budget counts from the mean clock
arrival, and in the flat run that mean takes in the partitions' registers,
whose clock arrives 125 ps before the lane register's in this path (the
top's own sign-off takes the mean over the top's registers and passes with
+43.0 ps). And the routed stage's slew repair strung four HB1xp67 delay
cells on the wire to the port, because the top frees the delay cells for
hold repair and does not bar them again before the routed repair. The
previous layout, whose routed repair saw no wires, met flat timing by
10.3 ps. Not yet fixed: barring the delay cells outside hold repair at the
top is the first step, then a layout and both sign-offs again.

The hand-off check
------------------

One item of the hand-off check misses its tolerance of 5 ps for inputs::

  FAIL slacks: slow.shift.scan_.inputs.setup flat 5062.7 ps (scan_in[14]), model 5057.2 ps (scan_in[14]), -5.6 ps over 34 ports

The model reads 5.6 ps tighter than flat on a path with 5 ns to spare, so
the model is safe there, but the check stands as failed until the
difference is explained or the tolerance is derived for shift.

Not run
-------

``signoff run --release`` passed on fxs_phy (30 checks, in the clean
clone). It was not run on fxs_top for lack of time. The failing cases of
the own checks (``make checks-cases``) were not run again in this run.
