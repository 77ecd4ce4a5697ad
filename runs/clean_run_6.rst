Sixth clean sign-off run
========================

Run clean-6 is one ``make signoff`` from a fresh clone of commit 8ac5e91
with an empty ``build/``, on 4 layout threads and 10 sign-off jobs
(``make signoff SIGNOFF_JOBS=10``), on the same 15-core, 47 GB machine as
clean-5. It started at 06:03 UTC and ended at 07:15 UTC, 72 minutes,
with exit 0. From 06:27 UTC the partition's release run (6 jobs) shared the
machine with it, so its time is not comparable with clean-5's. It is the
first clean run of the top whose regions keep the cells that stand in
them (record Partition outline at 54%), with ``signoff/pending`` empty.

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

The partition's figures equal those of the working build phy-route-6
(setup +23.8 ps, hold +15.9 ps, 46.1 mW, drop 0.280% and 0.277%), and the
top's those of top-route-14: setup +55.3 ps, hold +10.6 ps, 391.6 mW, drop
1.39% on VDD and 1.26% on VSS, port skew 24.3 ps at most, 32,348 placed
cells. Both ``record`` checks passed against ``runs/signoff.csv``.

Flat timing across both levels met every mode at both corners:

======= ======= ============= ============
mode    corner  setup WNS     hold WNS
======= ======= ============= ============
func    slow    +16.8 ps      +39.0 ps
func    fast    +266.8 ps     +11.5 ps
shift   slow    +47.6 ps      +39.0 ps
shift   fast    +398.8 ps     +11.5 ps
mbist   slow    +16.8 ps      +39.0 ps
mbist   fast    +266.8 ps     +11.5 ps
======= ======= ============= ============

The own checks all passed:

================================= ======================================
check                             result
================================= ======================================
targets                           utilization 53.59% (53 to 55%), channels
                                  10.368 um, SLVT 0%; 8 passed
IR map at 1.25 x peak             partition 0.392% VDD, 0.401% VSS; top
                                  1.904%, 1.745%; both levels 2.296%,
                                  2.146%; 34 passed
idle-to-full power                10.24% (14.50 mW idle); 29 passed
scan shift, four-state, BIST      41, 5 and 12 passed
hand-off check                    156 of 156
long runs                         8 of 8
================================= ======================================

Against clean-5 the top's IR map rose by 0.26 points on VDD, where the
lane region now holds the repair buffers that had stood east of the
control region, and fell by 0.06 on VSS. Both levels stay under the 3%.

Release runs
------------

``signoff run --release`` ran on both levels in the clean clone of this
run, each into a folder of its own, the partition's from 06:27 to
06:47 UTC beside the clean run and the top's from 06:58 to 07:56 UTC::

  SIGNOFF PASS fxs_phy: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS fxs_top: 32 passed; not applicable: frozen, antenna

What was not run
----------------

Nothing of ``make signoff`` was skipped. The figures that cross an SRAM
pin, the power and the drops rest on the abstract SRAM model and are
estimates, as in every run.
