Fourth clean sign-off run
=========================

Run clean-4 is one ``make signoff`` from a fresh clone of commit 174f155
with an empty ``build/``, on 4 layout threads and 10 sign-off jobs
(``make signoff SIGNOFF_JOBS=10``), started at 16:36 and ended at 17:51
UTC. The machine had 15 cores (Xeon at 2.6 GHz) and 47 GB of memory, and
nothing else ran on it in that time. The 75 minutes hold for that machine
and job count only. A fresh clone of commit 80dee3c (the same design
and flow, with these records added), run at the Makefile's default of 8
sign-off jobs on another machine, took 179 minutes to the same figures. It rebuilt both levels from synthesis to GDS, wrote the hand-off,
ran the sign-off command whole on the partition and then on the top, the
long runs beside them, flat timing and the own checks. It is the first
clean run of the design with the write queue change and the top's
``rst_n`` port buffer, and ``signoff/pending`` is empty at this commit.

Every sign-off figure equals that of the working builds phy-route-5 and
top-route-8, and the ``record`` check passed at both levels. The layout
logs of the top repeat the working build's to the last digit (setup
+8.2 ps after the tree, +2.5 ps at global route).

Verdicts
--------

::

  SIGNOFF PASS fxs_phy: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS fxs_top: 32 passed; not applicable: frozen, antenna
  make signoff exit 0

================================ ============================ ==========
check                            figure                       result
================================ ============================ ==========
long runs                        8 of 8                       pass
scan shift                       41 of 41, all 34 top chains  pass
four-state runs                  5 of 5                       pass
BIST on the netlists             12 of 12                     pass
targets                          8 of 8, SLVT 0%, 49.32%      pass
idle-to-full power               9.98% (14.29 of 143.20 mW)   pass
IR map at 1.25 x peak            34 of 34                     pass
flat timing, all modes           setup +12.9 ps SS,           pass
                                 hold +6.9 ps FF
hand-off check                   156 of 156, worst 3.6 ps     pass
================================ ============================ ==========

Sign-off figures:

=========================== ================ ================
figure                      fxs_phy          fxs_top
=========================== ================ ================
setup slack, SS             +27.2 ps         +18.8 ps
hold slack, FF              +13.2 ps         +5.3 ps
power, workload window, TT  46.1 mW          393.0 mW
drop at peak, worst rail    0.29%            1.18%
placed cells                35,796           32,210
mutants, all / control      96.7% / 95%      93.3% / 90%
=========================== ================ ================

IR map at 1.25 times the peak, each SRAM at 2.0 mW: partition 0.431% VDD
and 0.386% VSS, top 1.546% and 1.545%, both levels 1.977% VDD and 1.931%
VSS.

The mutant survivors are those explained in the test plan: 25 and 99 in
the partition, and 2, 15, 94 and 95 in the top.

What it does not cover
----------------------

The SRAM has an abstract model and a typical-only timing view, so power,
drop and every path through an SRAM pin are estimates. The partition's
worst setup path, a write queue head register through the store's 29-way
multiplexer to an SRAM write data pin (+27.2 ps), is one of them. Review
item W2 of the design review (underruns while a switch is pending for a
client that shrinks below about a quarter of its slots) is accepted and
documented, not fixed.

Release runs
------------

``signoff run --release`` then ran on both levels in the clean clone of
this run, from 18:02 to 18:49 UTC, each into a folder of its own::

  SIGNOFF PASS fxs_phy: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS fxs_top: 32 passed; not applicable: frozen, antenna
