Seventh clean sign-off run
==========================

Run clean-7 is one ``make signoff`` from a fresh clone of commit a859c68
with an empty ``build/``, on 4 layout threads (8 in detailed routing) and
10 sign-off jobs (``make signoff SIGNOFF_JOBS=10``), on a 15-core, 47 GB
machine. It started at 00:20 UTC and ended at 02:00 UTC, 100 minutes,
with exit 0. From 00:55 to 01:23 UTC the partition's release run (6 jobs)
shared the machine with it. The commit holds the credit unit's hold of
grants, the top's clock trunk for the partitions and the corrected BIST
cycle figures of the specification, with ``signoff/pending`` empty.

Verdicts
--------

================================ ================================ ==========
step                             result                           verdict
================================ ================================ ==========
fxs_phy sign-off                 30 checks passed                 SIGNOFF PASS
fxs_top sign-off                 32 checks passed                 SIGNOFF PASS
long runs of the testbench       8 of 8                           pass
flat timing, all modes           6 of 6 runs met                  pass
own checks                       all passed                       pass
================================ ================================ ==========

Both layouts came out equal to the working runs: the final DEFs of the
partition and of the top are the same as those of phy-route-7 and
top-route-26, and so are the stage figures (top global route -22.3 ps,
ECO before -68.9 ps and after +10.9 ps). The sign-off figures are theirs:

======================== ================== ==================
figure                   fxs_phy            fxs_top
======================== ================== ==================
setup at SS              +17.0 ps           +36.8 ps
hold at FF               +15.7 ps           +10.5 ps
port register skew       6.5 ps             44.3 ps
clock slew               28.4 ps            40.9 ps
power, typical corner    45.9 mW            390.6 mW
drop, worst rail         0.292%             1.47%
cells, synthesized       31,195             15,437
cells, placed            35,708             35,244
mutants, all / control   96.7% / 95%        90% / 90%
======================== ================== ==================

Both ``record`` checks passed against ``runs/signoff.csv`` (40 of 40
items each).

Flat timing across both levels met every mode at both corners:

======= ======= ============= ============
mode    corner  setup WNS     hold WNS
======= ======= ============= ============
func    slow    +6.7 ps       +14.8 ps
func    fast    +260.8 ps     +15.2 ps
shift   slow    +41.6 ps      +14.8 ps
shift   fast    +396.4 ps     +15.2 ps
mbist   slow    +6.7 ps       +14.8 ps
mbist   fast    +260.8 ps     +15.2 ps
======= ======= ============= ============

The own checks all passed:

================================= ======================================
check                             result
================================= ======================================
targets                           utilization 53.64% (53 to 55%), channels
                                  10.368 um, SLVT 0%; 8 passed
IR map at 1.25 x peak             partition 0.430% VDD, 0.385% VSS; top
                                  2.033%, 1.982%; both levels 2.463%,
                                  2.367%; 34 passed
idle-to-full power                9.93% (13.96 mW idle, 140.59 mW full);
                                  29 passed
scan shift, four-state, BIST      41, 5 and 12 passed
hand-off check                    156 of 156
long runs                         8 of 8
================================= ======================================

The partition's BIST run on the final netlist raised ``mbist_done`` in
cycle 777, counting the cycle of ``mbist_start`` as cycle 0, as the
specification now states.

Release runs
------------

``signoff run --release`` ran on both levels in the clean clone of this
run, each into a folder of its own, the partition's from 00:55 to
01:23 UTC beside the clean run and the top's from 02:06 to 02:53 UTC::

  SIGNOFF PASS fxs_phy: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS fxs_top: 32 passed; not applicable: frozen, antenna

What was not run
----------------

Nothing of ``make signoff`` was skipped. In the top's mutants check the
sign-off command did not try the survivors for differences that no output
uses: the kernel stopped its proof step for lack of memory (exit -9, 11.6
GB resident) while the partition's release run and the long runs shared
the machine. In the working run top-route-26 and in the top's release run
the same step was left out because the design was too large. The bars passed with the five
survivors counted as live (90% of all and of control mutants), and
survivors 16 and 99 still have no test (test plan, Surviving mutants).
The figures that cross an SRAM pin, the power and the drops rest on the
abstract SRAM model and are estimates, as in every run.
