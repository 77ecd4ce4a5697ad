Top to GDS and flat timing
==========================

The top was laid out on the partition's abstract and timing views of the
third partition layout (the one later signed off), on a die of 542.592 x
336.96 um with 39 VDD and 38 VSS bumps. Figures are the flow's, at the
slow corner for setup and the fast one for hold, unless marked.

=============== ===================== =================== ======== =====================================
stage           cells                 setup WNS (ps)      hold     note
=============== ===================== =================== ======== =====================================
synthesis       15,437 (2,436 um2)    n/a                 n/a      4,387 registers
placement       27,973                -277.5 (before      n/a      chains 32 (clk, 4,295 flops) and 33
                                      repair)                      (reg_clk, 86 flops)
clock tree      30,261                +31.1               +10.0    tree skew 83 ps
global route    32,684                +67.9               +11.5    443 tracks over the adjusted capacity,
                                                                   none short of real tracks
detailed route  34,088                +10.3               +7.6     router DRC 0
sign-off timing                       +26.9               +7.6     far-column crossbar hop at +27 ps
flat timing                           +10.3 (func,        +7.7     both netlists, each partition's
                                      mbist), +12.5                SPEF by path, six sessions
                                      (shift)
=============== ===================== =================== ======== =====================================

The first global route of the top overflowed at the west end, where the
crossbar took each lane's bits from pins grouped by lane. With the MAC pins
grouped by bit across the eight lanes, every bit's eight sources sit
together beside the mux that selects among them, and global routing left
no gcell edge short of tracks (431 edges stay 443 tracks over the capacity
after the layer adjustments, all with free tracks, and detailed routing
ended with no violation). The tree builder left a 450 um gated net unbuffered where one
clock gate served every column's lane-select registers, so each column now
has its own copy of that gate, placed in the crossbar (8 ICGx4 more); the
equivalence and RTL checks still pass. Each lane's clock gate takes its
clock one level higher in the tree, which about halved the hold buffers on
the MAC inputs.

The first quick sign-off failed on the scan ports:

::

  slack  func and mbist: -0.26 ns into scan_in, -0.47 ns out of scan_out
  slack  shift: chain 33's ports were timed against clk

Chain 33 holds the reg_clk flops, so its ports are now timed against
reg_clk. In func and mbist, scan_en is held at 0 and every scan flop takes
its D input, but the partitions' timing views keep the arcs of their scan
ports whatever scan_en is, so setup from scan_in and to scan_out is left
out in those modes and hold is kept.

Sign-off of the top
-------------------

The first whole run was ended by the kernel's out-of-memory killer after
the power check, at 11.6 GB with other runs on the machine. It had passed
lock, size, structure, design, placement, equiv, rtl, bench, coverage,
grid, parasitics, electrical, corners, slack (63 of 63) and power, and
failed crossings on 132 unlisted crossings, which are now listed with their
schemes. A second run of the rest passed crossings, macros, lvs, ir (0.54%
on VDD and 0.58% on VSS against the top's 2.0%), exceptions, clocks,
constrained, sdc and routing. Its DRC was stopped after 143 of 374 windows,
about two minutes a window on four jobs. Read by hand, those windows showed
markers in classes that the stock blocks do not have (GCUT.AUX.1 186,
M4.W.5 172, M5.W.5 46, and a few of M1.A.1, M2.A.1, M3.A.1, V1.M2.EN.2,
M2.S.2 and M2.S.6), on ordinary cells and fill in the spine, whose cause
is not found. The top is therefore not signed off.

A third run on the same layout took every check but DRC, the mutants and
the record, with the crossings listed: ``signoff run signoff/fxs_top.toml
-j 5 --only ...`` (all 28 checks it ran passed, gatesim and the check of
the levels among them). The mutant check ran in CI on the same RTL and
bench and passed (90% of 30, 90% of 20 in control).

::

  PASS  slack        63 of 63 items passed
  PASS  clocks       24 of 24 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  levels       1 of 1 items passed    (build/signoff/fxs_phy/report.json says PASS)
  PASS  goals        1 of 1 items passed
  SIGNOFF PARTIAL fxs_top (not signed off): 28 passed; not applicable: antenna;
    not run: mutants, frozen, drc, rebuilt, record

================================== ================================
figure                             value
================================== ================================
setup at SS (func, mbist)          +26.9 ps
setup at SS (shift)                +220.5 ps
hold at FF                         +7.6 ps
clock skew, port skew              38.6 ps, 20.9 ps
clock slew at TT                   35.8 ps (limit 60)
drop on VDD, VSS (limit 2.0%)      0.54%, 0.58%
power, workload at TT              130.9 mW with the partitions' own runs (estimate)
cells of both levels               251,849
top cells placed                   34,088
================================== ================================

A DRC run of its own then went through all 374 windows that the deck
draws for this die in 21 minutes on 14 jobs, and found no marker beyond
the classes that stock blocks break too:

::

  FAIL  drc          3 of 4 items passed, 1279 s
          fail pending/*: nothing fails under the pending row fxs_top:drc: remove the row
          note: the deck ran on 374 of the die's 1870 windows; --seed draws others
          note: 243044 markers lie in 18 rules that stock blocks break too, and are not judged

Its only failure was the pending row kept for the DRC itself. The markers
that the stopped run showed in other classes all lay in the 0.6 um clip
margins of their windows, which the sign-off does not count, as in the
partition's passed run.

Top signed off
--------------

With that row removed, one whole recorded run of the top on the same
layout, ``signoff run signoff/fxs_top.toml -j 14 --record``, passed every
check:

::

  PASS  slack        63 of 63 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  faults       3 of 3 items passed
  N/A   record       29 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fxs_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The next run of the top compares its figures with the recorded ones.
