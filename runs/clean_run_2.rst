Second clean sign-off run
=========================

Run clean-2 is one ``make signoff`` from a fresh clone of commit f2c3139
with an empty ``build/``, on 4 layout threads and 10 sign-off jobs, started
at 22:28 and ended at 23:40 UTC. It rebuilt both levels from synthesis to
GDS with the top's routed repair free of delay cells (record
`Top without delay cells in the routed repair <top_route_4.rst>`_), wrote
the hand-off, ran the sign-off command whole on the partition and then on
the top, the long runs beside them, flat timing and the own checks. Every
sign-off figure equals that of phy-route-4 and top-route-4, and the
``record`` check passed at both levels.

Verdicts
--------

::

  SIGNOFF PASS fxs_phy: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS fxs_top: 32 passed; not applicable: frozen, antenna
  make signoff exit 2

Both levels pass, and flat timing now meets. The run fails on one own
script, the hand-off check, so ``make signoff`` does not end clean.

================================ ============================ ==========
check                            figure                       result
================================ ============================ ==========
long runs                        8 of 8                       pass
scan shift                       41 of 41, all 34 top chains  pass
four-state runs                  5 of 5                       pass
BIST on the netlists             12 of 12                     pass
targets                          8 of 8, SLVT 0%, 53.63%      pass
idle-to-full power               9.36% (14.46 mW idle)        pass
IR map at 1.25 x peak            34 of 34                     pass
flat timing, all modes           setup +20.0 ps SS,           pass
                                 hold +4.3 ps FF
hand-off check                   154 of 156                   fail
================================ ============================ ==========

Sign-off figures:

=========================== ================ ================
figure                      fxs_phy          fxs_top
=========================== ================ ================
setup slack, SS             +36.7 ps         +34.0 ps
hold slack, FF              +15.9 ps         +4.2 ps
power, workload window, TT  47.4 mW          404.4 mW
drop VDD / VSS at peak      0.31% / 0.28%    1.27% / 1.21%
cells, synthesized / placed 29,558 / 36,248  15,437 / 33,272
cell area                   6,183 um2        4,656 um2
=========================== ================ ================

IR map at 1.25 times the peak, each SRAM at 2.0 mW:

===================== ================================ ================================
level                 VDD                              VSS
===================== ================================ ================================
partition (0.5%)      0.490%, clkbuf_leaf_140__08945_  0.392%, clkbuf_leaf_76__08945_
top (2.5%)            1.726%, clkbuf_leaf_0__05924_    1.394%, input11818
both levels (3%)      2.216%                           1.786%
===================== ================================ ================================

The hand-off check
------------------

Two items miss the 5 ps tolerance, both on the partitions' scan chains in
shift at the slow corner, where the model reads lower than flat timing::

  FAIL slacks: slow.shift.scan_.inputs.setup flat 5062.6 ps (scan_in[14]), without the credit 5062.6 ps (scan_in[14]), model 5057.1 ps (scan_in[14]), -5.6 ps over 34 ports
  FAIL slacks: slow.shift.scan_.outputs.setup flat 4945.3 ps (scan_out[12]), without the credit 4928.2 ps (scan_out[12]), model 4922.8 ps (scan_out[12]), -5.3 ps over 34 ports

The check now compares the model with flat timing less each path's clock
reconvergence credit, on inputs and outputs alike. The MAC outputs, which
needed a fixed 30 ps allowance before, agree within 1.8 ps. For
``scan_in[14]`` the model lumps the port's 18.3 fF of wire on the pin, so
the outside driver reads 35.1 ps against 25.6 ps in flat timing. The
``scan_out[12]`` path runs about 890 ps through both levels' models. Both
are pessimistic in the model, on paths with about 5 ns of slack, and stay
listed in ``signoff/pending``.

Failing cases and release
-------------------------

``make checks-cases`` in the same clean clone, after the run, showed every
own check failing on its bad input: scan shift (a broken chain in each
level), the four-state runs, BIST with one bit flipped in the SRAM model,
the targets (a wide channel and SLVT at 35.88%), the idle ratio, the IR
map and the long runs. The hand-off check's cases (a pin moved, an arc
removed) were run on the working build of the same layouts, and both
failed as they must. ``signoff run --release`` was run on both levels in
the clean clone afterwards. Its verdicts are in the README's release notes.
